Y6: the route stage's timing against the crosstalk bound
========================================================

Runs Y4 and Y5 left a disagreement open: the route stage ended its repair with positive setup
slack under doubled coupling, while the crosstalk bound read -0.482 ns (Y4) and -0.158 ns (Y5) on
the same files. Timing scripts run on R6's routed layout (``8_route.odb`` with the route stage's
own extraction) found two causes.

- Port budgets. The constraints take the register at the mean clock arrival as the reference of
  every port budget, and that choice is made when the constraints are read. The route stage read
  them once, before any wire was extracted, and its reference arrived later than the one that
  sign-off and the bound take on the extraction. The worst path, ``root_reg[0][7]`` of stage 0's
  square-root unit to ``scan_out[1]``, read +0.048 ns in the stage and -0.145 ns in a session that
  loaded the same files in the same order; read again after the extraction, the constraints give
  -0.123 ns with the reference of the bound's kind.
- Case analysis. The layout stages free ``scan_en`` and ``test_mode`` in both modes so that repair
  sees the nets behind them. With the func mode freed, the path ``root_reg[0][4]`` to
  ``partial_reg[1][5]`` read +0.224 ns under doubled coupling; with the func mode under its case
  analysis, as sign-off times it, the same session reads -0.139 ns, the bound's figure. The freed
  shift mode is enough for repair to reach those nets.

The route stage now keeps the func mode's case analysis and reads the constraints again after
each extraction (on the coupling as extracted, then scales it); the change stage does the same.
Y6 reran the route stage from Y5's clock tree (the same placement and tree), then the finish
stage and both changes, at 4 threads in a scratch clone.

The release run R8 rebuilt Y6's final layouts byte for byte; its picture (:doc:`r8-release`)
shows revision A of Y6.

.. list-table::
   :header-rows: 1

   * - figure
     - Y5 (= R6, R7)
     - Y6
   * - route stage's last reading, func slow, coupling doubled
     - positive (Y4: +0.039 ns)
     - +0.048 ns
   * - crosstalk bound, revision A, setup func slow
     - -0.158 ns, TNS -1.453 ns
     - +0.048 ns (holds)
   * - revision A setup as extracted (bound at factor 1)
     - +0.392 ns
     - +0.415 ns
   * - hold under the bound, func slow and fast
     - +0.527, +0.145 ns
     - +0.535, +0.140 ns
   * - global route, revision A
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - rounding change: cells added, setup as extracted
     - 266, +0.015 ns
     - 197, +0.016 ns
   * - rounding change under the bound
     - -0.807 ns, TNS -4.173 ns
     - -0.648 ns, TNS -5.724 ns
   * - beam-edge change: cells added; revision B under the bound
     - 257; -0.807 ns, TNS -6.795 ns
     - 255; -0.648 ns, TNS -8.691 ns

The SRAM slew check passed on all three Y6 layouts. A first try of the change stage timed under
doubled coupling as well: its isolation step took every round, put four buffers in series ahead of
one failing net, and left the rounding change's register -1.004 ns short under the bound and
-0.439 ns as extracted. The stage therefore still times the extraction as it is, and no longer
isolates a net a second time. The rounding change appends its rounding adder to an existing adder
path of revision A (``step[4]`` through three full adders to ``scaled_flux[19]``), and that path
misses the bound by 0.648 ns; it stays listed as open.
