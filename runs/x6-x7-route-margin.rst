X6, X7, W21 and E1: the first repairs' margin for the crosstalk bound
=====================================================================

The input's hold at a frame's end (commit 68c29dd) changed the RTL of the input and of stage 0's
control, so revision A was laid out again from synthesis. Run X6 is release 1.3's flow on that RTL,
in a scratch worktree with 8 threads: 68,508 synthesized cells, worst setup -0.04 ns at placement
with ideal clocks, no overflow at global route. The route stage's first extraction read -0.607 ns
of setup under the crosstalk bound. Its rounds after routing never closed:

.. code-block:: text

   route: setup -0.607 ns, hold -0.073 ns, slew 31% and load 56% inside their limits
   route: setup -0.112 ns, hold 0.049 ns, slew 31% and load 56% inside their limits
   route: setup -0.111 ns, hold 0.049 ns, ...
   route: setup -0.083 ns, hold 0.048 ns, ...
   route: setup -0.133 ns, hold 0.049 ns, ...
   route: setup -0.090 ns, hold 0.049 ns, ...
   route: setup -0.093 ns, hold 0.049 ns, ...
   [INFO RSZ-9930] The repair is taken back (WNS -0.093, TNS -2.4, area +0.0%): timed in full, it ended worse than it began.
   [WARNING GRT-1347] This repair removed the detailed wires of 2082 net(s) that it changed. Run detailed_route to wire them again.

The stage printed no figure after its eighth round. The crosstalk bound on X6's final layout read
what that round left:

.. code-block:: text

   func   slow  setup       0.238      0.000     -0.827    -10.461     -0.758     -8.968
   setup_func_slow       -0.827     0.238   0.731  g_stage1.u_stage1/u_structure/pair[39]$_DFF_P_/Q -> g_stage1.u_stage1/u_structure/p12[1][29]$_DFF_P_/D

Both changes on X6 missed the bound too (rounding -0.273 ns with 273 cells added, revision B
-0.157 ns with 292).

Cause
-----

The failing paths were stage 1's structure products and statistics squares, as in earlier runs
(R10, R11), on nets that the placement had made long. ``pair[39]`` drove 0.133 pF under the bound,
because its scan chain's next register, an SRAM capture register, stood 315 um away. ``value[3]`` of
stage 1's update drove 0.221 pF: stage 1's statistics unit was placed 540 um west of its update
unit, beside the statistics crossing. Under the bound these nets carry twice their coupling, about
half their wire capacitance, and the path through ``pair[39]`` lost 1.07 ns against its extracted
timing.

The first repair on global routes kept 0.1 ns of setup, far less than the bound then took. Each
round after routing repaired from about -0.1 ns: the setup repair inserted 1,800 to 3,000 buffers
at once, was taken back or kept, and in either case removed the wires of some 2,000 nets, whose new
routes moved the coupling of their neighbours by as much as the repair had gained. The eighth
round's reroute left -0.827 ns.

Probes
------

Each probe below is one round on X6's final routed layout (-0.827 ns) or on a probe's result as
named, routed, extracted and read under the bound, or the whole route stage from X6's tree. They ran
with 4 to 6 threads in scratch folders.

.. list-table::
   :header-rows: 1

   * - probe
     - change
     - setup under the bound after it (ns)
   * - A
     - a round as the stage runs it
     - -0.455 (1,847 buffers; +0.104 on the estimates)
   * - B
     - setup repair by sizing and pin swaps only
     - -0.124 (the statistics squares left, which need a buffer)
   * - C, D
     - repair of a few cells at a time, after B and from X6
     - -0.124 (no gain)
   * - H
     - full repair after B
     - -0.540 (2,985 buffers)
   * - I
     - after B, a buf_8 beside each of stage 1's ``value`` registers for its far loads
     - -0.075 (squares -0.01; structure products -0.08)
   * - J
     - sizing after I, with area priced lower (``area_per_period`` 10)
     - -0.113
   * - K, L
     - a buffer beside every driver on a failing path for its loads over 100 um away, then sizing or
       full repair
     - -0.247, -0.164
   * - M, N
     - sizing aimed at 0.3 ns, from X6 and after B
     - taken back, no change
   * - R1
     - whole stage, long late nets given a spacing rule on the global routes (``wide_late_nets``)
     - first extraction -1.081 ns of setup and -0.700 ns of hold; stopped
   * - X7
     - whole stage, 0.5 ns of setup kept on the global routes, 0.1 ns in the rounds
     - first extraction -0.186; +0.053 after round 1, +0.036 after round 2, where the stage ends

