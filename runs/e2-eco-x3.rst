E2: both engineering changes on layout X3
=========================================

The change stage ran on revision A's routed database of run X3 (4 threads), first the rounding,
then the beam edges on the rounding's result. The stage's figures below are on the extraction that
sign-off uses (run X3), so they equal sign-off's. The sign-off subsets ran with ``--only
frozen,electrical,slack,parasitics,crossings`` (and ``goals`` for the rounding).

Rounding (commit fb39277)
-------------------------

216 gates (29 on spare cells) and 2 registers; 217 cells added, none moved, 130 removed (the old
cone, three revision A diodes among them), 451 nets rerouted, no slew or load miss after the first
round. Sign-off subset: crossings, electrical, parasitics and slack pass, setup +0.058 ns and hold
+0.146 ns; frozen passes once its except list names the update units only (sign-off counts the
swept diodes as no change).

Beam edges
----------

202 gates (10 on spare cells) and 5 registers, 9 cells removed (the old read path of GEOMETRY bit
31 in the ring node, with revision A's repair buffer ``rebuffer717``). After the first route of the
patch the stage read 14 slew and 3 load misses and setup +0.044 ns. The misses sit on nets of
revision A that gained a multiplexer input of the new window logic: buffers in north channel 5
(x = 2,261 um) drive window registers in the band some 400 um below and 400 um west, and the patch's
reroute of such a net added a branch to the new load (``rebuffer1044``, a clkbuf_4, drove 0.47 pF
at 2.2 ns of slew). The stage holds every cell of the start layout, so its repair can only buffer
the touched nets.

.. list-table::
   :header-rows: 1

   * - attempt
     - change to the stage
     - slew and load misses by round
     - end
   * - 1 (commit 8052311)
     - repair rounds on the touched nets, as in run E1
     - 14/3, 16/5
     - stopped after round 2, not converging
   * - 2
     - each touched net over a slew limit gives its new loads a buffer beside its existing driver
     - 14/3, 13/4
     - stopped: setup fell to -0.086 ns
   * - 3
     - such a net is split by a buf_4 for all its loads, at the driver's x and the loads' y
     - 14/3, 9/2, 16/4, 11/2
     - setup +0.046 ns; every round rerouted every touched net, and other long nets came and went
   * - 4 (commit 340d000)
     - as 3, and each round routes only the nets that its own edits changed
     - 14/3, 6/2, 3/1
     - 251 cells added, none moved, 9 removed, 592 nets rerouted; sign-off subset below
   * - 5 (commit 6d1bf83)
     - as 4, and the split takes any net over a limit under a start layout driver, at half the
       path from the driver along its column and the loads' row; nets on paths that miss setup are
       free for new buffers in the repair
     - 10/2, 3/1, 1/0, 0/0
     - 258 cells added, none moved, 9 removed, 596 nets rerouted; setup +0.061 ns, hold +0.146 ns

Sign-off subset of attempt 4::

    PASS  crossings    7 of 7 items passed
    PASS  frozen       8 of 8 items passed
    FAIL  electrical   15 of 19 items passed
          fail slew/func/ss_100C_1v60: 3 pins over; worst rebuffer4007/A 1.733 ns (at most 1.5)
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst rebuffer2388/X 94.31 fF (at most 81.49)
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        44 of 45 items passed
          fail setup/func/ss_100C_1v60: -0.013114 ns (at least 0), u_stage0/tensor_a_capture[0]$_DFF_P_/Q
          to u_stage0/u_update/factor[0][9]$_DFF_P_/D; 1 of 23873 endpoints miss

The last slew net, ``rebuffer2388`` (a clkbuf_1 in the north centre channel) to ``rebuffer4007``
340 um below, was not touched by the change: its driver's input slowed. The setup endpoint is in
revision A's rounding cone, which meets +0.058 ns after the rounding alone; its nets are not the
change's either. Attempt 5 therefore splits any net over a limit whose driver belongs to the start
layout, and frees the nets of failing paths for buffers. Its splits were ``net1044`` at
(2,261.4, 1,064.9), ``net1048`` at (2,258.6, 1,104.7) and ``net6775`` at (1,350.6, 1,435.5).

Sign-off subset of attempt 5 (the same checks)::

    PASS  crossings    7 of 7 items passed
    PASS  frozen       8 of 8 items passed
    FAIL  electrical   19 of 21 items passed
          fail pending/slew/*: nothing fails under the pending row osrad_revb:electrical:slew/*: remove the row
          fail pending/capacitance/*: nothing fails under the pending row osrad_revb:electrical:capacitance/*: remove the row
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        45 of 46 items passed
          fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row ...: remove the row
    figures: period_ns=10 setup_slack_ns=0.0617 hold_slack_ns=0.14636

Electrical and slack now fail only on the pending rows that attempt 4 had needed; the rows were
removed. Sign-off's own figures for attempt 5: 254 cells added, 7 removed, none resized or moved,
1,684 nets rerouted (the stage's own report counts 258, 9 and 596; where the two counts part was
not examined). A release run of attempt 4 (commit fb44dad) was stopped after its layout stages, before
any sign-off, to build attempt 5 instead (run R2).
