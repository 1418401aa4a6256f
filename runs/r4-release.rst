R4: release run of release 1.0
==============================

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran in a clean clone of commit 7d3b264, started
empty, from 05:00 to 06:53 UTC. It built revision A, then the rounding change and the beam-edge
change on its routed database by the change stage, then ran the sign-off command on
``signoff/osrad.toml``, ``osrad_eco1.toml`` and ``osrad_revb.toml``, and the project's own checks.
The clone stood where the lock folder is beside it, so sign-off compared the lock in all three
runs. ``make signoff`` ended with exit 0. The recorded figures equal those already in
``runs/signoff.csv`` (R2 and R3), so that file did not change.

The layouts are the same as R2's: the final DEFs of revision A and revision B have the same
SHA-256 as those of the working checkout that R3 and X4 read (revision A ``5e2396a1...``,
revision B ``7018ea67...``). The picture of revision A is byte for byte the one of run X3
(``x3-routed.png``); revision B's is ``r4-routed-b.png``.

.. image:: r4-routed-b.png
   :width: 600

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS osrad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS osrad_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS osrad_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Excerpts of the reports (``build/signoff/NAME/report.json``):

.. code-block:: text

   osrad      lock files: 0 of 1 locked files are missing or changed
   osrad      ir drop/VGND 0.49583 % (at most 3), 8.93 mV at clkbuf_leaf_2_u_stage0__0714_ (1352.86, 1436.16)
   osrad      ir drop/VPWR 0.48456 % (at most 3), 8.72 mV at clkbuf_leaf_2_u_stage0__0713_ (891.02, 345.44)
   osrad      clocks port_skew/func/ss_100C_1v60/clk 0.45561 ns (at most 0.5); slew/func/tt_025C_1v80 111.89 ps (at most 150)
   osrad      power total 276.8 mW on the run test=workload, mode func, corner tt_025C_1v80
   osrad      goals die_area_um2 4.8959e+06 (at most 4.91e+06)
   osrad      lvs top/osrad compared 181178 instances, 78471 nets and 183 ports
   osrad      drc deck ran 236 KLayout rules
   osrad_eco1 goals eco_cells_added_or_moved 232 (at most 300); frozen 8 of 8, 0 changes each
   osrad_eco1 power total 277 mW; ir 0.49606 % VGND, 0.48483 % VPWR
   osrad_revb goals eco_cells_added_or_moved 254 (at most 300); frozen 8 of 8, 0 changes each
   osrad_revb power total 278.7 mW; ir 0.50039 % VGND, 0.48683 % VPWR
   osrad_revb clocks port_skew/func/ss_100C_1v60/clk 0.46581 ns; slew/func/tt_025C_1v80 115.51 ps

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - rounding change
     - revision B (both changes)
   * - setup, hold (ns)
     - +0.078, +0.146
     - +0.058, +0.146
     - +0.062, +0.146
   * - cells added, moved (sign-off's count)
     -
     - 232, 0
     - 254, 0
   * - change stage: cells added, removed, nets rerouted
     -
     - 232, 130, 476
     - 258, 9, 596
   * - power, IR drop VGND / VPWR
     - 276.8 mW, 0.496% / 0.485%
     - 277.0 mW, 0.496% / 0.485%
     - 278.7 mW, 0.500% / 0.487%
   * - clock slew, port skew
     - 111.9 ps, 0.456 ns
     - 111.9 ps, 0.455 ns
     - 115.5 ps, 0.466 ns
   * - cell area, wire length
     - 737,019 um², 2,863,090 um
     - 737,795 um², 2,872,420 um
     - 740,381 um², 2,962,460 um

The change stage counts 258 cells added for revision B where sign-off counts 254: sign-off does
not count the antenna diodes that replace removed ones.

The project's own checks
------------------------

All ran in R4 after the three sign-off runs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check (placed revision A)
     - 142 passed, 0 failed, 0 open; the netlist part 6 passed, 0 failed
   * - channel bound (placed revision A)
     - every channel and the south row's cut hold their nets; north row open, 608 nets against 602
       tracks, listed in ``signoff/pending`` (cause in run X4)
   * - SRAM capture skew, after the tree and on the final extraction
     - pass at three corners; worst lag 0.168 ns after the tree and 0.174 ns on the final extraction,
       against 0.5 ns (``g_stage1.u_stage1/u_img1``, slow)
   * - flow gate (routed revision A)
     - 30 passed, 0 failed, 0 open
   * - scan shift simulation, revision A, rounding, revision B
     - 16 chains, 2,129 shifts, 0 mismatches, 0 unknowns, each
   * - four-state bench run
     - BENCH PASS, simulator exit 0
   * - equivalence checker on the routed netlists, revision A, rounding, revision B
     - EQUIVALENT (exit 0) each, with ``scan_en`` held at 0
   * - hand-off views, revision A and revision B
     - GDS, LEF, Liberty and SPEF for three corners, netlist, SDC for both modes, pin order and the
       ring register map, each read back by the view checks

The Liberty views are written one corner to a session. The fast view's clock-to-output is its own:
``m_axis_tvalid`` rises 1.56 ns after the clock at the fast corner (first table entry), against
2.41 ns typical and 4.47 ns slow.

Release bars
------------

``signoff run --release`` then ran on ``signoff/osrad.toml`` and ``signoff/osrad_revb.toml`` side by
side (7 cores each) in the same clone, on R4's databases:

.. code-block:: text

   SIGNOFF PASS osrad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS osrad_revb: 31 passed; not applicable: rebuilt, levels, faults

After the release
-----------------

A clean clone of commit 49d08d4 (the release record, with the row-cut measurement and the corrected
route stage comment) ran ``make finish eco1 revb``: the final DEFs of revision A, the rounding
change and revision B equal R4's byte for byte (``5e2396a1...``, ``0c11c2d1...``, ``7018ea67...``).
``.ci/run`` in another clean clone of that commit took 15 min 46 s: 13 passed, 0 failed.

Not covered
-----------

- The channel bound's north row stays open (run X4): the layout crosses that cut only with met4
  wires below their track pitch and wrong-way jogs, and global routing ended with 61 gcell edges
  over capacity that detailed routing resolved.
- SRAM timing and power rest on the kit's typical-only SRAM views and the assumed 6 mW per SRAM,
  so those figures are estimates, as sign-off notes.
- The flow runs no crosstalk analysis.
- Mutant 104 (``closing`` in the statistics unit is never reset) survives, as sign-off notes; the
  review table gives the reasoning.