Repair in rounds on the routed layout moves slack by about 0.1 ns each time through the reroute of
its neighbours, so no round mended the last misses. Kept on the global routes, before any wire is
detailed, the same slack costs no reroute: the repair resized 10,919 cells (+0.5% of cell area)
and the rounds then had a tenth of X6's misses to mend.

Fix
---

The route stage keeps 0.5 ns of setup on the global routes and 0.1 ns in its rounds, and prints the
state that the last round leaves when the rounds run out (commit 8b2f94c). Run W21 is that commit's
flow from X6's tree through both changes; it repeats X7's route stage exactly. Its revision A reads
under the crosstalk bound:

.. code-block:: text

   func   slow  setup       0.622      0.000      0.102      0.000      0.157      0.000
   func   fast  hold        0.159      0.000      0.135      0.000      0.152      0.000
   setup_func_slow        0.102     0.973   0.244  u_stage0/u_control/scale_constant[15]$_DFF_P_/Q -> u_stage0/u_speckle/u_rate/partial_reg[0][10]$_DFF_P_/D

The rounding change on W21 then showed the same fault in the change stage, whose first repair kept
0.3 ns on placement estimates. Its first extraction read -0.234 ns under the bound, and the rounds
ended at -0.042 ns on one endpoint with nothing left to grow or size:

.. code-block:: text

   eco: setup 0.306 ns, hold 0.159 ns as extracted; setup -0.234 ns, hold 0.072 ns under the crosstalk bound
   eco: setup 0.438 ns, hold 0.159 ns as extracted; setup -0.024 ns, hold 0.072 ns under the crosstalk bound
   ...
   eco: setup 0.365 ns, hold 0.159 ns as extracted; setup -0.042 ns, hold 0.072 ns under the crosstalk bound
   setup_func_slow       -0.042     0.365   0.798  g_stage1.u_stage1/u_update/step[2]$_DFF_P_/Q -> g_stage1.u_stage1/u_update/scaled_flux[19]$_DFF_P_/D

Three probes of the change stage on W21's revision A (3 threads each): E1 kept 0.5 ns in the first
repair, E2 kept 0.3 ns there and 0.1 ns in the rounds, E3 both. E1 and E3 first read -0.048 ns and
E2 -0.234 ns; after one round E1 and E3 read +0.017 ns and E2 +0.014 ns. E1, the smaller change,
went into the change stage (commit 489f287): 212 cells added, 134 removed, none moved, no router
violation. E2 and E3 were stopped after their first round, and revision B was not built on E1's
layout before run R13.

.. list-table::
   :header-rows: 1

   * - figure
     - X6
     - W21
   * - route stage: first extraction, end, under the bound (ns)
     - -0.607, -0.827 after eight rounds
     - -0.186, +0.036 after two rounds
   * - revision A under the bound: setup func slow, hold func fast (ns)
     - -0.827, +0.049
     - +0.102, +0.135
   * - revision A as extracted: setup slow, hold fast (ns)
     - +0.238, +0.159
     - +0.622, +0.159
   * - rounding change under the bound: setup (ns), cells added
     - -0.273, 273
     - -0.042, 212 (E1: +0.017, 212)
   * - revision B under the bound: setup (ns), cells added
     - -0.157, 292
     - not finished
   * - design area with macros (um²)
     - 4,196,658
     - 4,216,790

W21's revision A passed the route log, channel bound, SRAM capture skew and input slew, clock rule,
floorplan and flow gate checks, and the glitch simulation (28 passed, least margin 0.018 V at an
SRAM ``csb0`` pin); its glitch screen put 67 clock, 31 reset and 3 SRAM control nets over at the
slow corner.

Not done: the statistics unit's place and the scan hop from ``pair[39]`` were left as the placer
made them. A region for the unit, or scan stitching that avoids hops from late registers, was not
tried.
