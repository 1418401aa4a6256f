R9: sign-off of the changes timed under the crosstalk bound
===========================================================

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran in a clean clone of commit 5728bc0 from 02:30
UTC, with the lock folder beside it, in 103 min. 5728bc0 is the change stage of runs Z1 to Z5
(:doc:`z1-z5-change-timing`): timing under the bound once routed, spares only within 20 um, up to
ten cells of revision A grown in place a round, and no repair started at 265 added cells. Revision
A rebuilt release 1.1's final DEF byte for byte (``fac5cf34...``), so the changes start from the
same database as in release 1.1.

.. code-block:: text

   SIGNOFF PASS osrad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS osrad_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS osrad_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed but one, so the target ended with exit 1:

.. code-block:: text

   floorplan check             netlist 6 passed; placed 142 passed, 0 failed, 0 open
   channel bound               revision A: least free share 7.9% placed, 6.1% after the clock tree
                               rounding change's routed layout: 5.9% (north row)
                               revision B's routed layout: FAIL, north row 668 nets against 693 tracks, 3.6% free (limit 5%)
   route log                   revision A 0 / 0 / 0; both change stages: no session left over capacity
                               (revision B: 69 gcell edges over the adjusted capacity, all with free tracks)
   SRAM capture skew, slew     passed on all three layouts
   crosstalk bound             revision A 25 passed; rounding change 25 passed, 0 open;
                               revision B 24 passed, 1 open: setup func slow -0.096 ns, TNS -0.531 ns
   flow gate                   30 passed, 0 failed, 0 open
   scan shift                  SCAN SHIFT PASS on each layout
   routed equivalence          EQUIVALENT on each layout (routed netlist against the RTL of its revision)
   hand-off views              the views agree with the DEF

Revision B's north row keeps 3.6% of its tracks free once the beam-edge change's cells stand
(revision A 6.1%, the rounding change 5.9%): the bound is still met (no unavoidable overflow, and
the change stage's global routes end with no edge over capacity), but the 5% kept for later changes
is used. This is the review's case F10, run for the first time; it stays a listed miss.

Release bars (``signoff run --release``) were not run: with revision B's crosstalk row open no
release is declared.

Before and after
----------------

Release 1.1 is run R8's layouts; the head is R9's. Slack as sign-off reads it is the worst over
both modes and all corners; the crosstalk bound is the project's (func, slow corner for setup, fast
for hold); wire length, power and IR drop are sign-off's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - rounding change, 1.1 (R8)
     - rounding change, R9
     - revision B, 1.1 (R8)
     - revision B, R9
   * - setup WNS as extracted (TNS)
     - +0.016 ns (0)
     - +0.416 ns (0)
     - +0.016 ns (0)
     - +0.416 ns (0)
   * - setup WNS under the bound (TNS)
     - -0.648 ns (-5.724 ns)
     - +0.032 ns (0), holds
     - -0.648 ns (-8.691 ns)
     - -0.096 ns (-0.531 ns), open
   * - hold under the bound, func slow and fast
     - +0.535, +0.140 ns
     - +0.535, +0.140 ns
     - +0.523, +0.138 ns
     - +0.536, +0.138 ns
   * - hold as extracted
     - +0.106 ns
     - +0.106 ns
     - +0.104 ns
     - +0.104 ns
   * - cells added, moved, resized in place (sign-off's counts)
     - 197, 0, 0
     - 215, 0, 10
     - 253, 0, 0
     - 287, 0, 12
   * - signal wire added over the start layout
     - +9,234 um
     - +3,610 um
     - +90,158 um
     - +90,093 um
   * - power on the workload, static IR drop
     - 278.2 mW, 0.514%
     - 278.1 mW, 0.514%
     - 279.8 mW, 0.517%
     - 279.8 mW, 0.517%
   * - least free share of a cut, routed layout
     - not run
     - 5.9%
     - not run
     - 3.6% (fails the 5%)

Revision A in R9 is release 1.1's: setup +0.416 ns, hold +0.106 ns, +0.048 ns under the bound,
278.0 mW, 0.513%, 2,876,232 um of signal wire.

Revision B's worst paths under the bound on R9's layout are in the structure units, as in Z5: the
worst, ``pair[8]`` to ``p12[0][27]`` in stage 0 (-0.096 ns; +0.462 ns on the same pins as
extracted), runs through two buffers that the change added on a register net that it tapped
(``rebuffer13393``, 83 um, 28% coupling). The rounding change has no path under the bound with
negative slack on R9's layout.

.. image:: r9-revb-paths-stage0.png
   :width: 600

Revision B's three worst paths in stage 0 on R9's layout (``make revb-anatomy``): cells of revision
A green, cells of the changes yellow, the paths' nets cyan.
