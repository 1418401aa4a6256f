R13: release run of release 1.4
===============================

Run R13 is ``make signoff SIGNOFF_ARGS="-j 12 --record" GLITCH_SIM_JOBS=12`` in a clean clone of
commit e03897b, with the lock folder beside it and an empty build folder, started 05:23 UTC and
done in 149 min (exit status 2, below). It synthesized revision A from the RTL with the input's
hold at a frame's end, laid it out with the route stage's 0.5 ns margin on the global routes, made both engineering
changes on its routed database with the change stage's 0.5 ns margin, ran the sign-off command on
``osrad``, ``osrad_eco1`` and ``osrad_revb``, and ran every own check with the pending list of that
commit (27 glitch screen rows, whose figures were run W20's). Its layouts equal runs W21 (revision
A, DEF identical) and E1 (the rounding change's route stage, same figures); revision B was first
built here. .ci/run on a clean clone of the same commit, with an empty HOME, ran beside it: 13
passed, 0 failed, in 20 min 28 s.

Verdicts
--------

::

    SIGNOFF PASS osrad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS osrad_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 13 runs (at most 12)

Revision B's design check failed because its bench list held 13 runs, one more than the sign-off
command takes: ``back_to_back`` had been added to it. That run was stopped, and commit a0f05ca took
the run out of revision B's list again (``make revb-bench`` plays it on revision B's copy, and it
passes there). Revision B's sign-off then ran again at commit 35761db, in a clean clone whose build
folder was R13's, on R13's databases, with ``-j 6 --record``, from 07:27 to 07:58 UTC:

::

    FAIL  clocks       14 of 16 items passed, 529 s
            fail slew/func/tt_025C_1v80: 268.1 ps (at most 150), u_stage0/u_control/applied[109]$_DFFE_PP_/CLK; 10 of 11118 pins over
            fail slew/shift/tt_025C_1v80: 268.1 ps (at most 150), u_stage0/u_control/applied[109]$_DFFE_PP_/CLK; 10 of 11118 pins over
    SIGNOFF FAIL osrad_revb (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

Revision B's three new bit-109 registers of the pixel clock (stage 0's and stage 1's applied set and
the delivered set) took clock leaf ``clknet_leaf_62_clk``, the leaf of a register near them, whose
clkbuf_16 stands at (2030, 987) um, 850 um from stage 0's new register at (1184, 955). The leaf's
net grew to 1,105 um and 11 sinks, and its clock skew reads 0.334 ns against revision A's 0.234 ns.
In release 1.3 the same rule gave revision B 108 ps. The two slew items are listed in the pending
list after the run. Run W22 then rebuilt revision B on R13's rounding change with a change stage
that admits only leaves whose driver stands within 250 um of the new register, else the leaf with
the nearest driver (not committed). No leaf of the pixel-clock registers had its driver within
reach: stage 0's register and the delivered set took ``clknet_leaf_66_clk``, a clkbuf_8 380 um
away (607 um of net), stage 1's kept ``clknet_leaf_62_clk`` (720 um), and sign-off's clock check
read 228 ps on 15 pins, still over 150 ps. The rounding change, rebuilt with the rule before its
fallback to the nearest driver was added, equalled R13's byte for byte. Run W23 later found why no
leaf was near (``runs/r14-release.rst``): the change stage's walk of the clock tree stopped at a
low-power inverter and saw 183 of the pixel clock's registers, so W22's rule looked at too few
leaves; the tree has a leaf driver within 25 um of each of those registers.

Every own check passed but two, with the pending list of e03897b: the channel bound on the
rounding change's routed layout (north row 34 of 683 tracks free, 4.98%) and on revision B's (31
free, 4.5%), both under the bound's 5%. Revision A's placement and tree keep 11.3% and 8.2%, and
its routed layout, read by the same script afterwards, has the rounding change's 649 crossing nets:
the route stage adds 22 and the changes none and 3. Commit 35761db lets a pending row name a
change's layout and lists both; ``make eco1-channels revb-channels`` then reported them open and
``make channels`` still passed on revision A. The other own checks passed: floorplan check,
channel bound on the placement and after the tree, route logs, SRAM capture skew (lag at most 0.319
ns, lead 0.225 ns under the bound) and input slew (worst 0.361 ns), crosstalk bound (31 passed on
each layout), glitch screen (20 passed and 9 open on each), flow gate, scan shift on all three
layouts, the four-state bench, routed equivalence, the clock rule check, the clock coupling and
hold cell reports, the glitch simulation (28 passed on each layout) and the hand-off views of both
revisions. The release bars (``signoff run --release``) were not run for this release.

