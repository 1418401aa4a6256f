W1 to W8, G1 to G3 and C1 to C4: the clock network under the split crosstalk bound
====================================================================================

Release 1.2 judged the crosstalk bound with one factor on every net of a check, so a launch clock
and its capture clock slowed down or sped up together. With the bound taken apart, coupling doubled
on late arrivals and grounded on early ones and the shared clock path's pessimism removed, release
1.2's layouts miss it (run R10, read again with the new check):

.. list-table::
   :header-rows: 1

   * - R10 layout
     - setup func slow, WNS (TNS)
     - hold func slow
     - hold func fast (TNS)
     - one factor on every net: setup, hold fast
   * - revision A
     - -0.482 ns (-19.441 ns)
     - -0.454 ns
     - -0.263 ns (-20.174 ns)
     - +0.048 ns, +0.140 ns
   * - rounding change
     - -0.450 ns (-19.438 ns)
     - -0.454 ns
     - -0.263 ns (-20.981 ns)
     - +0.010 ns, +0.140 ns
   * - revision B
     - -0.484 ns (-20.857 ns)
     - -0.448 ns
     - -0.262 ns (-20.646 ns)
     - +0.003 ns, +0.138 ns

Setup in the fast corner and in the shift mode passes on all three (at least +2.94 ns). The timer
removes the shared path's pessimism in that scene: its credit on the worst register pairs is 0.188 ns
(setup) and 0.277 ns (hold). Of revision A's failing endpoints, 130 of 139 setup misses at the slow
corner are register pairs, and the hold misses are port paths (82 at the fast corner), register to SRAM
paths (73) and register pairs (207). The worst register pair (``u_update/value[2]`` to
``u_stats/square[29]`` in stage 1) has clocks that part after level 3 of the 16 levels, and each
branch then has 10 or 11 nets of its own, up to 987 um long and 8% to 30% coupled. The clock nets carry 32.6% of their extracted wire capacitance as coupling. A port's
budget counts from a reference register's clock, which the timer does not see as shared with the
capture clock, so port paths get no credit (``ring_in_data[10]``, -0.454 ns of hold at the slow
corner). SRAM capture skew under the split passes on R10's revision A: lag 0.293 ns, lead 0.237 ns
against 0.5 and 1.0 ns. It was not read on R10's two changes: a scratch run of the project's make
rules with one of those layouts' folders rebuilt that folder from revision A's route before the
check read it, so its figures were revision A's and are not given (the commit that brought the
check says that it passes on release 1.2's layouts; that holds for revision A alone).

The glitch bound, on the same layouts, fails every judged class at every corner: 66 clock nets over
at the slow corner (worst ``clknet_leaf_0_u_stage0__0713_``, to an SRAM clock pin, 0.966 V against
0.160 V), 17 reset nets (``net4960``, 0.803 V against 0.320 V) and one SRAM control (``net4817``,
0.226 V against 0.160 V).

Every run below rebuilt revision A from the same placement (the tree, routing and finish stages,
8 threads unless said), in scratch copies of the build folder; W8 became the flow. Figures are the
crosstalk bound's and the glitch bound's reports on the run's final layout.

Clock network
-------------

.. list-table::
   :header-rows: 1

   * - run
     - tree and rule
     - outcome
   * - W1
     - clock buffers only (``clkbuf_4/8/16``), clusters of 24 sinks within 60 um; trunks at double
       width and spacing on met3 and met4, the nets at the registers at double spacing
     - 14 levels, 1,756 buffers, 3.81 to 4.12 ns at placement (R10's tree: 15 levels, 953 buffers,
       3.06 to 3.11 ns); global route ends with 5 gcell edges over capacity
   * - W2
     - the tree builder's own cells; trunks and register nets at double spacing, trunks on met3 and
       met4
     - one gcell edge over capacity, met4 at the north row's edge (x 1,780 um), which holds one track
       between the straps
   * - W3
     - W2 with the register nets at the default rule
     - the same edge over capacity
   * - W4
     - W2 with trunks on met2 to met4
     - routes; the route stage's eight rounds end short, setup -0.038 ns (TNS -0.175 ns), hold +0.483
       and +0.066 ns; clock coupling 26.6%; glitch: 59, 78 and 83 clock nets over (slow, typical,
       fast), worst 0.964 V
   * - W5
     - W3 with trunks on met2 to met4
     - holds the bound: setup +0.039 ns, hold +0.528 and +0.120 ns; clock coupling 30.2%; SRAM
       lag 0.220 ns, lead 0.196 ns; north row cut after the tree 3.6% free, counting three tracks for
       each ruled net (the SRAM clock nets and the trunks into the channels cross it); glitch: 57, 84
       and 87 clock nets over, 24 reset nets, 2 SRAM controls
   * - W6
     - W5 with buffers and inverters of drive 8 and up
     - 13 levels, 829 buffers, 2.82 to 2.88 ns at placement; the route stage's repair swings between
       -0.95 and -0.04 ns and ends -0.035 ns (TNS -0.229 ns)
   * - W7
     - W5 with the rule only on nets whose pins all stand in the band between the macro rows
     - north row 7.1% free after the tree, south row 29.0%; setup -0.030 ns on one port path
       (stage 1 ``tensor[12]`` to ``scan_out[13]``), hold +0.274 and +0.028 ns
   * - W8
     - W7 with 0.1 ns of setup in hand in the route stage (0.05 before)
     - holds the bound: setup +0.013 ns, hold +0.300 and +0.024 ns; SRAM lag 0.208 ns, lead 0.241 ns;
       the flow from here on

