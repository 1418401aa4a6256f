P1 to P3: macro channels at placement
=====================================

These runs took the first full synthesis (69,600 cells, 11,597 registers, STAGES = 2, eigen and
speckle latencies of 18 steps, RTL not yet committed) through the floorplan, scan swap and
stitching, power grid and global placement, then a global route to judge the channels. Each
finished in about 16 s on 8 threads.

.. image:: p3-placed.png
   :width: 600

P1 used 40 um inner channels and no blockage in them. The placer filled the channel mouths with
logic (191 cells of stage 0's update in south channel 2), and the global route overflowed by
1,008 tracks on 990 gcell edges, worst at (952, 634) um with 333% use. The channel cut bound
still passed there (193 nets against a capacity of 224), which shows that the bound alone does not
prove a channel routable.

P2 widened the inner channels to the plan's 45 um, put a 30% partial blockage over each channel and
a soft blockage over each channel mouth. Overflow fell to zero.

P3 added the capture registers at their ``dout1`` pins (about 13 um away, from 50 to 460 um
before) and turned the north centre channel's blockage into a soft one, so that the 103 ring port
registers stand in a fence at the top 120 um of that channel.

.. list-table::
   :header-rows: 1

   * - run
     - inner channel (um)
     - WNS (ns)
     - TNS (ns)
     - overflow
     - tightest gcell
   * - P1
     - 40
     - -0.18
     - -0.36
     - 1,008 tracks
     - 333%
   * - P2
     - 45
     - -0.16
     - -0.27
     - 0
     -
   * - P3
     - 44.91
     - -0.17
     - -0.44
     - 0
     - 113%

Channel bounds of P3 (g nets across the channel against its cut capacity c; the bound on
overflow is 0 in every channel):

.. code-block:: text

   channel   between                                x_um width_um      g      c
   south 2   u_stage0 u_img1 | u_stage0 u_tensor_b    917.9     45.3     91    267
   south 3   u_stage0 u_tensor_b | u_stage1 u_grad_a 1379.8     79.8     83    456
   north 3   u_stage0 u_tensor_a | u_stage1 u_img0   1379.8     79.8    274    468

The worst P3 path runs from stage 1's applied time step register to the flux-times-time-step
product of its update (26 levels, -0.17 ns). It starts at an enable flop about 1 mm away with
0.9 ns of clock-to-output. The fix is a local copy of each frame-static setting in the unit that
uses it. The next paths are the structure products (about 0 ns).

The starting utilization is 43.4%, not 58%: 727,353 um² of cells over the free core of the
2,839.12 x 1,893.12 um outline. At 58% the die would be 2,723 um wide and the inner channels
16 um, and a run with 62% and 10.3 um channels failed the channel bound in five channels (75 nets
against 70 to 74). The outline is therefore set by the macro rows and the channels that routing
needs, and the utilization target is listed as open.

Not run at this point: clock trees, hold, shift-mode timing, detailed routing, IR drop.