Before and after
----------------

Each cell gives release 1.3 (run R12) and release 1.4 (run R13), in that order. Setup is func at
the slow corner and hold func at the fast corner unless marked, figures in ns unless marked.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - rounding change
     - revision B
   * - crosstalk bound, setup WNS (TNS)
     - +0.017 (0); +0.102 (0)
     - +0.009 (0); +0.016 (0)
     - +0.000 (0); +0.048 (0)
   * - crosstalk bound, hold WNS at the slow and fast corners
     - +0.224 and +0.019; +0.518 and +0.135
     - +0.224 and +0.019; +0.392 and +0.135
     - +0.323 and +0.027; +0.422 and +0.013
   * - as extracted, setup and hold (sign-off)
     - +0.872 and +0.157; +0.622 and +0.159
     - +0.581 and +0.152; +0.547 and +0.159
     - +0.581 and +0.152; +0.548 and +0.159
   * - clock nets' coupling share, slow extraction
     - 30.2%; 30.1%
     - 30.3%; 30.1%
     - 30.5%; 30.4%
   * - clock latency, skew and port skew (sign-off)
     - 3.446, 0.200 and 0.060; 3.218, 0.234 and 0.062
     - 3.446, 0.200 and 0.059; 3.218, 0.234 and 0.063
     - 3.452, 0.191 and 0.058; 3.222, 0.334 and 0.059
   * - SRAM capture lag and lead under the bound (limits 0.5 and 1.0)
     - 0.222 and 0.210; 0.318 and 0.225
     - 0.222 and 0.210; 0.318 and 0.225
     - 0.198 and 0.205; 0.319 and 0.225
   * - glitch screen, slow corner: clock, reset and SRAM control nets over (worst, V)
     - 53 (1.143), 22 (0.737), 3 (0.285); 67 (0.963), 31 (1.062), 3 (0.351)
     - 54 (1.143), 22 (0.737), 3 (0.285); 67 (0.963), 31 (1.062), 3 (0.351)
     - 54 (1.143), 23 (0.737), 4 (0.285); 68 (0.960), 31 (1.062), 3 (0.351)
   * - glitch simulation: largest clock peak at the slow, typical and fast corners, least margin (V)
     - 0.459, 0.650 and 0.747, 0.036; 0.322, 0.492 and 0.582, 0.018
     - 0.459, 0.650 and 0.747, 0.036; 0.322, 0.492 and 0.582, 0.018
     - 0.460, 0.651 and 0.748, 0.036; 0.329, 0.509 and 0.596, 0.018
   * - cells: placed (hold cells); added by the change, none moved
     - 77,574 (2,437); 79,105 (3,068)
     - 214; 212 (133 removed)
     - 233; 215 (none removed)
   * - north row cut, share of its tracks free (limit 5%)
     - 7.1% after the tree; 8.2% after the tree (5.0% routed)
     - 6.8% routed; 4.98% routed, open
     - 5.8% routed; 4.5% routed, open
   * - signal wire (sign-off, um)
     - 2,868,809; 2,903,574
     - 2,873,035; 2,907,809
     - 2,918,074; 2,951,009
   * - power on the workload, clock power, static IR drop (sign-off)
     - 283.6 mW, 30.1 mW, 0.505%; 284.3 mW, 29.6 mW, 0.510%
     - 283.7 mW, 30.1 mW, 0.505%; 284.4 mW, 29.6 mW, 0.511%
     - 284.5 mW, 30.1 mW, 0.508%; 285.3 mW, 29.7 mW, 0.512%
   * - cell area (sign-off, um²)
     - 778,619; 783,222
     - 779,196; 783,812
     - 781,755; 786,264

The glitch simulation's least margin of 0.018 V is at stage 1's ``u_tensor_a`` SRAM ``csb0`` pin,
at the fast corner, against the screen's 10% of the supply. Hold cells by class on revision A (R12,
R13): register pairs 1,108 and 1,433, register to SRAM 249 and 396, ports 121 and 132, scan shift
956 and 1,101, other 3 and 6.

