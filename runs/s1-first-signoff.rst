S1: first whole sign-off
========================

Run L1 took the RTL and flow of commit 62e4bbb from synthesis to GDS in 2 min 37 s on 8 threads
(68,755 synthesized cells, 11,111 registers). S1 is the whole sign-off command on that layout, in
both modes at every corner, on 12 cores in about 19 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.074 ns
   * - hold slack
     - +0.139 ns
   * - clock skew, port-register skew
     - 0.304 ns, 0.176 ns
   * - clock-pin slew at typical
     - 127 ps
   * - power on the workload
     - 276 mW, of which SRAMs 138 mW (estimate: typical-only SRAM views)
   * - static IR drop
     - 0.09% (1.7 mV), fed over all 21 met5 straps of each rail
   * - router violations, LVS, antennas
     - 0, clean, 0
   * - trip, latency
     - 132,646 cycles, 80 cycles

27 checks passed. Three failed:

.. code-block:: text

   FAIL  gatesim      18 of 19 items passed, 399 s
           fail pending/final/*: nothing fails under the pending row osrad:gatesim:final/*: remove the row
   FAIL  drc          3 of 4 items passed, 1127 s
           fail rule/npc.2: 24 of 'npc.2 : min. npc spacing, ...' at (1888.38, 736.02) in osrad, ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for osrad: run once with --record, and commit it

The gate simulation passed on the routed netlist, so its pending row was removed. Every npc.2
marker lay where an and2_0 abutted an o21ai_0, a21boi_0 or clkbuf_1; the final netlist held 409
and2_0 cells, nearly all added by repair in layout. Commit 98f72d2 bars and2_0 in every step. The
record check needs a run with --record, which S2 is.

Notes of the run that stay true: the SRAM paths and power are estimates from its typical-only
views; 1,231 of 34,128 compare points of the RTL check rest on 20,000 random cycles; mutant 104
(the statistics unit's closing flag without reset) survives, because the stage's clock gates are
open during reset and any reset of the specified length clears it; the IR drop takes every met5
strap as fed, which is the block's share of the drop only if the chip grid reaches every strap.
