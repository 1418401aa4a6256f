R12: release run of release 1.3
===============================

Run R12 is ``make signoff SIGNOFF_ARGS="-j 12 --record" GLITCH_SIM_JOBS=12`` in a clean clone of
commit b1170bb, with the lock folder beside it and an empty build folder, started 16:53 UTC and
done in 108 min. It rebuilt revision A from the frozen RTL with the clock network of run W20,
made both engineering changes on its routed database, ran the sign-off command on ``osrad``,
``osrad_eco1`` and ``osrad_revb``, and ran every own check with the pending list of that commit (27
glitch screen rows). Two earlier starts of the run were stopped in their first 25 minutes, at
commits 5a15ad7 and b1f8cde, when trials on run W20's layouts found two faults of the glitch
simulation (a scan data pin behind a reset net, and a deck whose stop time fell between two print
steps); the fixes are commits b1f8cde and b1170bb.

Verdicts
--------

::

    SIGNOFF PASS osrad: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS osrad_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS osrad_revb: 30 passed; not applicable: rebuilt, levels, faults, record

The three final DEFs equal run W20's byte for byte. Every own check passed, with the glitch screen's
27 rows open: floorplan check, channel bound on the placement and after the tree (north row 7.9% and 7.1% free), route log, SRAM capture skew and input slew (worst 0.368 ns), crosstalk bound (31 passed on each layout), glitch screen (20 passed and 9 open on each), flow gate, scan shift through 16 chains on all three layouts, the four-state bench, routed equivalence, the change layouts' channel bound (6.8% and 5.8% free), the clock rule check, the clock coupling and hold cell reports, the glitch simulation (28 passed on each layout, 332 to 351 s a layout on 12 ngspice processes of one thread each) and the hand-off views of both revisions. ``make signoff`` ended with exit 0 after 107 min 54 s.

The clone stood in a folder with no ``../shared/lock`` beside it until the rounding change's run began, so sign-off compared the lock on both changes but not on revision A; ``signoff run signoff/osrad.toml --only lock`` in the same clone then passed (2 of 2 items), and the release bars below compare it too.

``signoff run --release`` then ran on ``signoff/osrad.toml`` and ``signoff/osrad_revb.toml`` side by
side (6 cores each) in the same clone, on R12's databases, from 18:44 to 19:07 UTC:

::

    SIGNOFF PASS osrad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS osrad_revb: 31 passed; not applicable: rebuilt, levels, faults