Reports
-------

Crosstalk bound of revision A (``build/osrad/final/coupling_bound.rpt``):

::

    mode   corner check      wns_x1     tns_x1  wns_bound  tns_bound wns_uniform tns_uniform
    func   slow  setup       0.622      0.000      0.102      0.000      0.157      0.000
    func   slow  hold        0.683      0.000      0.518      0.000      0.645      0.000
    func   fast  setup       3.437      0.000      3.068      0.000      3.302      0.000
    func   fast  hold        0.159      0.000      0.135      0.000      0.152      0.000

Route stage of revision A (``build/osrad/pnr/8_route.log``):

::

    route: setup -0.186 ns, hold -0.759 ns, slew -12% and load 1% inside their limits
    route: round 1
    route: setup 0.053 ns, hold -0.071 ns, slew 14% and load 58% inside their limits
    route: round 2
    route: setup 0.036 ns, hold 0.072 ns, slew 28% and load 58% inside their limits

Change stage of the rounding change and revision B (``eco.log``):

::

    eco: setup 0.547 ns, hold 0.159 ns as extracted; setup 0.017 ns, hold 0.071 ns under the crosstalk bound
    eco: 212 cells added, 0 moved, 134 removed, 408 nets rerouted, 0 router violations, 0 antenna violations
    eco: setup 0.547 ns, hold 0.159 ns as extracted; setup 0.001 ns, hold 0.013 ns under the crosstalk bound
    eco: 215 cells added, 0 moved, 0 removed, 555 nets rerouted, 0 router violations, 0 antenna violations

Frozen check of the rounding change, with the list of cells that the change removes:

::

    PASS  frozen       8 of 8 items passed, 480 s

Channel bound of revision B's routed layout at commit 35761db (``build/revb/pnr/channels.rpt``):

::

    north row core edge | band                        0.0   2709.4    652    683    4.5    784      0   1440
    OPEN osrad_revb.north_row: 4.5% of its tracks free [pending: ...]

Revision B's bench on its patched copy (``make revb-bench``, every run of ``design.json``,
``back_to_back`` among them) passed in the project's main checkout on the same RTL.

.. image:: r13-clock-network.png
   :width: 600

The picture is R13's revision A: clock cells in yellow and the trunks of the clock rule in cyan.

What release 1.4 changed
------------------------

Release 1.4 mended the input's flow control at a frame's end (commit 68c29dd). Frames sent back to
back with the input always valid had left the next frame's first two samples in the skid buffer
through the flush and the drain, so they left 9·W + 116 cycles after their transfer at two stages
(4,724 for W = 512, a workload probe of two 256 x 512 frames) against the limit of 6·W + 96; the
bench's workload figure, taken over the first frame only, read 80 cycles, and 1,652 over both
frames when read again on R12's RTL. Stage 0's control tells the input how many samples the frame
still needs, and the input holds ``s_axis_tready`` low from the frame's last sample until stage 0
can start the next frame; the frame period is unchanged. The bench run ``back_to_back`` and the
rule ``make bench-one-stage`` check the latency of every sample of three frames back to back at two
stages and at one, and the workload's latency figure is the largest over both frames. Revision A
was laid out anew from synthesis and both changes were made again on it. The route stage's first
repair keeps 0.5 ns of setup on the global routes for the crosstalk bound, and the change stage
0.5 ns on placement estimates: with release 1.3's 0.1 and 0.3 ns the new layouts never closed the
bound in their rounds after routing (runs X6, W21 and E1, ``runs/x6-x7-route-margin.rst``). The
changes' frozen exceptions name the cells that each change removes and its new registers, in
place of whole units. No script or patch of release 1.3 had been written for its layouts alone, so
none was left unused.

What was not run
----------------

Power, IR drop and the port skew are sign-off's at its default corners; the SRAM figures rest on
its typical-only views and are estimates. The glitch simulation does not cut the SRAM's input
stages out of its netlist, so the SRAM pins keep the screen's 10% of the supply. The one-cycle
wait of a frame's first two samples when a set arrives in the last cycle of stage 0's drain, which
the interface specification states, follows from the RTL and has no directed bench run.
