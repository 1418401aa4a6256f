R2: release run
===============

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran in a clean clone of commit e0145f1, started
empty. It built revision A (the layout of run X3, with the same flow figures: setup +0.078 ns,
hold +0.146 ns), then the rounding change and the beam-edge change on it (232 and 258 cells added
by the change stage, none moved), then ran the sign-off command on ``signoff/osrad.toml``,
``osrad_eco1.toml`` and ``osrad_revb.toml``, and the project's own checks. The clone has no lock
folder beside it, so sign-off's lock comparison is not applicable there; ``signoff lock`` in the
working checkout gave LOCK PASS. The figures went into ``runs/signoff.csv``.

Revision A: SIGNOFF PASS
------------------------

.. code-block:: text

   SIGNOFF PASS osrad: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   ir drop/VGND 0.49583 % (at most 3), 8.93 mV at clkbuf_leaf_2_u_stage0__0714_ (1352.86, 1436.16)
   ir drop/VPWR 0.48456 % (at most 3), 8.72 mV at clkbuf_leaf_2_u_stage0__0713_ (891.02, 345.44)
   clocks port_skew/func/ss_100C_1v60/clk 0.45561 ns (at most 0.5); slew/func/tt_025C_1v80 111.89 ps (at most 150)
   drc ran 236 KLayout rules (0 markers); black boxes, not checked inside: the kit's SRAM; density was not checked

.. list-table::
   :header-rows: 1

   * - figure
     - run R1 (layout L11)
     - run R2
   * - setup, hold (ns)
     - +0.153, +0.138
     - +0.078, +0.146
   * - slew pins over the limit
     - 2 (1.569 ns)
     - 0
   * - power (SRAMs), IR drop
     - 277 mW (138), 0.50%
     - 277 mW (138), 0.50%
   * - cell area, wire length
     - 737,677 um²
     - 737,019 um², 2,863,093 um
   * - wire capacitance at ss_100C_1v60
     -
     - 556.9 pF

Setup is 0.075 ns less than R1's because R1's layout was repaired on the router's own extraction,
which read long nets light, and X3's on sign-off's; the flow's figures and sign-off's now agree.

Rounding change: SIGNOFF FAIL on the configuration
--------------------------------------------------

.. code-block:: text

   SIGNOFF FAIL osrad_eco1 (not signed off): 27 passed; failed: power, ir; not applicable: lock,
   rebuilt, levels, faults, record
   power run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, ...

Every other check passed: frozen 8 of 8 (0 changes to placement, clock tree, pins, pin order,
outline and met5), goals (232 cells added, none moved, against 300), setup +0.058 ns, hold
+0.146 ns, electrical, clocks (0.455 ns port skew), DRC, LVS, antenna, routing, gatesim, equiv
(11,125 of 11,125 registers' next states proved) and rtl (9,897 of 11,126 next states proved, the
rest resting on 64 random runs of 20,000 cycles with no difference). The configuration's power
workload named ``test=workload``, which matched none of the change's bench runs, since each carries
its own ``+cases`` folder. With the workload named by its plusargs (commit ab69189), a rerun of
power and IR alone on the same database passed: 277 mW (SRAMs 138 mW), 100% of 278,667 pins with
activity, IR 0.496% ``VGND`` and 0.485% ``VPWR``. A whole run with the corrected configuration was
not made in this session.

Beam-edge change (revision B): SIGNOFF FAIL on the configuration
-----------------------------------------------------------------

.. code-block:: text

   SIGNOFF FAIL osrad_revb (not signed off): 27 passed; failed: power, ir; not applicable: lock,
   rebuilt, levels, faults, record

The same configuration fault as the rounding's. Every other check passed: frozen 8 of 8 (0 changes;
the except list matches the swept cells), goals (254 cells added, none moved, against 300; trip
132,650 cycles, latency 80), setup +0.062 ns, hold +0.146 ns, electrical (0 pins over), clocks
(115.5 ps slew, 0.466 ns port skew), DRC, LVS, antenna, routing (0 router violations), gatesim
(24 runs, among them rounding, edges and edge_commits), equiv (11,130 of 11,130 registers' next
states) and rtl (9,888 of 11,131 proved, the rest on 64 random runs with no difference).
Sign-off counts 1,684 nets rerouted. A rerun of power and IR alone with the corrected configuration
(commit ab69189) passed: 278.7 mW, 100% of 279,567 pins with activity, IR 0.500% ``VGND`` and
0.487% ``VPWR``.

The project's own checks
------------------------

All ran in R2 after the three sign-off runs, and all passed but for the one open row:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check (placed revision A)
     - 142 passed, 0 failed, 0 open; 16 chains complete, scan_en buffered
   * - channel bound (placed revision A)
     - every channel and the south row's cut hold their nets; north row open, 608 nets against 602
       tracks (listed in ``signoff/pending``)
   * - SRAM capture skew, after the tree and on the final extraction
     - pass at three corners; worst lag 0.174 ns against 0.5 ns (``g_stage1.u_stage1/u_img1``, slow)
   * - flow gate (routed revision A)
     - 30 passed, 0 failed, 0 open
   * - scan shift simulation, revision A, rounding, revision B
     - 16 chains, 2,129 shifts, 0 mismatches, 0 unknowns, each
   * - four-state bench run
     - BENCH PASS
   * - equivalence checker on the routed netlists, revision A, rounding, revision B
     - EQUIVALENT (exit 0) each
   * - hand-off views, revision A and revision B
     - GDS, LEF, Liberty and SPEF for three corners, netlist, SDC for both modes, pin order and the
       ring register map, each read back by the view checks

``make signoff`` ended with exit 1, for the two changes' SIGNOFF FAIL above.

R3: revision B with the corrected configuration
-----------------------------------------------

After R2, the sign-off command ran whole on ``signoff/osrad_revb.toml`` with ``--record`` in the
working checkout at commit ab69189 (the configuration fix), on the revision B database that make
had built there from the change stage of commit 6d1bf83. R2 rebuilt that database from e0145f1,
whose layout scripts are the same, with the same stage figures (258 cells added, 596 nets
rerouted) and the same sign-off figures (setup +0.0617 ns, hold +0.146356 ns, 254 cells added,
1,684 nets rerouted). Here the lock folder is beside the checkout, so the lock was compared too.

.. code-block:: text

   SIGNOFF PASS osrad_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   lock files: 0 of 1 locked files are missing or changed
   power 278.7 mW (SRAMs 138.4 mW); ir 0.500% VGND; goals 254 (at most 300)

The rounding change alone (``osrad_eco1``) then ran whole the same way, at commit 880aea7 on the
database that R2 rebuilt identically (232 cells added, setup +0.058 ns):

.. code-block:: text

   SIGNOFF PASS osrad_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Release bars
------------

``signoff run --release`` then ran on ``signoff/osrad.toml`` and ``signoff/osrad_revb.toml`` side by
side (8 jobs each) in the working checkout at commit 6d34c8c, on the same databases:

.. code-block:: text

   SIGNOFF PASS osrad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS osrad_revb: 31 passed; not applicable: rebuilt, levels, faults

Both compared the lock and the figures recorded in ``runs/signoff.csv``. Release 1.0 is not
declared on these runs: the release asks for one ``make signoff`` from a clean checkout that passes
on both revisions, and R2's revision B verdict was FAIL on the configuration fixed since.
