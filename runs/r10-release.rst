R10: release run of release 1.2
===============================

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran in a clean clone of commit bf4f673 from 05:56
UTC, with the lock folder beside it, in 89 min. bf4f673 is the change stage of runs V1 to V5
(:doc:`v1-v5-change-placement`) with the pending list emptied. Revision A rebuilt release 1.1's
final DEF byte for byte (``fac5cf34...``), so both changes start from release 1.1's database; the
change stages rebuilt V4's layouts byte for byte (the rounding change's final DEF and revision B's
routed DEF).

.. code-block:: text

   SIGNOFF PASS osrad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS osrad_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS osrad_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed, with nothing open:

.. code-block:: text

   floorplan check             netlist 6 passed; placed 142 passed, 0 failed, 0 open
   channel bound               revision A: least free share 7.9% placed, 6.1% after the clock tree
                               rounding change's routed layout 5.9%, revision B's 5.3% (north row; limit 5%)
   route log                   revision A 0 / 0 / 0; both change stages: no session left over capacity
   SRAM capture skew           passed on revision A (clock tree frozen in the changes)
   SRAM slew                   PASS on all three layouts, every SRAM signal input within 0.5 ns
   crosstalk bound             revision A, rounding change, revision B: 25 passed, 0 failed, 0 open each
   flow gate                   30 passed, 0 failed, 0 open
   scan shift                  SCAN SHIFT PASS on each layout
   routed equivalence          EQUIVALENT on each layout (routed netlist against the RTL of its revision)
   hand-off views              the views agree with the DEF, both revisions

Release bars
------------

``signoff run --release`` then ran on ``signoff/osrad.toml`` and ``signoff/osrad_revb.toml`` side by
side (6 cores each) in the same clone, on R10's databases, from 07:30 to 07:54 UTC:

.. code-block:: text

   SIGNOFF PASS osrad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS osrad_revb: 31 passed; not applicable: rebuilt, levels, faults

Sign-off's ``rtl`` check (the RTL against the synthesized netlist) passes on every configuration
with a note that it is not a full proof: on revision A 1,239 of 34,128 compare points, on revision B
1,238 of 34,149, rest on 20,000 random cycles (the first named are stage 1's
``u_control.scale_square`` registers); the same note stood in R8. The project's routed equivalence
check of each layout ended EQUIVALENT with a checked certificate on all 888 compare points, with
``scan_en`` held at 0.

Crosstalk bound
---------------

The project's bound (``scripts/coupling_bound.tcl``) on each final layout, func mode; setup at the
slow corner with the coupling doubled, hold at the fast corner with it grounded (ns):

.. code-block:: text

   layout            setup x1   setup bound (TNS)   hold x1   hold bound
   revision A         +0.415     +0.048 (0)          +0.106    +0.140
   rounding change    +0.415     +0.010 (0)          +0.106    +0.140
   revision B         +0.415     +0.003 (0)          +0.104    +0.138

The worst path under the bound on both change layouts is the rounding change's own, in stage 1:
``g_stage1.u_stage1/u_update/step[1]`` to the new register ``scaled_flux[19]`` (+0.010 ns on the
rounding change's layout, +0.003 ns on revision B's; +0.59 ns as extracted). On revision B the next
is a structure path of stage 1, ``pair[33]`` to ``p12[1][23]``, at +0.010 ns. These margins are
thin: the change stage stops its rounds once the bound is met, and in run V5 asking repair for 0.02
ns more gave nothing after routing.

Before and after
----------------

Release 1.1 is run R8's layouts, release 1.2 is R10's. Slack as sign-off reads it is the worst over
both modes and all corners; wire length, power and IR drop are sign-off's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - rounding change, 1.1 (R8)
     - rounding change, 1.2 (R10)
     - revision B, 1.1 (R8)
     - revision B, 1.2 (R10)
   * - setup WNS as extracted (TNS)
     - +0.016 ns (0)
     - +0.416 ns (0)
     - +0.016 ns (0)
     - +0.416 ns (0)
   * - setup WNS under the bound (TNS)
     - -0.648 ns (-5.724 ns)
     - +0.010 ns (0)
     - -0.648 ns (-8.691 ns)
     - +0.003 ns (0)
   * - hold as extracted
     - +0.106 ns
     - +0.106 ns
     - +0.104 ns
     - +0.104 ns
   * - hold under the bound, func slow and fast
     - +0.535, +0.140 ns
     - +0.535, +0.140 ns
     - +0.523, +0.138 ns
     - +0.533, +0.138 ns
   * - cells added, moved, resized in place (sign-off's counts)
     - 197, 0, 0
     - 215, 0, 3
     - 253, 0, 0
     - 242, 0, 13
   * - signal wire added over the start layout
     - +9,234 um
     - +3,622 um
     - +90,158 um
     - +39,238 um
   * - power on the workload, static IR drop
     - 278.2 mW, 0.514%
     - 278.1 mW, 0.514%
     - 279.8 mW, 0.517%
     - 278.9 mW, 0.516%
   * - least free share of a cut, routed layout
     - not run
     - 5.9%
     - not run
     - 5.3%

Revision A in R10 is release 1.1's: setup +0.416 ns, hold +0.106 ns, +0.048 ns under the bound,
278.0 mW, 0.513%, 2,876,232 um of signal wire. Revision B's cell count is the rounding change's
start plus its own: sign-off counts 242 cells added over the rounding change's layout (the beam-edge
change) and 215 for the rounding change over revision A, each under the allowance of 300.

.. image:: r10-revb-cells.png
   :width: 600

Revision B's final layout of R10, the north macro row and the band (``make revb-cells-picture``):
the cells that the beam-edge change added or took as spares in yellow. Besides the ring node's few
cells, they stand in the band, by the windows and structure units of each stage.

.. image:: r9-revb-cells.png
   :width: 600

The same on R9's layout, for comparison (framed on its own cells, which reach further): buffers on the
taps stand in the channels beside the SRAMs.
