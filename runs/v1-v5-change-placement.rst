V1 to V5: where the beam-edge change taps and places its cells
==============================================================

Run R9 (:doc:`r9-change-timing`) left revision B 0.096 ns short under the crosstalk bound at its cell
allowance (287 cells added), and its routed layout kept 3.6% of the north row's tracks free against
the 5% of the channel bound (review case F10). These runs read where the change's cells and wires
went, and changed the change stage (``flow/eco.tcl``) at that cause. Every run reran the change stage
at 4 threads on release 1.1's revision A as R9 rebuilt it, with the patches of R9 (the netlist
comparison is unchanged); trials ran in scratch copies of the build folder, and the last one became
commit 65125dc.

What R9's layout showed
-----------------------

- The patch of the beam-edge change is 192 multiplexers (one in front of each row multiplexer of the
  image and structure windows), five registers and the ring node's read path of GEOMETRY bit 31. Its
  multiplexers read the capture registers of line b-2 and of the image (``grad_a_capture``,
  ``img0_capture``). Those registers stand in the channels beside the SRAMs, in the macro rows, up to
  some 350 um from the windows, and revision A's repair had put a ``clkbuf_1``, a ``clkbuf_4`` or a pair of inverters
  on many of their nets to carry them to the band. The change stage took a buffered copy of a signal
  only behind plain ``buf`` cells, so a multiplexer could tap the capture register's own net in the
  channel. On R9's final layout 36 of the 192 multiplexers still read a capture register's own net,
  each such net with a ``clkbuf`` or an inverter on it towards the windows (read with a scratch
  script on the databases; on V4's layout, 12).
- The stage then placed each new gate at the mean of its connections with the signal's driver as the
  point, so a multiplexer was pulled towards the channel as well.
- After the first route R9's stage had 33 slew and 6 load violations; about 36 buffers went on
  those taps (``load_slew`` and ``split`` cells on the capture nets), the change added 90,093 um of
  signal wire, and timing repair stopped at the allowance.

Attempts
--------

"Stage" figures are the change stage's last extraction: setup under the bound (func, slow corner)
and as extracted, and the channel bound on the stage's routed layout. Wire added is the routed
signal length of the stage's layout less its start layout's, from ``scripts/wire_length.tcl``.
Power and IR drop are not measured on trials; R10 gives them.

.. list-table::
   :header-rows: 1

   * - run
     - change to the stage
     - revision B, stage
     - outcome
   * - V1
     - a new gate taps the copy of a signal nearest to the pin that it serves, behind ``buf`` and
       ``clkbuf`` cells and pairs of inverters, and is placed by that copy and not by the signal's
       driver
     - first route: no slew or load violation (R9: 33 and 6), -0.193 ns under the bound; the next
       round grew 129 cells of revision A in place and legalization failed on four of them
       (placed past the end of their row); stopped
     - found two faults of the growth step: with no slew violation the limit of the worst slew
       check was a macro pin's low limit, so every driver of a touched net over it grew; and the
       room to a cell's right ignored where its row ends
   * - V2
     - V1, with growth for slews only while a slew limit is broken, and growth within the row
     - -0.193, -0.036, +0.010 ns over three rounds; 238 cells added, 0 moved, 11 resized; +40,615 um
       of wire; north row 660 nets of 693 tracks, 4.8% free
     - holds the bound inside the allowance; fails the channel bound by two nets
   * - V3
     - V2, and the band between the macro rows kept for new cells: a gate whose connections lie
       mostly in the band is placed in it (a row inside its edge), a spare cell is taken only on
       the same side as its gate, and a cell that repair adds outside the band moves into it when
       fewer of its nets then cross the cut
     - -0.136, -0.027, +0.006 ns; 239 cells, 0 moved, 11 resized; +39,271 um; north row 656 nets,
       5.3% free
     - holds the bound and the channel bound; this is commit 65125dc
   * - V4
     - V3's flow on both changes in order: the rounding change rebuilt by it, its finish stage,
       and revision B on that
     - rounding change: +0.010 ns, 215 cells, 0 moved, 3 resized, north row 5.9%; revision B:
       -0.136, -0.028, +0.003 ns, 242 cells, 0 moved, 13 resized, +39,270 um, north row 5.3%
     - both changes hold the bound as the release run will build them
   * - V5
     - V4 with repair in each round aiming at 0.02 ns under the bound in place of 0
     - rounding change unchanged (+0.010 ns, 215 cells); revision B +0.003 ns with 245 cells
     - no gain: not kept

On V2's layout, against the rounding change's, nine nets crossed the north row's cut that had not
(and one no longer did): four nets of buffers that repair put on the taps and in the ring node, the
select net of stage 1's multiplexers, one multiplexer's output, and three nets of the ring node's
read path, whose new ``a21oi`` stood at the cut's edge (read with a scratch script that counts nets
with pins on both sides of the cut, as the channel bound does). In V3 no repair buffer outside the
band met the rule to move; the gain on the cut came from the
placement of the patch's own gates. One multiplexer that V2 placed at y = 1,119 um (the north row's
gcells begin at about 1,102 um) and the ring node's ``a21oi`` at 1,108 um now stand at 1,100 um and
below, and the north row's crossing nets fell from 660 to 656. The ring node keeps two gates and
four buffers in the north row (at 1,465 to 1,780 um), where their connections are.

The rounding change changed as well: with the slew fault of V1 fixed, three cells of revision A grow
in place instead of ten, and it holds the bound by +0.010 ns instead of R9's +0.032 ns, with the
same 215 cells.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure, revision B
     - R9 (stage and sign-off)
     - V4 (stage)
   * - setup under the bound, func slow
     - -0.096 ns (TNS -0.531 ns)
     - +0.003 ns
   * - setup as extracted
     - +0.415 ns
     - +0.415 ns
   * - hold under the bound, fast corner
     - +0.139 ns
     - +0.139 ns
   * - cells added, moved, resized in place
     - 287, 0, 12
     - 242, 0, 13
   * - signal wire added over the start layout
     - +90,164 um (stage; sign-off +90,093 um)
     - +39,270 um
   * - north row's free share
     - 3.6%
     - 5.3%
   * - power, IR drop
     - 279.8 mW, 0.517%
     - not measured (R10)

The margins under the bound, +0.010 and +0.003 ns, are thin. Each stage stops its rounds once the
bound is met, and V5 showed that asking repair for more did not give more after routing. The release
run R10 (:doc:`r10-release`) rebuilt V4's layouts byte for byte and signed them off.
