Run E0: both engineering changes on the layout of run S3
========================================================

Run E0 tried the ECO stage (``flow/eco.tcl``, ``flow/eco.mk`` and ``scripts/eco_cones.py``) on a copy
of run S3's final database. The rounding was laid onto S3's database, and the beam-edge change onto
the rounding's result, with the RTL copies and netlists that ``eco/eco.mk`` builds. Revision A's real
database comes from the new floorplan and has not been through the stage yet, so every figure below
is of the S3 trial only.

.. code-block:: sh

   make revb ECO_BASE_DIR=build/eco-layout/s3 ECO1_DIR=build/eco-layout/mk-eco1 \
     REVB_DIR=build/eco-layout/mk-revb ECO_WORK=build/eco-layout/eco-work

Method
------

The netlist comparison reads the start database's netlist and the synthesized netlist of the
changed RTL. Every net of both gets a canonical literal (and, xor and prime nodes over the
registers, ports and macro pins) and 4,096 random simulation values. An endpoint (register, clock
gate or macro input, or output port) whose value differs, or whose cone reads a register that only
one netlist has, has changed. Where the literals differ but the values agree the endpoint is taken
as unchanged, which only the final equivalence proof confirms. Each changed endpoint is then put
right by one new gate at an input pin of its existing cone where the SMT solver proves that gate
right for every endpoint behind the pin, and otherwise by a copy of its new cone that takes every
net the layout already has (equal literal, or equal values proved by the solver). The patch is
simulated against the new netlist before the layout stage starts.

The layout stage removes the fill, places the patch's gates on spare cells of the same function
within 150 um or as new cells, adds new registers as scan flops on the clock leaf of the nearest
register behind the same clock gate and in its scan chain, sweeps the gates that no longer drive
anything, and legalizes the new cells alone. Repair then sizes and buffers only the new cells and the
nets that the change touched, with every other cell held dont_touch and locked. The touched nets
are routed again on met1 to met4, and rounds on the extracted wires follow while setup, hold, slew or
load fail. The finish step and the GDS merge are those of revision A.

First attempts
--------------

Without repair the rounding missed setup by 4.14 ns: the copied adder was unsized and stood
about 360 um from stage 1's ``value`` registers. Repair of the new cells brought it to -0.034 ns on
extracted wires, where the failing path (``scaled_flux[29]``) ran through two existing nets that the
copy had loaded. A general repair round then added 51 buffers for 0.001 ns, and shifted a dont_touch
cell by one site to make room. Locking the held cells stopped the shift, and one buffer beside the
driver of each such net for the new loads alone (2 buffers) gave +0.040 ns.

Copying whole cones, the beam-edge change needed 505 gates, because the synthesized window
multiplexers (``a221o`` and ``and2`` per bit) differ from revision A's (``a22o``) and every gate from the
multiplexer to the window registers was copied. A ``mux2`` between the old input and the replicated
row at one pin of the old multiplexer puts each bit right, so the pin rectification brought it to
192 gates for 256 of the 257 changed endpoints. Buffers that repair put on the mode bit's 96 loads a
stage and on the new taps of the gradient capture registers, and 23 antenna diodes, took the count
to between 277 and 333 in the runs that followed. Repair without slew margin before routing (the
rounds on extracted wires still mend what the wires break), no pull on the gates' places from a
signal that more than eight new cells read, and antenna cures by metal bridges first brought it to
261.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - S3 (start)
     - rounding on S3
     - beam edges on the rounding
   * - changed endpoints
     -
     - 32 (``value`` of both stages)
     - 257 (window and structure rows of both stages, ring read bit 31)
   * - new registers
     -
     - 2 (``scaled_flux[19]``)
     - 5 (EDGE_REPLICATE and its copies)
   * - gates in the patch, on spare cells
     -
     - 216, 18
     - 202, 10
   * - cells added, moved, removed (sign-off)
     -
     - 205, 0, 129
     - 261, 0, 5
   * - nets rerouted (sign-off; nets that gained or lost a pin)
     -
     - 658; 429
     - 1,070; 596
   * - setup, hold at sign-off (ns)
     - +0.211, +0.144
     - +0.175, +0.144
     - +0.172, +0.144
   * - setup, hold at the finish step's extraction (ns)
     - +0.089, +0.147
     - +0.049, +0.146
     - +0.047, +0.147
   * - router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0

Sign-off ran ``frozen,goals``, ``equiv``, ``routing`` and ``slack`` one at a time on each result, with
``-D`` naming the trial's folders. Lines from the reports::

   PASS  frozen       8 of 8 items passed, 107 s
           pass eco_cells_added_or_moved: 205 (at most 300)
   PASS  equiv        6 of 6 items passed, 40 s
           pass registers: 11125 of 11125 registers' next states proved equal to the synthesised netlist
   PASS  slack        45 of 45 items passed, 115 s
           pass setup/func/ss_100C_1v60: 0.17454 ns (at least 0), g_stage1.u_stage1/u_update/step[3]$_DFF_P_/Q
             to g_stage1.u_stage1/u_update/scaled_flux[19]$_DFF_P_/D

   PASS  frozen       8 of 8 items passed, 114 s
           pass eco_cells_added_or_moved: 261 (at most 300)
   PASS  equiv        6 of 6 items passed, 39 s
           pass registers: 11130 of 11130 registers' next states proved equal to the synthesised netlist
   PASS  routing      6 of 6 items passed, 351 s
   PASS  slack        45 of 45 items passed, 122 s

The routing check passed on the rounding too. The equivalence checker proved each routed netlist
equal to its changed RTL (``make eco1-equiv-routed`` and ``make revb-equiv-routed``: EQUIVALENT, exit
0), and the scan shift simulation passed through all 16 chains of both netlists (11,113 and 11,118
scan registers; the ring chain grew from 704 to 706). The patch simulation was seen to fail once
on a bad input: with one input of a copied gate, and once one input of a window ``mux2``, moved to
another existing signal, it stopped with ``the patch gives ... another value than the new netlist
does``.

Open and unchecked
------------------

* The ``goals`` check lists the bench, latency and die area goals as errors, because ``--only`` ran
  no bench and no placement check. Nothing else of sign-off ran on the trial: no DRC, LVS, antenna,
  electrical, gate-level simulation or IR drop.
* The finish step's extraction shows ``load_slew11544/A`` at 1.52 ns against 1.50 ns on both
  results, the pin that stands open for run S3.
* The ``except`` lists of the two configurations name the units where the trial removed cells
  (``u_update`` of both stages, ``u_ring``). Revision A's own database may sweep cells elsewhere,
  which the ``frozen`` check will show.
* Endpoints whose literals differ but whose simulated values agree (3,616 and 3,651) are taken as
  unchanged on simulation alone; the equivalence proofs above cover them.