The route stage repairs under the split in every run. Its rounds stop when setup, hold, slews and
loads are met, or after eight; W4, W6 and W7 used all eight.

Glitch attempts
---------------

The three attempts differ in kind: double spacing on the trunks (W5), double spacing on every clock
net (W4), and stronger drivers with wider trunk spacing (G3).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - G1
     - W5 with trunks and SRAM clock nets at 4 times the spacing, and the reset and SRAM control nets
       at 3 times, their drivers at drive 4 or more and kept out of repair
     - one gcell edge over capacity, at the same place as W2
   * - G2
     - G1 at 3 and 2 times the spacing
     - the same edge over capacity
   * - G3
     - trunks and SRAM clock nets at 3 times the spacing, clock cells of drive 8 and up, 77 drivers of
       reset and SRAM control nets raised to drive 4, no rule on those nets
     - glitch: 39, 59 and 63 clock nets over (worst ``clknet_leaf_1_g_stage1_u_stage1__0720_``, to an
       SRAM clock pin, 0.543 V against 0.160 V), 23, 30 and 31 reset nets (0.754 V against 0.320 V),
       one SRAM control (``net1574``, 0.240 V); setup under the split -0.294 ns after eight rounds

The clock nets that miss are the trunks and the SRAM clock nets, long wires with few pins. With
double spacing on met4 the root net of ``ring_clk`` still couples 66 fF of its 108 fF, a tenth of it
to one signal net that runs beside it at 0.93 um for 177 um; its charge-sharing bound is 0.985 V.
Devgan's metric does not help there, since the library's large-signal holding resistance of a
``buf_12`` or ``clkinv_16`` is 500 to 700 ohm and the aggressors' fastest slews are some 30 ps. Only
shields would bring such nets under 20% of the supply, and the router cannot draw them. The reset
nets that miss are long buffered nets, and the SRAM controls are driven by cells of drive 1 to 4.

Change stage
------------

The rounding change on W5 and W8, its stage repairing under the split. The change itself adds 218
cells (216 gates, two registers), so repair has some 50 before its allowance of 265.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - rounding change
   * - C1
     - as in release 1.2, on W5
     - -0.569 ns at the first extraction, -0.130 ns at 270 cells; repair stops at the allowance. The
       new register ``scaled_flux[19]`` takes the leaf of its nearest register, and its worst path
       from ``step[2]`` has 0.45 ns of clock skew under the split
   * - C2
     - C1, and rounds at the allowance grow revision A's drivers in place
     - -0.134 ns: two cells grew, then none had room
   * - C3
     - C2, and a new register takes the clock leaf of its nearest register that feeds it
     - -0.007 ns at 266 cells, with the leaf of ``flux[4]``
   * - C4
     - C3 with the feeding register of the longest path (``step[2]``), and rounds at the allowance
       that only size the change's own cells, on W8
     - -0.339 ns at the first extraction, -0.057 ns after three rounds, -0.097 ns (TNS -0.258 ns) at
       269 cells; the misses are on ``step[3]`` to ``scaled_flux[37..39]`` in stage 1, registers of
       revision A whose clocks part 1.15 ns up the tree, and sizing found nothing

C4 is the flow. The change's paths in stage 1's update unit have about 0.6 ns of logic more than
revision A's, which the stage closes within its allowance when launch and capture clocks move
together (release 1.2, +0.010 ns) and not when the capture clock runs early.

Bad input
---------

The changed checks fail on release 1.2's layouts as the table at the top shows. For the SRAM capture
skew, a copy of R10's slow extraction with the coupling of one capture clock net
(``clknet_leaf_2_g_stage1_u_stage1__0721_``) multiplied by 8 (``scripts/scale_coupling.py``):

::

    g_stage1.u_stage1/u_img1/u_macro   slow   as_extracted   3.186   3.568   3.616   0.430  -0.382  pass
    g_stage1.u_stage1/u_img1/u_macro   slow   bound          3.200   2.842   4.437   0.846  -0.032  FAIL
    lag limit 0.50 ns, lead limit 1.00 ns: FAIL, 1 SRAM corners over

For the glitch bound, the same generator with an SRAM clock net scaled by 100 (0.026 V on the good
input) puts it worst of the clock nets at 1.221 V and fails the class with 67 nets over against 66.
The glitch bound fails on every layout above in any case.

What was not run
----------------

Power and IR drop were not measured on these trials; the sign-off run R11 gives them for the flow's
layouts. Port skew and clock slew likewise. The glitch figures of W4 predate the tie cells' holding
resistance in the check; its SRAM class is left out for that reason.
