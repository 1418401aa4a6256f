G1: supply fed at the strap ends, and a met5 grid sized from the drop
====================================================================

Until run S3 every met5 strap of the block was a supply pin over its whole length, so the IR check
fed each strap everywhere and gave 0.09%, a figure that the chip cannot reproduce. met5 is the top
metal, and the chip reaches the block's straps only at their ends on the west and east edges.

Commit 47e4eb3 makes the supply pins the strap ends alone: each met5 strap runs out to both die
edges, and its last 1.6 um at each edge is a pin shape of ``VPWR`` or ``VGND``. The pin order now
lists these shapes on the west and east edges. Run G1a built that commit from the synthesized
netlist of run S3 to GDS on 4 threads, with the grid unchanged otherwise (21 straps 1.6 um wide per
net), and sign-off's IR check (``--only ir``) measured it with each SRAM at 6 mW. The sign-off
configuration was a copy of the project's with its files pointed at the G1 layouts.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 566 s
           note: static, with ideal supplies: VGND over its 42 pin shapes on met5; VPWR over its 42 pin shapes on met5
   drop/VGND  2.2786 % (at most 3), 41 mV at g_stage1.u_stage1/u_img0/u_macro (1667.85, 1530.34)
   drop/VPWR  2.1936 % (at most 3), 39.5 mV at u_stage0/u_tensor_b/u_macro (1171.51, 362.78)

The drop passed, but with little room, and the worst points were SRAMs near the middle of the
rows, whose current left through 1.6 um bar straps. Commit 87ceaec widens the straps on the SRAM
supply bars and the band straps, as derived in the specification (section Power grid). Run G1b
built that commit the same way and passed the IR check at about a fifth of the drop:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 532 s
           note: static, with ideal supplies: VGND over its 26 pin shapes on met5; VPWR over its 28 pin shapes on met5
   drop/VGND  0.50833 % (at most 3), 9.15 mV at clkbuf_leaf_3_u_stage0__0714_ (1390.58, 1414.4)
   drop/VPWR  0.41917 % (at most 3), 7.55 mV at clkbuf_5_4_0_clk (953.12, 1433.44)

The worst points moved from the SRAMs to clock buffers in the north row's centre channel and in
the inner channel between ``u_grad_b`` and ``u_tensor_a`` of stage 0, which are fed through the
channels' met4 straps. The table takes the worst point of each region from sign-off's voltage
files (``ir/NET.voltage.csv``). The total power was 276 mW in both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - G1a
     - G1b
   * - met5 per net across the die height (um)
     - 33.6
     - 220 (``VPWR``), 183 (``VGND``)
   * - worst ``VPWR`` drop
     - 2.19% (39.5 mV)
     - 0.42% (7.55 mV)
   * - worst ``VGND`` drop
     - 2.28% (41.0 mV)
     - 0.51% (9.15 mV)
   * - average drop, ``VPWR`` / ``VGND`` (mV)
     - 22.8 / 22.5
     - 4.65 / 5.18
   * - worst SRAM, ``VPWR`` / ``VGND`` (mV)
     - 39.5 / 41.0
     - 7.34 / 8.67
   * - worst cell in the band, ``VPWR`` / ``VGND`` (mV)
     - 34.6 / 35.1
     - 6.86 / 7.74
   * - worst cell in a channel or at the core edge, ``VPWR`` / ``VGND`` (mV)
     - 39.1 / 40.4
     - 7.55 / 9.15
   * - largest met5 current (mA)
     - 5.84 / 6.07 on 1.6 um straps
     - 11.6 on a 30 um strap, 17.1 on a 33 um strap

The via stacks were checked outside sign-off, with the router's own grid analysis of the G1b layout
and the instance powers of run G1a: the worst drop there was 11.99 mV (``VPWR``) and 15.31 mV
(``VGND``), and 11.75 mV and 15.08 mV with every cut resistance from mcon to via4 a thousand times
smaller. That analysis reads higher than sign-off's, so only the difference counts. The hand-off
views of G1b pass their own check against the DEF (183 pins, both supply pins with their shapes at
the edges).

Sign-off on the G1b layout, one check group at a time:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 47 s
   PASS  routing      6 of 6 items passed, 355 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 1146 s
           note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked

The kit's deck therefore did not judge metal density, and the wider grid puts met5 over about a
fifth of the die.

Open and unchecked
------------------

Sign-off's electrical check fails on the G1b layout, on the ring's output path, and passes on G1a
(19 of 19 items):

.. code-block:: text

   FAIL  electrical   11 of 19 items passed, 90 s
           fail slew/func/ss_100C_1v60: 5 pins over; worst u_ring/port_out_data[2]$_DFF_P_/D 3.128 ns (at most 1.5), u_ring/load_slew10842/X 2.924 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_ring/load_slew10842/X 382.5 fF (at most 198.7)

The same items fail in the shift mode and at tt_025C_1v80. The grid is not on that path, but it
changes the global router's estimate during placement, so G1b places differently from G1a
(placing again from G1b's own stitched database gave the same placement). On the new placement the
routing stage's repair on extracted wires did not clear the long net from the ring register file
to the output port registers within its five rounds, the nets on which run S2 also failed. An
experiment on a scratch copy of the routing stage with eight rounds (not committed, not signed off)
brought the flow's own slew margin to +5% and load margin to +54% after round 6. The routing
stage's repair is outside this change, and the pending list has no row for the capacitance item.

Runs G1a and G1b used the outline and channels of run S3. Commit af55fad then laid out the
4.90 mm² outline (2,710.78 x 1,806.08 um, band 398 um) with the grid of commit 87ceaec unchanged,
which finds the rows, the band and the die by query. Run G1c built that commit the same way, and
the grid came out with 12 straps of ``VPWR`` and 11 of ``VGND``, without a message:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 576 s
           note: static, with ideal supplies: VGND over its 22 pin shapes on met5; VPWR over its 24 pin shapes on met5
   drop/VGND  0.50972 % (at most 3), 9.18 mV at clkbuf_leaf_2_u_stage0__0714_ (1350.1, 1441.6)
   drop/VPWR  0.46306 % (at most 3), 8.33 mV at rebuffer1508 (882.97, 1417.12)
   FAIL  electrical   17 of 19 items passed, 112 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst g_stage1.u_stage1/u_img1/u_macro/din0[2] 1.532 ns (at most 1.5)

The total power was 277 mW and the average drop 5.21 mV (``VPWR``) and 5.81 mV (``VGND``). The
one slew of G1c falls under the pending slew row. Sign-off's grid, routing and DRC checks were not
run on G1c, and sign-off's lvs, antenna and timing checks were run on none of the three layouts,
nor was a whole sign-off.
