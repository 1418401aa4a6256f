Z1 to Z5: the changes under the crosstalk bound
===============================================

Release 1.1 (run R8) signs off on all three configurations, but under the crosstalk bound the
rounding change and revision B missed func setup at the slow corner by 0.648 ns (TNS -5.724 and
-8.691 ns). These runs read why, and tried four kinds of fix in the change stage on revision A's
final database of release 1.1, which stays as it is.

Diagnosis on release 1.1's layouts
----------------------------------

``make eco1-anatomy`` and ``make revb-anatomy`` (``scripts/path_anatomy.tcl``) ran on R8's final
layouts and extractions. For the worst func setup paths of each update unit at the slow corner
under the bound, each stage gives the cell delay and the wire delay as extracted (x1) and under the
bound, the routed length by layer, the net's capacitance and its coupling part, and for each cell
that a change added or took as a spare (marked ``eco1s``) how far it stands from its farthest
driver, its farthest load and the centre of both. Columns trimmed; delays in ns, lengths in um,
capacitance in fF.

Rounding change, stage 0, ``step[4]`` to the new register ``scaled_flux[19]`` (bound -0.648 ns,
x1 +0.101 ns on the same pins; the crosstalk bound's own x1 figure, +0.060 ns, is the worst path
between those two registers as extracted):

.. code-block:: text

   driver                        cell      c_x1  c_bnd length layers                   fo  c_net c_cpl share new   fanin fanout off
   step[4]$_DFF_P_/Q             sdfxtp_1  4.282 4.661   55  m2:31,m1:24               6   22.9   3.2  14%
   ... nine stages of revision A's multiplier, arrival 9.93 ns under the bound at _10978_/Y ...
   _10978_/Y                     o2bb2ai_1 0.301 0.331   11  m2:6,m1:5                 1    4.7   0.9  18%
   rebuffer13189/X               buf_4     0.382 0.429  150  m4:100,m3:33,m2:13,m1:4   2   37.2  11.4  31% eco1      8   134   39
   spare_adder0_14/Y             a21oi_2   0.111 0.132    9  m2:6,m1:3                 1    6.5   0.7  11% eco1s   141     9  102
   spare_adder0_5/Y              nor2_2    0.550 0.663  138  m3:33,m4:101,m2:3         1   33.8   8.5  25% eco1s   139   136   92
   eco1__11665_/Y                o21ai_2   0.311 0.357   26  m2:8,m1:18                1    9.8   1.7  17% eco1    136    25   21
   remap13199/Y                  nand2_2   0.196 0.226   33  m3:17,m4:12,m2:1,m1:2     1   15.9   2.6  16% eco1     25    34    5
   remap13200/Y                  nand3_4   0.177 0.187   12  m1:12                     1   12.8   0.5   4% eco1     45    14   27
   remap13201/Y                  clkinv_4  0.159 0.177  132  m4:60,m3:40,m2:21,m1:11   1   30.5   7.3  24% eco1     14   134   60
   spare_adder0_19/Y             inv_2     0.192 0.241  142  m3:52,m4:72,m2:10,m1:8    1   40.1  12.5  31% eco1s   134   142  138
   eco1__11669_/Y                nand2_4   0.144 0.172   20  m1:4,m2:16                1    8.4   1.0  12% eco1    142    22   52
   eco1__12239_/SUM              fa_2      0.963 0.986   34  m3:3,m4:17,m2:12,m1:2     1    8.6   2.5  29% eco1     22    40    5
   sum                                    12.434 13.499 1135                               442.4  81.7  18%

Rounding change, stage 1, new register ``scaled_flux[19]`` through the rebuilt final adder to
``value[5]`` (bound -0.511 ns, x1 +0.614 ns): 20 stages, all of them the change's cells or spares
that it took, 1,100 um of wire in all, 88.7 fF of coupling (23%). Four spares stand 50 to 89 um
from the centre of their connections, and one new ``inv_2`` drives 14 loads over 302 um (0.694 ns
under the bound). Revision A's own final adder path of that stage, ``centre_image[3][0]`` to
``value[12]``, has 18 stages, 357 um of wire and +0.825 ns under the bound.

The change also slowed revision A's multiplier: ``step[4]`` to ``scaled_flux[39]`` in stage 0 reads
+0.176 ns under the bound on revision A and -0.425 ns on the change's layout, where its worst path
passes ``_10970_`` (``nand2_1``), whose net the change tapped twice and stretched to 141 um.

Revision B, stage 0, ``pair[3]`` to ``p12[0][27]`` in the structure unit (bound -0.223 ns, x1
+0.603 ns): no cell of either change is on the path, and the same pins read +0.115 ns under the
bound on revision A. Stage by stage the path arrives 0.378 ns later on revision B: the net of
``_09583_`` (13 loads, 198 um) carries 12 fF more under the bound (6 fF of coupling as extracted)
and the next one 3 fF more, from the beam-edge change's new wires routed beside them (their loads
are revision A's). On Z5's layout the worst such path
starts on ``pair[22]``, whose net keeps its length (293 um on revision A, 289 on revision B) and
gains coupling from 20.9 to 27.9 fF.

