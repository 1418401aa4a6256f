R14: release run of release 1.5, and run W23 before it
=======================================================

Run W23
-------

Run W23 rebuilt both changes with the change stage of commit d9a575d, in a worktree whose build
folder was a copy of R13's (revision A unchanged), from 09:01 to 09:11 UTC, and ran sign-off on
revision B there from 09:11 to 09:49 UTC. The change stage walks each clock from its root to its registers, through the tree's
buffers and inverters, to find the leaf for a new register. The walk skipped the low-power inverter
``clkinvlp_4``, and one of them stands in the pixel clock's tree (``clkbuf_3_1_0_clk``, its fourth
level), so the walk saw 183 of the pixel clock's ungated registers. Revision B's three bit-109
registers of the pixel clock then took the leaf of the nearest register among those 183, whose
driver stood 850 um away (run R13). Run W22's rule saw the same 183, so it found no leaf driver
within 250 um, where the tree has a leaf driver within 25 um of each register. With the inverter
counted, the walk sees 1,127 registers, and the change's log reads::

    eco: g_stage1.u_stage1/u_control/applied[109]$_DFFE_PP_ takes the clock leaf of g_stats\[1\].u_stats_cdc/hold\[65\]$_DFFE_PP_ of 1127 registers (driver clkbuf_leaf_84_clk 18 um away)
    eco: u_config_cdc/set[109]$_DFFE_PP_ takes the clock leaf of u_stage0/u_control/applied\[82\]$_DFFE_PP_ of 1128 registers (driver clkbuf_leaf_91_clk 4 um away)
    eco: u_config_cdc/transfer[109]$_DFFE_PP_ takes the clock leaf of u_config_cdc/transfer\[73\]$_DFFE_PP_ of 704 registers (driver clkbuf_leaf_22_ring_clk 31 um away)
    eco: u_ring/edge_replicate$_DFFE_PN0P_ takes the clock leaf of u_config_cdc/transfer\[73\]$_DFFE_PP_ of 705 registers (driver clkbuf_leaf_22_ring_clk 22 um away)
    eco: u_stage0/u_control/applied[109]$_DFFE_PP_ takes the clock leaf of u_config_cdc/set\[109\]$_DFFE_PP_ of 1129 registers (driver clkbuf_leaf_91_clk 35 um away)

