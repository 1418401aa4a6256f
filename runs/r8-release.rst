R8: release run of release 1.1
==============================

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran in a clean clone of commit e0c019a from 20:58
UTC, with the lock folder beside it. e0c019a is b870b37 (run R7) with the route and change stages
timing the func mode and the port budgets as sign-off does, and the pending list's crosstalk rows
of run Y6. The clone rebuilt Y6's final DEFs byte for byte at the flow's default of 8 threads
(revision A ``fac5cf34...``, the rounding change ``cbb30e6f...``, revision B ``410ca13b...``); Y6
ran at 4.

.. image:: r8-routed.png
   :width: 600

.. code-block:: text

   SIGNOFF PASS osrad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS osrad_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS osrad_revb: 30 passed; not applicable: rebuilt, levels, faults, record

The run took 113 min. Every own check passed; the two open rows are the crosstalk misses of the
rounding change and revision B:

.. code-block:: text

   floorplan check (netlist)   6 passed, 0 failed, 0 open
   floorplan check (placed)    142 passed, 0 failed, 0 open   (16 chains, 11,111 registers)
   channel bound               least free share 7.9% placed, 6.1% after the clock tree, on the north row
   route log                   whole route, final congestion 0 / 0 / 0
   SRAM capture skew           lag limit 0.50 ns, lead limit 1.00 ns: PASS
   SRAM slew                   PASS on revision A, the rounding change and revision B
   crosstalk bound             revision A 25 passed, 0 failed, 0 open
                               rounding change and revision B 24 passed, 0 failed, 1 open each
   flow gate                   30 passed, 0 failed, 0 open
   scan shift                  SCAN SHIFT PASS on each layout
   routed equivalence          equivalent on each layout (routed netlist against the RTL of its revision)
   hand-off views              the views agree with the DEF, both revisions, three corners

Release bars
------------

``signoff run --release`` then ran on ``signoff/osrad.toml`` and ``signoff/osrad_revb.toml`` side by
side (6 cores each) in the same clone, on R8's databases, from 22:44 to 23:12 UTC while the last own
checks finished:

.. code-block:: text

   SIGNOFF PASS osrad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS osrad_revb: 31 passed; not applicable: rebuilt, levels, faults

Before and after
----------------

Release 1.0 is run R4's layouts (the global route from X4, the SRAM slew and crosstalk figures as
read on R4's layouts in runs Y1 to Y5); release 1.1 is R8's.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, A
     - 1.1, A
     - 1.0, B
     - 1.1, B
   * - global route at its end
     - 61 gcell edges over, off-track routing
     - 0 / 0 / 0, on the tracks
     - not read
     - 0 (both change stages)
   * - row cuts after the clock tree (free share)
     - north 627 nets of 602 tracks
     - north 651 of 693 (6.1%), south 505 of 703 (28.2%)
     - frozen
     - frozen
   * - setup WNS (TNS), slow corner
     - +0.078 ns (0)
     - +0.416 ns (0)
     - +0.062 ns (0)
     - +0.016 ns (0)
   * - hold WNS, fast corner
     - +0.146 ns
     - +0.106 ns
     - +0.146 ns
     - +0.104 ns
   * - worst SRAM signal input, ss / tt / ff
     - 1.201 / 0.739 / 0.519 ns
     - 0.348 / 0.219 / 0.161 ns
     - 1.281 / 0.785 / 0.545 ns
     - 0.348 / 0.219 / 0.161 ns
   * - crosstalk bound, setup func slow (TNS)
     - -1.240 ns (-72.5 ns)
     - +0.048 ns (0)
     - -1.371 ns (-90.6 ns)
     - -0.648 ns (-8.691 ns), open
   * - crosstalk bound, hold func fast
     - +0.097 ns
     - +0.140 ns
     - +0.098 ns
     - +0.138 ns
   * - port skew, clock slew
     - 0.456 ns, 112 ps
     - 0.208 ns, 116 ps
     - 0.466 ns, 116 ps
     - 0.207 ns, 116 ps
   * - power, static IR drop
     - 277 mW, 0.496%
     - 278 mW, 0.513%
     - 279 mW, 0.500%
     - 280 mW, 0.516%
   * - die area, standard-cell area
     - 4.896 mm², 0.737 mm²
     - 4.896 mm², 0.742 mm²
     - frozen outline
     - 4.896 mm², 0.745 mm²

The rounding change alone adds 197 cells and moves none (setup +0.016 ns; -0.648 ns, TNS -5.724 ns
under the bound). The clock nets carry 32.6% of their extracted wire capacitance as coupling
(20,782 fF grounded, 30,845 fF with coupling, revision A at the slow corner); no clock routing rule
was added.
