X1 to X5 and W17 to W20: a clock rule that frees the adjacent track
=====================================================================

Release 1.2's head (run R11) put twice the least spacing on the clock trunks in the band. The clock
rule check, which reads every ruled wire of the final DEF, fails on R11's revision A on met2 alone:

.. code-block:: text

   clock_trunk  met2  V    0.140    0.280  0.460     0.460  0.320    0.325      1          1
   FAIL met2: 56 neighbour segments, 137.7 um alongside 9130.1 um of ruled wire
   PASS met3: 0 neighbour segments, 0.0 um alongside 27989.4 um of ruled wire
   PASS met4: 0 neighbour segments, 0.0 um alongside 13385.9 um of ruled wire

Default wires on adjacent met2 tracks stand 0.32 um apart, so 0.28 um freed nothing there. The met3
and met4 tracks are declared at 0.615 um, not at the LEF's 0.68 and 0.92 um, and there 0.60 um
already freed the adjacent track, so on R11 the rule acted on met3 and met4 and not on met2. The
clock nets carried 31.3% of their wire capacitance as coupling, and the ruled trunks 21.6%.

Every run below started from R11's placement in a scratch folder of its own. X runs went through
the tree and global route (4 threads); W runs through the whole flow and both changes (5 to 8
threads). The new rule (met1 0.21, met2 0.33, met3 0.39, met4 0.63 um of spacing, met3 and met4 at
0.42 um wide) and the SRAM clock drivers at their pins are in every run from X1 on.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - global route: overflow, setup, hold (ns)
     - route stage, under the bound: first extraction, end (ns)
     - result
   * - X0
     - R11's tree, read again
     - 0, +0.17, +0.11
     - -0.744, -0.894; +0.004, +0.024 after five rounds (R11)
     - the reference
   * - X1, W17
     - the rule on the trunks in the band
     - 0, +0.28, +0.08
     - -0.158, -0.858; +0.044, +0.016 after one round
     - met1 pieces at cell pins fail the rule check (94 segments, 95 um); revision B took 311 cells
   * - X2
     - X1 with clusters of 40 sinks under drive-16 buffers
     - 2 edges over, 0.00, +0.09
     - not routed
     - latency 3.67 to 3.80 ns, skew 125 ps, slew 228 ps, still 16 levels
   * - X3
     - X1 with copies of the clock gates
     - 0, +0.13, +0.06
     - -1.387, -0.662; -0.852, -0.037 after one round, stopped
     - 8 copies, 17 levels, latency 3.69 to 3.77 ns
   * - X4
     - the rule on every trunk
     - 0, -0.15, +0.09
     - not routed
     - north row 3.6% free after the tree
   * - X5, W18
     - X1, the south row's trunks, and the north row's of 500 um and more
     - 0, +0.27, +0.09
     - -0.502, -0.645; +0.013, +0.012 after one round
     - north row 5.3% free after the tree; 55 clock nets over the glitch screen, worst 0.965 V
   * - W19
     - the rule on met1 too, on every trunk but the north row's, and on the north row's SRAM clock feeds
     - 0, +0.19, +0.09
     - -0.409, -0.642; +0.040, +0.033 after one round
     - revision B's routed layout kept 4.8% of the north row's cut free
   * - W20
     - W19 without the rule on the north row's SRAM clock feeds
     - 0, +0.27, +0.09
     - -0.319, -0.800; +0.017, +0.019 after one round
     - the flow

W17 showed two faults besides met1. The change stage's rounds repaired hold with 0.1 ns in hand
although they read it under the bound already: revision B's round found 17 endpoints of revision A
at +0.014 ns, put 83 hold buffers on them, moved none of them, and the change reached 311 cells.
The rounds now repair hold with no margin. With the kept repair buffer of K11 (below) the sweep
removed no cell on revision B. In W19 revision B's routed layout left 4.8% of the north row's cut
free. The feeds of the north row's SRAM clock drivers that cross the cut take three tracks each
under the rule (648 units of 693 after the tree, against 644 without them), and W20 leaves them on
the default rule.

Neither tree that parts nearer the leaves served. Larger clusters left the depth at 16 levels,
because it lies in the wires from the clock pin and in the clock gates' trees, and made slews and
skew worse; copies of the gates added a level and started the route stage 1.2 ns worse in setup.

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - W17
     - W19
     - W20
   * - clock rule check
     - fails on met2
     - fails on met1
     - passes
     - passes
   * - clock nets' coupling share; ruled trunks'
     - 31.3%; 21.6%
     - 30.5%; not read
     - 29.7%; 24.3%
     - 30.2%; 23.5%
   * - split bound on revision A: setup slow, hold slow and fast (ns)
     - +0.013, +0.300, +0.024
     - +0.044, +0.148, +0.016
     - +0.040, +0.218, +0.033
     - +0.017, +0.224, +0.019
   * - the same on the rounding change, revision B: setup (ns); cells added
     - -0.097, -0.121; 269, 279
     - +0.038, +0.024; 219, 311
     - +0.024, +0.009; 211, 228
     - +0.009, +0.000; 214, 233
   * - hold cells on revision A
     - 3,597
     - 2,432
     - 2,423
     - 2,437
   * - glitch screen, slow corner: clock, reset, SRAM nets over; worst clock net
     - 71, 21, 2; 1.102 V
     - 58, 23, 4; 1.081 V
     - 54, 18, 3; 1.086 V
     - 53, 22, 3; 1.143 V
   * - north row free after the tree; rounding change and revision B routed
     - 7.1%; 6.9%, 6.2%
     - 6.5%; 6.1%, 5.1%
     - 6.5%; 5.9%, 4.8%
     - 7.1%; 6.8%, 5.8%
   * - SRAM capture lag and lead under the bound on revision A (ns)
     - 0.208, 0.241
     - not read
     - not read
     - 0.222, 0.210

The glitch screen's worst clock net stays the ring clock's root, which comes down from the ring pins
through the north row on the default rule. Of the ruled trunks' coupling, most is to the second
track and to the wires that cross them on the layers above and below, which the rule leaves. The
runs' figures are the flow's own checks on each final layout; sign-off ran on none of them but
for W19's revision B (``--only frozen,structure,goals``: frozen and structure passed without an
exception that names a generated cell, and the change counted 228 cells).
