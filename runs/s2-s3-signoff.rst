S2 and S3: whole sign-off after the DRC fix
===========================================

Run L2 rebuilt commit 98f72d2 (and2_0 barred) from synthesis to GDS in 2 min 54 s. S2 is the whole
sign-off on it, with --record, which wrote runs/signoff.csv.

S2 passed DRC (the 24 npc.2 markers of S1 were gone), gate simulation on the routed netlist, LVS,
IR drop and slack (setup +0.773 ns, hold +0.147 ns). Two checks failed, on changes that the new
placement brought:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 107 s
           fail nets: 1 nets break an antenna rule: net4773 on met3 at
           u_stage0/u_tensor_a/u_macro/addr1[3] (ratio 2501.60, at most 400.00)
   FAIL  electrical   16 of 19 items passed, 136 s
           fail slew/func/ss_100C_1v60: 5 pins over; worst u_ring/port_out_data[22]/D 1.708 ns (at most 1.5)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

The five slews sit on the long nets from the ring register file in the band to the ring's output
port registers at the north pins; the repair on extracted wires had stopped after its third round
still short of its margin. ring_rst_n had a port buffer after placement that a later repair
removed. Commit 90b45e5 allows five repair rounds and gives each reset port a buffer that no repair may
remove. A targeted run on the five-round layout (before the buffer fix) cleared the slews.

The antenna net runs from a slew buffer in the band up a channel to the SRAM's read address pin
at the core edge. The flow's own antenna check, with the same run-time SRAM view and rules, finds
nothing on it, so the two checks differ on this net; the cause is not found yet.

S3 is the whole sign-off, with --record, on run L4, which rebuilt commit 90b45e5 from placement to GDS.
It took about 22 minutes on 12 cores.

.. image:: s3-routed.png
   :width: 600

28 checks passed: lock, design, size, structure, bench, coverage, mutants, gatesim, equiv, rtl,
crossings, grid, antenna, macros, placement, parasitics, corners, slack, clocks, sdc,
constrained, exceptions, routing, power, ir, lvs, drc and goals. One failed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 116 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew11544/A 1.61 ns (at most 1.5)
           fail slew/shift/ss_100C_1v60: 1 pins over; worst load_slew11544/A 1.61 ns (at most 1.5)

.. list-table::
   :header-rows: 1

   * - figure
     - S1
     - S2
     - S3
   * - setup slack (ns)
     - +0.074
     - +0.773
     - +0.211
   * - hold slack (ns)
     - +0.139
     - +0.147
     - +0.144
   * - DRC markers (kit deck)
     - 24
     - 0
     - 0
   * - antenna nets
     - 0
     - 1
     - 0
   * - slew pins over 1.5 ns
     - 0
     - 5
     - 1
   * - power on the workload (mW)
     - 276.0
     - 277.3
     - 275.4
   * - static IR drop
     - 0.09%
     - 0.09%
     - 0.09% (1.6 mV)
   * - clock skew, port-register skew (ns)
     - 0.304, 0.176
     -
     - 0.314, 0.244

The antenna net of S2 did not recur, with a different placement, so its cause stays unexplained.
The remaining slew pin is the input of a slew buffer that the repair itself added; it stays in the
pending list with its figure. The project's flow gate, which extracts with the flow's own rules,
reads -0.115 ns of setup at func_slow on this layout where sign-off reads +0.211 ns; that item is
listed too. The SRAM capture skew check passed on this layout at all three corners, with the
largest lag of a capture register behind its clk1 0.182 ns at the slow corner (limit 0.5 ns).

Not checked here: IR drop with the chip grid feeding the met5 straps only at their ends (sign-off
feeds every strap along its whole length), and timing with SRAM views other than typical.

At placement (before the clock tree and repairs), run L4 showed a worst setup slack of -0.35 ns
and hold +0.26 ns with ideal clocks, within 4% of the period; the channel bound passed in all 14
channels, the tightest being the north centre channel with 288 nets against a cut capacity of 468.
