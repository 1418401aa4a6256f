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