The distances are from each register's first place, before legalization. Stage 0's register takes
the leaf of the set that feeds it, by the stage's rule, and legalization set it 90 um from that
leaf's buf_8; the leaf's net grew from 140 um to 233 um, and its slew is the layout's worst clock
slew at 128.1 ps (limit 150 ps; revision A's worst is 103.9 ps). The ring clock's tree holds a
low-power inverter too, and the two ring-clock registers now take a leaf 22 to 31 um away. The
rounding change's registers hang on gated clocks, whose trees hold none: its log names the same
leaves as before, and its route database, DEF and report equalled R13's byte for byte.

Sign-off on revision B passed every item but the two pending rows of its clock slew, which it
failed because nothing failed under them any more (``nothing fails under the pending row ...:
remove the row``). Commit 021fa4b removed them.

Run R14
-------

Run R14 is ``make signoff SIGNOFF_ARGS="-j 12 --record" GLITCH_SIM_JOBS=12`` in a clean clone of
commit 021fa4b, with the lock folder beside it and an empty build folder, started 09:39 UTC and
done at 12:05 UTC after 145 min (exit status 0). Revision A's final DEF and the rounding change's equal R13's byte
for byte, and revision B's equals W23's. .ci/run on a clean clone of the same commit, with an empty
HOME, ran beside it: 13 passed, 0 failed, in 15 min 26 s.

Verdicts
--------

::

    SIGNOFF PASS osrad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS osrad_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS osrad_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed, with the pending list of 021fa4b: floorplan check, channel bound on the
placement and after the tree (north row 11.3% and 8.2% free) and on the changes' routed layouts
(4.98% and 4.5%, both under 5% and reported open by their pending rows, as in R13), route logs,
SRAM capture skew (lag at most 0.318 ns, lead 0.225 ns under the bound, on revision A and revision
B) and input slew (worst 0.361 ns), crosstalk bound (31 passed on each layout), glitch screen (20
passed and 9 open on each), flow gate, scan shift on all three layouts (revision B: 11,118
registers, all on chains), the four-state bench, routed equivalence, the clock rule check, the
clock coupling and hold cell reports (3,068 hold cells on each layout), the glitch simulation (28
passed on each layout) and the hand-off views of both revisions. Revision B's glitch screen now
puts 67, 79 and 87 clock nets over at the slow, typical and fast corners (R13: 68, 78 and 85), and
its pending rows were given R14's figures after the run.

Release bars
------------

``signoff run --release`` then ran on ``signoff/osrad.toml`` and ``signoff/osrad_revb.toml`` side
by side (6 cores each) in the same clone, on R14's databases, from 12:07 to 12:41 UTC, and on
``signoff/osrad_eco1.toml`` (12 cores) after them, from 12:48 to 13:16 UTC:

::

    SIGNOFF PASS osrad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS osrad_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS osrad_eco1: 31 passed; not applicable: rebuilt, levels, faults

Each compared the lock and the run's figures with ``runs/signoff.csv`` as R14 recorded it. These
runs emptied the report folders of the first runs of revision A and revision B, so the report
excerpts below for those two are the release runs' (same databases, same figures). Sign-off's
``rtl`` check passes with the note that 1,241 of 34,128 compare points of revision A, 1,238 of
34,134 of the rounding change and 1,239 of 34,149 of revision B rest on 20,000 random cycles (stage 1's ``u_control.scale_square`` registers
first), as in R13; mutant 104 survives, as before.

Reports
-------

Revision B's clocks (``build/signoff/osrad_revb/report.json``, release run)::

    slew/func/tt_025C_1v80: 128.08 ps (at most 150), u_stage0/u_control/applied[109]$_DFFE_PP_/CLK; 0 of 11118 pins over
    port_skew/func/ss_100C_1v60/clk: 0.058994 ns (at most 0.5), g_stage1.u_stage1/img1_capture[26]$_DFF_P_/CLK at 3.281, mean 3.222; 0 of 75 port registers over
    clock_skew_ns 0.235414, clock_latency_ns 3.222

Crosstalk bound of revision B (``build/revb/final/coupling_bound.rpt``)::

    mode   corner check      wns_x1     tns_x1  wns_bound  tns_bound wns_uniform tns_uniform
    func   slow  setup       0.547      0.000      0.067      0.000      0.092      0.000
    func   slow  hold        0.683      0.000      0.504      0.000      0.650      0.000
    func   fast  hold        0.159      0.000      0.134      0.000      0.152      0.000

Change stage of revision B (``build/revb/pnr/eco.log``)::

    eco: setup 0.547 ns, hold 0.159 ns as extracted; setup 0.067 ns, hold 0.134 ns under the crosstalk bound
    eco: 216 cells added, 0 moved, 0 removed, 558 nets rerouted, 0 router violations, 0 antenna violations

Channel bound of revision B's routed layout (``build/revb/pnr/channels.rpt``)::

    north row core edge | band                        0.0   2709.4    652    683    4.5    784      0   1440
    OPEN osrad_revb.north_row: 4.5% of its tracks free [pending: ...]

.. image:: r14-routed-b.png
   :width: 600

The picture is R14's revision B, routed.

.. image:: r14-revb-cells.png
   :width: 600

The cells that revision B's change added or took as spares, yellow over the band between the macro
rows (R14).

Before and after
----------------

Revision A and the rounding change are R13's layouts, so their figures are R13's (the release 1.4
record). Revision B's figures, release 1.4 (run R13) then release 1.5 (run R14):

.. list-table::
   :header-rows: 1

   * - figure
     - revision B, 1.4 (R13)
     - revision B, 1.5 (R14)
   * - sign-off
     - SIGNOFF FAIL, 29 passed: clock slew 268.1 ps
     - SIGNOFF PASS, 30 passed
   * - worst clock slew, typical corner (limit 150 ps)
     - 268.1 ps, 10 pins over
     - 128.1 ps, none over
   * - clock latency, skew and port skew (sign-off)
     - 3.222, 0.334 and 0.059 ns
     - 3.222, 0.235 and 0.059 ns
   * - crosstalk bound, setup func slow (TNS)
     - +0.048 ns (0)
     - +0.067 ns (0)
   * - crosstalk bound, hold func slow and fast
     - +0.422 ns, +0.013 ns
     - +0.504 ns, +0.134 ns
   * - as extracted, setup slow and hold fast (sign-off)
     - +0.548 ns, +0.159 ns
     - +0.548 ns, +0.159 ns
   * - cells added by the change, none moved or removed
     - 215
     - 216
   * - signal wire (sign-off)
     - 2,951,009 um
     - 2,948,705 um
   * - power on the workload, clock power, static IR drop (sign-off)
     - 285.3 mW, 29.7 mW, 0.512%
     - 285.2 mW, 29.7 mW, 0.511%
   * - cell area (sign-off)
     - 786,264 um²
     - 786,257 um²
   * - north row cut, share of its tracks free (limit 5%)
     - 4.5% routed, open
     - 4.5% routed, open

What was not run
----------------

Power, IR drop and the port skew are sign-off's at its default corners; the SRAM figures rest on
its typical-only views and are estimates. Revision B's worst clock slew sits on stage 0's new
register, 90 um from its leaf's buf_8: the change stage does not weigh where a leaf's driver
stands, and legalization moved the register after the leaf was chosen; no rule for that was tried.