Both compared the lock and the run's figures with ``runs/signoff.csv`` as R12 recorded it. Sign-off's
``rtl`` check passes with the note that 1,239 of 34,149 compare points of revision B rest on 20,000
random cycles (stage 1's ``u_control.scale_square`` registers first), as in R10 and R11.

Before and after
----------------

Each cell gives release 1.2 (run R10), the head before this work (run R11) and release 1.3 (run
R12), in that order. Setup is func at the slow corner and hold func at the fast corner unless
marked, figures in ns unless marked. R10's layouts were read again with the split crosstalk bound
and the glitch screen (run R11's record); the glitch simulation and the clock coupling report did
not run on R10.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - rounding change
     - revision B
   * - crosstalk bound, setup WNS (TNS)
     - -0.482 (-19.441); +0.013 (0); +0.017 (0)
     - -0.450 (-19.438); -0.097 (-0.258); +0.009 (0)
     - -0.484 (-20.857); -0.121 (-0.791); +0.000 (0)
   * - crosstalk bound, hold WNS at the slow and fast corners
     - -0.454 and -0.263; +0.300 and +0.024; +0.224 and +0.019
     - -0.454 and -0.263; +0.300 and +0.024; +0.224 and +0.019
     - -0.448 and -0.262; +0.294 and +0.024; +0.323 and +0.027
   * - as extracted, setup and hold (sign-off)
     - +0.416 and +0.106; +0.498 and +0.157; +0.872 and +0.157
     - +0.416 and +0.106; +0.358 and +0.152; +0.581 and +0.152
     - +0.416 and +0.104; +0.358 and +0.152; +0.581 and +0.152
   * - clock nets' coupling share, slow extraction
     - 32.6%; 31.3%; 30.2%
     - not read; 31.3%; 30.3%
     - not read; 31.6%; 30.5%
   * - clock tree levels and insertion delay at placement
     - not read; 16 levels, 3.44 to 3.49 ns; the same
     - frozen
     - frozen
   * - clock latency, skew and port skew (sign-off)
     - 3.271, 0.512 and 0.208; 3.458, 0.248 and 0.079; 3.446, 0.200 and 0.060
     - 3.271, 0.512 and 0.208; 3.458, 0.249 and 0.079; 3.446, 0.200 and 0.059
     - 3.276, 0.515 and 0.205; 3.466, 0.227 and 0.074; 3.452, 0.191 and 0.058
   * - SRAM capture lag and lead under the bound (limits 0.5 and 1.0)
     - 0.293 and 0.237; 0.208 and 0.241; 0.222 and 0.210
     - not read; 0.208 and 0.241; 0.222 and 0.210
     - not read; 0.179 and 0.230; 0.198 and 0.205
   * - glitch screen, slow corner: clock, reset and SRAM control nets over (worst, V)
     - 66 (0.966), 17 (0.803), 1 (0.226); 71 (1.102), 21 (0.921), 2 (0.241); 53 (1.143), 22 (0.737), 3 (0.285)
     - 66 (0.966), 17 (0.803), 1 (0.226); 72 (1.102), 21 (0.921), 2 (0.241); 54 (1.143), 22 (0.737), 3 (0.285)
     - 65 (0.966), 17 (0.773), 1 (0.224); 71 (1.108), 22 (0.922), 2 (0.267); 54 (1.143), 23 (0.737), 4 (0.285)
   * - glitch simulation: largest clock peak at the slow, typical and fast corners, least margin (V)
     - not run; 0.420, 0.605 and 0.692; 0.003 (SRAM clock pin); 0.459, 0.650 and 0.747; 0.036 at g_stage1.u_stage1/u_grad_a/u_macro/csb0
     - not run; 0.420, 0.605 and 0.692; 0.003 (SRAM clock pin); 0.459, 0.650 and 0.747; 0.036 at g_stage1.u_stage1/u_grad_a/u_macro/csb0
     - not run; 0.429, 0.617 and 0.705; 0.003 (SRAM clock pin); 0.460, 0.651 and 0.748; 0.036 at g_stage1.u_stage1/u_grad_a/u_macro/csb0
   * - cells: placed (hold cells); added by the change, none moved
     - 76,425 (964); 78,632 (3,597); 77,574 (2,437)
     - 215; 269; 214
     - 242; 279; 233
   * - north row cut, share of its tracks free (limit 5%)
     - 6.1% after the tree; 7.1% after the tree; 7.1% after the tree
     - 5.9% routed; 6.9% routed; 6.8% routed
     - 5.3% routed; 6.2% routed; 5.8% routed
   * - signal wire (sign-off, um)
     - 2,876,232; 2,881,349; 2,868,809
     - 2,879,854; 2,886,613; 2,873,035
     - 2,919,092; 2,938,170; 2,918,074
   * - power on the workload, clock power, static IR drop (sign-off)
     - 278.0 mW, 28.7 mW, 0.513%; 281.3 mW, 30.1 mW, 0.505%; 283.6 mW, 30.1 mW, 0.505%
     - 278.1 mW, 28.7 mW, 0.513%; 281.4 mW, 30.1 mW, 0.505%; 283.7 mW, 30.1 mW, 0.505%
     - 278.9 mW, 28.7 mW, 0.516%; 282.4 mW, 30.2 mW, 0.507%; 284.5 mW, 30.1 mW, 0.508%
   * - cell area (sign-off, um²)
     - 741,992; 762,249; 778,619
     - 742,617; 763,253; 779,196
     - 745,182; 766,000; 781,755

Hold cells are the cells that hold repair names ``hold``, at the top or inside a module's path (R11
had 3,456 at the top, the figure that its record gives, and 141 inside). By class on revision A,
release 1.2, R11 and R12: register pairs 510, 1,676 and 1,108; register to SRAM 9, 375 and 249;
ports 4, 135 and 121; scan shift 440, 1,408 and 956; other 1, 3 and 3. The new clock network removes
1,160 of R11's hold cells and 4,086 um² of their 19,730 um². Of the cells that the changes add, the
rounding change's 214 are 211 of its own gates, one electrical repair buffer and two resized netlist
cells; revision B's 233 are 197 of its own, 6 hold cells, 25 electrical repair buffers and 5 resized
netlist cells.

Clock coupling by layer on revision A at the slow corner, share of the layer's clock wire
capacitance (R11, R12): met1 32.4%, 32.7%; met2 30.5%, 29.7%; met3 30.3%, 29.1%; met4 33.1%, 30.5%.
The ruled trunks: met2 25.5%, 24.4%; met3 24.2%, 24.7%; met4 13.8%, 21.5%. The plan's clock network
section gives the by-level table.

Reports
-------

Crosstalk bound of revision A (``build/osrad/final/coupling_bound.rpt``):

::

    mode   corner check      wns_x1     tns_x1  wns_bound  tns_bound wns_uniform tns_uniform
    func   slow  setup       0.871      0.000      0.017      0.000      0.237      0.000
    func   slow  hold        0.672      0.000      0.224      0.000      0.643      0.000
    func   fast  setup       3.453      0.000      3.052      0.000      3.309      0.000
    func   fast  hold        0.157      0.000      0.019      0.000      0.133      0.000

Clock rule check of revision A (``clock_rule.rpt``):

::

    PASS met1: 0 neighbour segments, 0.0 um alongside 269.8 um of ruled wire
    PASS met2: 0 neighbour segments, 0.0 um alongside 7320.6 um of ruled wire
    PASS met3: 0 neighbour segments, 0.0 um alongside 32371.5 um of ruled wire
    PASS met4: 0 neighbour segments, 0.0 um alongside 22684.7 um of ruled wire

Glitch simulation of revision B (``build/revb/final/glitch_sim.rpt``, lines shortened):

::

    PASS clock_slow: 54 of 54 nets simulated at both rails, 0 net rails over a receiver's limit,
      largest peak 0.460 V on clknet_0_ring_clk held high, least margin 0.152 V
    PASS reset_slow: 23 of 23 nets simulated at both rails, largest peak 0.314 V on ring_rst_n held high
    PASS sram_slow: 4 of 4 nets simulated at both rails, largest peak 0.094 V
    glitch sim: PASS, 28 passed, 0 failed, 0 open

Channel bound of revision B's routed layout (``build/revb/pnr/channels.rpt``):

::

    south row core edge | band      0.0   2710.8    522    703   25.7
    north row core edge | band      0.0   2710.8    653    693    5.8

.. image:: r12-clock-network.png
   :width: 600

The picture is R12's revision A: clock cells in yellow and the 451 trunks of the clock rule in
cyan, in the band and in the south row's channels; the north row's trunks keep the default rule.

What was not run
----------------

Power, IR drop and the port skew are sign-off's at its default corners; the SRAM figures rest on
its typical-only views and are estimates. The glitch simulation does not cut the SRAM's input
stages out of its netlist, so the SRAM pins keep the screen's 10% of the supply. R10's two change
layouts were not rebuilt, and their SRAM capture skew, clock coupling and hold cells stay unread.
