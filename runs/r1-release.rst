R1: release run
===============

``make signoff`` ran in a clean clone of commit ab6bf55 with ``SIGNOFF_ARGS="-j 12 --record"``. It
built revision A (layout L11 again, the same figures as the run of that layout), then the rounding
change, and stopped in the beam-edge change, whose tracing of the ring clock's tree did not follow
``bufinv`` cells. The clone was moved to commit db8162e, which changes only that in the change
stage, and ``make signoff`` was run again in the same clone. Revision A's and the rounding's
databases were those the clone had already built.

Revision A
----------

The sign-off command on ``signoff/osrad.toml`` gave SIGNOFF OPEN: 28 checks pass, and electrical is
open on the two slew pins of the pending list. The figures went into ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN osrad (not signed off): 28 passed; open: electrical; not applicable: frozen,
   rebuilt, levels, faults, record
   fail slew/func/ss_100C_1v60: 2 pins over; worst u_ring/load_slew13499/A 1.569 ns (at most 1.5),
     u_ring/load_slew15959/A 1.569 ns (at most 1.5)
   ir drop/VGND 0.50039 % (at most 3), 9.01 mV at clkbuf_leaf_2_u_stage0__0714_ (1352.86, 1436.16)
   ir drop/VPWR 0.48472 % (at most 3), 8.73 mV at clkbuf_leaf_2_u_stage0__0713_ (891.02, 345.44)
   lvs top/osrad compared 181397 instances, 78426 nets and 183 ports

.. list-table::
   :header-rows: 1

   * - figure
     - run S3 (5.37 mm² outline)
     - run R1, revision A
   * - die area
     - 5,374,790 um²
     - 4,895,886 um²
   * - setup, hold (ns)
     - +0.211, +0.144
     - +0.153, +0.138
   * - power (SRAMs)
     - 275 mW (138)
     - 277 mW (138)
   * - IR drop, worst rail
     - 0.09%, every strap fed along its length
     - 0.50%, fed at the strap ends only
   * - wire length
     - 2.918 m
     - 2.900 m
   * - clock slew, port register skew
     -
     - 112 ps, 0.448 ns

Revision B
----------

The rounding change's run (``signoff/osrad_eco1.toml``) gave SIGNOFF FAIL: 25 checks pass, among
them frozen (8 of 8: placement, clock tree, pins, pin order, outline, met5), routing, gatesim (20
runs, the new ``rounding`` run with them), equiv, rtl, lvs, slack (setup +0.153 ns, hold +0.137 ns),
clocks and the goals (205 to 218 cells added, none moved, under 300). It fails:

.. code-block:: text

   SIGNOFF FAIL osrad_eco1 (not signed off): 25 passed; failed: crossings, power, ir, parasitics,
   electrical
   fail ss_100C_1v60: 10 of 77881 loaded nets have no or partial parasitics (unrouted or open?)
   error run: the parasitics do not fit the layout (net u_stage0/u_update/scaled_flux\[19\]$_DFF_P_
   not found)

* parasitics, power and ir: the change stage names its two new registers
  ``scaled_flux[19]$_DFF_P_`` without the escapes that synthesis's register names carry in the
  database (``scaled_flux\[22\]$_DFF_P_``), so the extracted parasitics of the nets at those
  registers do not match the layout's names, and the power run stops. The change stage now creates
  new registers under the escaped name (commit after 3611273). A rerun of the rounding change on
  layout L11 with that fix passed sign-off's parasitics check (``--only parasitics``); power, IR
  and the rest were not rerun.
* electrical and crossings: the configuration lacked revision A's SRAM pin entry and crossings, so
  the SRAMs' 0.04 ns pin limits applied (218 pins) and 286 crossings were unlisted. Fixed in
  b374010, after this run had started.

The beam-edge change's run (``signoff/osrad_revb.toml``, on the rounding's database) passed slack,
clocks, placement, routing, gatesim (24 runs, the revision B bench's ``rounding``, ``edges`` and
``edge_commits`` among them), equiv, rtl, LVS, coverage and mutants by the time this record was
written, with DRC still running. It failed:

* parasitics, crossings and electrical, for the same two causes as the rounding change (unescaped
  new register names, and the configuration that lacked revision A's SRAM pin entry and
  crossings; 226 SRAM pins against the 0.04 ns limit);
* frozen placement, on one cell outside the ``except`` list: ``rebuffer717 (removed)``, a repair
  buffer that the stage swept as dead. The sweep must leave revision A's cells alone unless the
  ``except`` list names them, or the list must name what the change sweeps.

The project's own checks were to follow in the same ``make signoff``; they had not run when this
record was written. Not run: ``signoff run --release`` on either revision, since items are open.