Across these paths the coupling share is 14 to 23%, and the bound adds about 8% to each stage's
delay. The misses come from the rounding change's depth and placement (ten new stages after
revision A's multiplier nets, three of them on spare cells 90 to 140 um from their connections)
and, on revision B, from coupling that new wires bring to frozen paths.

.. image:: r8-eco1-paths-stage1.png
   :width: 600

The rounding change's three worst paths in stage 1 on R8's layout: cells of revision A on the paths
green (the spare cells that the change took among them), cells that the change added yellow, the
paths' nets cyan, every other cell in outline.

.. image:: r8-revb-paths-stage0.png
   :width: 600

Revision B's three worst paths in stage 0 on R8's layout: the rounding change's two paths to
``scaled_flux`` and the structure path from ``pair[3]``, in the same colours.

A scratch simulation of revision A's netlist on 4,096 patterns (a script outside the project, not
kept) found no net of stage 0's update unit equal to bit 19 of the product, and no exclusive-or of
two or three of the 385 nets in the cone of ``scaled_flux[20]`` equal to it: revision A's
multiplier computes the carry into bit 20 without the sum of bit 19, so a shallower bit-19 cone
must rebuild part of that carry. That way was not tried.

Attempts
--------

Each attempt reran the change stage (``flow/eco.tcl``, 4 threads) on revision A of release 1.1; Z1
to Z3 and Z5's rounding change ran on the same start, and revision B on a rounding change of the
same run unless the table says otherwise. "Stage reading" is the stage's last extraction, under
the bound and as extracted; the crosstalk bound on a final layout is given where the finish stage
ran.

.. list-table::
   :header-rows: 1

   * - run
     - kind
     - rounding change
     - revision B
     - outcome
   * - Z1
     - timing under the bound in the change stage (slow corner's coupling doubled, fast corner's
       grounded, slews as extracted); spares only within 20 um; isolation and repair in each
       round
     - 244 cells added, 0 moved; crosstalk bound on the final layout +0.016 ns (x1 +0.415 ns),
       hold +0.535 / +0.140 ns; channel bound 5.9% free on the north row
     - stage reading +0.004 ns (x1 +0.415 ns) after four rounds, 335 cells added: 206 of the
       patch, 62 buffers for slew and load, 65 for timing, 2 diodes
     - the rounding change holds; revision B holds only over the allowance of 300
   * - Z2
     - a spacing rule (twice each layer's spacing) on the change's long new nets (32 over
       50 um), and in each round on long nets of failing paths
     - eight rounds, stage reading -0.086 ns (x1 +0.345 ns), 280 cells; rerouting a failing net
       under the rule made the next reading worse each time (-0.110 to -0.304 ns, -0.067 to
       -0.181 ns)
     - not run
     - failed: rerouted critical nets took longer ways
   * - Z3
     - the spacing rule on the change's long new nets only
     - stage reading +0.010 ns, 243 cells (no gain over Z1)
     - 529 nets took the rule; detailed routing left 10,374 violations after its passes; stopped
     - failed on revision B
   * - Z4
     - cells of revision A on failing paths, and drivers of the change's nets over a slew limit,
       grow in place to the next size that their row has room for (no cell moves)
     - 215 cells added, 10 resized in place; crosstalk bound on the final layout +0.032 ns (x1
       +0.415 ns); sign-off's frozen check: placement and clock tree unchanged
     - first runs stopped on a tie cell's padding and on a mirrored cell that moved when it grew
       (both fixed); then 89 cells grown at once and their nets routed anew took the stage reading
       from -0.167 to -0.800 ns (x1 -0.269 ns); stopped
     - the rounding change gains; growth at that scale fails on revision B
   * - Z5
     - Z4 with at most ten drivers grown a round, and no repair started at 265 cells or more
     - as Z4: 215 cells, +0.032 ns
     - on Z1's rounding change: stops at the allowance, 280 cells, stage reading -0.118 ns (x1
       +0.415 ns); worst path ``pair[22]`` to ``p12[0][27]``, no new cell on it
     - the rounding change holds; revision B misses by 0.118 ns inside the allowance

Z5 is the flow of commit 5728bc0. Isolation, which serves a net whose new loads slow an existing
path, found no net on Z5's failing paths of revision B: their nets carry no new load. What limits
revision B is its cell allowance: the beam-edge change needs some 250 cells before any timing
repair (206 of its patch, about 45 for slews on the register nets that its multiplexers tap), and
the structure paths that its wires slow need about 65 buffers more.
