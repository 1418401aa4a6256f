X5: upper layers' tracks at the pitch that the router uses (trial, not adopted)
================================================================================

Run X4 found that global routing of revision A does not converge on the layers' tracks and routes
met3 and met4 at 0.615 um as a last resort. X5 asked whether declaring those tracks from the start
lets global routing close and the channel bound hold the north row's cut. It ran in a clean clone
of commit 49d08d4 with one change to ``flow/floorplan.tcl``, ``make route channels``, from the
floorplan stage on (synthesis unchanged)::

    -make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
    -make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
    +make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.615
    +make_tracks met4 -x_offset 0.46 -x_pitch 0.615 -y_offset 0.46 -y_pitch 0.92

Only the preferred direction of each layer changed; the offsets are those of the wires that X4's
layout has on these layers.

.. list-table::
   :header-rows: 1

   * - figure
     - tracks as in the kit (R4's layout)
     - X5
   * - global route resources, met3 / met4
     - 265,800 / 189,108, then 299,015 / 283,599 after the last resort
     - 298,773 / 283,650 from the start
   * - overflow of the first routes
     - 21,650 tracks
     - 17,256 tracks
   * - global route at its end
     - 61 gcell edges over; the stage goes on
     - 48 gcell edges over (25 on met2, 23 on met4); the stage stops (GRT-0116)
   * - tightest area
     - (2,277, 1,256) um, 181%
     - (2,277, 1,118) um, 175%
   * - channel bound, north row cut
     - 608 nets against 602 tracks (open)
     - 598 nets against 693 tracks
   * - channel bound, south row cut
     - 473 against 609
     - 473 against 703

The router's own cut report agrees with the bound: ``623 nets must cross its edge, and at these
settings the router counts 693 tracks across it`` for the area below y = 1,104.0 um. With the
tracks declared, the north row's cut holds with 16% margin and the channel bound would pass;
its run stopped on the pending row, under which nothing failed any more, as it should. The
placed setup slack was +0.11 ns and the global route's +0.19 ns.

The global route still does not close. Its remaining overflow is local: the tightest gcells stand
in north channel 5, at the west edge of the east end macro (``g_stage1.u_stage1/u_tensor_a``, the
one macro of the north row turned the other way), and the congestion report lists 33 vertical
edges at the top of north channels 2 and 4 (y 1,670 to 1,690 um), where the ring pins enter. With the kit's tracks the
stage goes on past a similar overflow only because the router's last resort warns instead of
stopping, and detailed routing then resolved it. The route stage therefore depends on that path.

The change was not adopted: it changes every route of the block, after release 1.0, and does not
close the global route alone. A next floorplan needs the declared tracks together with relief of
north channel 5 and of the ring pins' entries, judged at global route.
