X4: why the north row's cut reads more nets than tracks while the layout routes
===============================================================================

The channel bound read 608 nets of the placed netlist across the north macro row's cut against 602
free tracks (627 after the clock tree), while the routed layout signs off with no router or DRC
violations. Run X3's record left the gap unexplained. X4 measured it on revision A's databases
as the release run R2 built them (the working checkout's databases, identical to R2's, R3's
record), with ``make channels`` and ``make cut-crossings`` at commit dd736c2, and read the route
stage's log (``build/osrad/pnr/8_route.log``).

Global routing did not converge at the tracks' pitch
----------------------------------------------------

The route stage's global route first routes on the tracks (met3 0.68 um, met4 0.92 um). It did
not converge there: the first routes left 21,650 tracks over capacity, the best round 1,870, and
the overflow rose again to 3,286 in the extra rounds. The router then took its last resort and
routed met3 and met4 at the least pitch that their rules allow (0.615 um), which raised met4's
resources by half and met3's by an eighth::

    met3       Horizontal     266006        265800          0.08%
    met4       Vertical       189008        189108          -0.05%
    [INFO GRT-9038] Overflow of the first routes: 21650 tracks on 15297 gcell edges, ...
    [WARNING GRT-9013] The tracks can't carry the wires: upper layers are routed off them, at the
      least pitch that their rules allow or in step with the straps. ...
    met3       Horizontal     299351        299015          0.11%
    met4       Vertical       283541        283599          -0.02%

Even so, the global route ended with 61 gcell edges over capacity (39 on met2, 22 on met4), the
tightest in north channel 5 near (2,277, 1,256) um at 181% of what detailed routing can fill::

    [WARNING GRT-9016] 61 gcell edges exceed the adjusted capacity by 61 tracks, ... the tightest
      area is near (2277.0, 1255.8) um. Detailed routing has to find their way, and may not end clean.
    met2            398087        148934           37.41%             0 /  1 / 39
    met4            283599         66044           23.29%             0 /  1 / 22

The global route after the first repair round had 80 such edges. Detailed routing resolved them:
its last pass ended with 0 violations, and sign-off's DRC of the same layout is clean (R2). The
route stage's script said that global routing stops on any overflow; it does not, and the
comment was wrong. Run X3's record said that global routing ended with no overflow; that was
wrong as well. Both are corrected.

The routed layout across the row cuts
-------------------------------------

``make cut-crossings`` counts each wire segment of the final layout that spans a row's cut, the
same gcell line that the channel bound takes. The channel bound's report now gives each cut's free
tracks by layer (at the tracks' pitch, on revision A's placement):

.. list-table::
   :header-rows: 1

   * - cut
     - nets crossing (bound, placed)
     - free tracks met2 / met4
     - nets crossing (routed)
     - met2 wires
     - met4 wires
     - met1 / met3 wrong-way jogs
   * - north row, y = 1,104.00 um
     - 608
     - 420 / 182
     - 633
     - 378
     - 207
     - 33 / 36
   * - south row, y = 703.80 um
     - 473
     - 421 / 188
     - 506
     - 336
     - 161
     - 8 / 10

On the north cut the layout has 207 met4 wires where the global router's grid has 182 free met4
tracks: detailed routing placed met4 off the 0.92 um tracks, at down to 0.615 um. It also crossed
the line with 69 short wrong-way jogs on met1 and met3, which the global router's model has no
room for. 18 of the north cut's segments lie over macros, on met4 between the SRAMs' supply bars.
The earlier figure of 561 segments in the channels counted met2 and met4 only.

Cause
-----

The bound is right in the global router's model of the tracks: on that model more nets must
cross the north row's cut than it has tracks, and no route on the tracks can avoid overflow there.
The layout crosses it only because the router packs met3 and met4 below their track pitch and
jogs on met1 and met3. The row stays open in the pending list, now with this cause. What it
leaves:

- the north row has no margin on its cut at the tracks' pitch, and the whole die needed the
  router's last resort to route: at the tracks' pitch global routing was 1,870 tracks over at best;
- detailed routing resolved 61 over-full gcell edges (80 after the first repair) without a
  violation, so the layout depends on it doing so again after any change of the netlist;
- met4 wires run at 0.3 um spacing along the north channels; their coupling is in the extracted
  parasitics that sign-off times with, and the flow runs no crosstalk analysis.

A floorplan that routes on the tracks needs about 90 more vertical tracks across the north row's
cut (627 nets after the clock tree with a 10% margin, against 602), about 28 um of channel at
3.26 tracks per um, which the outline, 14,000 um² under its limit, does not have. Taking the ring
pins out of the north row, for example onto the west and east edges beside the band, would take
about 105 nets off the cut; it changes the pin order, which revision B holds frozen, so it waits
for a new revision. This was not tried. On the tracks even a cut without met4 straps and with
channels aligned to the gcells would hold about 688 vertical tracks (211.5 um of channel at 0.46
and 0.92 um), short of 627 nets with a 10% margin. Declaring met3 and met4 tracks at the 0.615 um
pitch that the router already uses would give the global router the same capacity as the wires
have (about 693 tracks on this cut); it changes every route of the block. Run X5 tried it at
global route: the cut then holds, and the global route still ends over capacity in north
channel 5 and at the ring pins' entries.

The cut-crossings measurement stops when it has nothing to measure: given the placed database
without wires as the final one, it stopped with ``cut crossings: osrad.odb has no gcell grid``.
