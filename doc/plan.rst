OSRAD block specification
=========================

The block is the oriented speckle-reducing anisotropic diffusion filter of a cardiac ultrasound
image processor. It takes envelope samples from the frame-buffer controller on its west edge,
smooths speckle while keeping tissue edges, and passes the result east to the frame-buffer write
port beyond the scan converter. One instance is placed per chip, in sky130 with the
sky130_fd_sc_hd library, and the chip is priced on die area.

The filter runs as a cascade of pass stages (``STAGES`` = 2). Each stage performs one explicit
diffusion iteration on a frame as it streams through, so one trip of a frame through the block
gives two iterations. Firmware sets the per-iteration speckle scale from statistics that the
block gathers over a rectangle of its output. Port, protocol and register details are in the
interface specification.

Frames and stream
-----------------

A frame holds up to 256 beams of up to 512 samples, before scan conversion. A beam is a line of
the image, and samples arrive in beam order. The geometry register gives the beams per frame
(H) and samples per beam (W).

.. list-table::
   :header-rows: 1

   * - quantity
     - minimum
     - maximum
     - after ring reset
   * - beams per frame (H)
     - 4
     - 256
     - 256
   * - samples per beam (W)
     - 16
     - 512
     - 512

Below, y is the beam and x the sample within the beam. Samples are 16-bit unsigned. Position
p = y·W + x numbers the samples of a frame in stream order.

Data flow of a stage
--------------------

A stage takes one sample per clock. All of its arithmetic is a fixed-latency pipeline over
positions. With input beam b arriving at sample s, the stage forms gradients centred on beam
b-1, the structure tensor, speckle statistic, eigen-decomposition and diffusion tensor centred on
beam b-2, and the update centred on beam b-3. The output of beam b-3 therefore leaves while beam
b enters.

.. list-table::
   :header-rows: 1

   * - step
     - module
     - rows
     - result
   * - image window
     - ``osrad_window``
     - b, b-1, b-2
     - 3x3 image with edge rules
   * - gradients
     - ``osrad_gradient``
     - centre b-1
     - gradient pair (gx, gy), written to the gradient memory
   * - structure tensor
     - ``osrad_structure``
     - gradients of b-1, b-2, b-3
     - J11, J12, J22 summed over 3x3
   * - speckle statistic
     - ``osrad_speckle``
     - centre b-2
     - cross-edge rate c1
   * - eigen-decomposition
     - ``osrad_eigen``
     - centre b-2
     - coherence and direction (cos 2θ, sin 2θ)
   * - diffusion tensor
     - ``osrad_diffusion``
     - centre b-2
     - along-edge rate c2, three 10-bit entries, written to the tensor memory
   * - divergence and update
     - ``osrad_update``
     - tensors and image of b-2, b-3, b-4
     - new sample of beam b-3
   * - statistics
     - ``osrad_stats``
     - output
     - sum and sum of squares over the rectangle

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

A step is one cycle in which the stage enable is high. Every unit has a fixed latency in steps,
from the step its inputs are presented at its input registers to the step its outputs stand in
its output registers. A 3x3 window centres one column behind its newest column, which adds one
step per window.

.. list-table::
   :header-rows: 1

   * - part
     - steps
   * - front register and SRAM capture
     - 2
   * - image window
     - 1
   * - gradients
     - 2
   * - products and smoothing
     - 4
   * - eigen-decomposition, speckle statistic in parallel
     - 14
   * - diffusion tensor
     - 3
   * - stencil and final adder
     - 5
   * - centring of three 3x3 windows
     - 3
   * - output register
     - 1
   * - total
     - 35

The requirements allow three lines plus 48 cycles per stage, which is all that the frame buffer
reserves. A sample at beam y leaves a stage 3·W + 35 steps after the sample at beam y+3 and the
same x entered, so the stage spends 35 of its 48 cycles and keeps 13 in reserve. The constants
stand in ``osrad_pkg``.

Arithmetic
----------

All arithmetic is on integers. Division and right shift round toward minus infinity unless a
magnitude is divided. msb(v) is the position of the highest set bit of v > 0, and
clamp(v, lo, hi) limits v to the range. The reference model implements exactly these
definitions, unit by unit.

Image window
~~~~~~~~~~~~

The window holds rows b (newest), b-1 and b-2 at three consecutive columns. Row rules act on each
column as it enters, using that column's centre row r = b-1:

* r = 0 (first beam): row b-2 is replaced by row b.
* r = H-1 (last beam): row b is replaced by row b-2.

These mirror the neighbouring beam. Column rules act on the assembled 3x3, using the centre
column c: at c = 0 the left column is replaced by the centre column, and at c = W-1 the right
column is replaced by the centre column. The sample edges therefore replicate.

Gradients
~~~~~~~~~

With w[dy][dx] the window (dy = -1 is row b-2, dy = +1 is row b; dx = -1 is the older column),
the gradients are Sobel sums scaled by 1/8::

  gx = (w[-1][+1] + 2·w[0][+1] + w[+1][+1] - w[-1][-1] - 2·w[0][-1] - w[+1][-1]) >>> 3
  gy = (w[+1][-1] + 2·w[+1][0] + w[+1][+1] - w[-1][-1] - 2·w[-1][0] - w[-1][+1]) >>> 3

Both fit 16-bit two's complement. The gradient memory word is {gy, gx}.

Structure tensor
~~~~~~~~~~~~~~~~

The structure window holds the gradient pairs of rows b-1 (fresh), b-2 and b-3, centre row
r = b-2. Its row rules act on the pairs before the products: at r = 0 row b-3 is replaced by row
b-1, and at r = H-1 row b-1 is replaced by row b-3. Column rules are those of the image window.
For each of the nine positions the products gx·gx, gx·gy and gy·gy are formed at full precision,
and J11, J12 and J22 are their sums over the window. J11 and J22 are 34-bit unsigned, J12 is
35-bit signed.

Speckle statistic and cross-edge rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cross-edge rate is the speckle-reducing coefficient

.. math:: c_1 = \min\left(1, \frac{1}{1 + (q^2 - q_0^2)/(q_0^2 (1 + q_0^2))}\right)

where q² is the instantaneous coefficient of variation, estimated as the mean squared gradient
over the window divided by the squared centre sample, and q0² is the stage's speckle scale. The
speckle scale register holds Qv = 4096·q0² (16 bits). From the applied configuration the stage
registers Q4v = Qv² (32 bits) and Kv = 4096·Qv + Q4v (33 bits).

With G = J11 + J22 and E = 9·Ic², where Ic is the image sample at the centre:

1. If E = 0, qv = 0 when G = 0 and 65535 otherwise. Otherwise, with k = msb(E), E and G are both
   shifted right by k-15 (or left by 15-k when k < 15) to give E' and G'. Then qv = 65535 when
   G' ≥ 16·E', and floor(4096·G'/E') otherwise. qv is q² in 4.12 fixed point.
2. Dv = 4096·qv + Q4v.
3. If Kv ≥ Dv, c1 = 1023. Otherwise, with sh = max(0, msb(Dv) - 15), D'' = Dv >> sh and
   K'' = Kv >> sh, c1 = min(1023, floor(1024·K''/D'')).

c1 is a 0.10 fixed-point rate from 0 to 1023.

Eigen-decomposition
~~~~~~~~~~~~~~~~~~~

With A = J11 - J22, B = 2·J12 and S = J11 + J22:

1. If S = 0, the coherence κ and both direction terms are zero.
2. Otherwise, with k = msb(S), A, B and S are shifted right by k-11 (arithmetically for A and B),
   or left by 11-k when k < 11, to give An, Bn and Sn. Sn lies in [2048, 4095], and because
   J12² ≤ J11·J22 for any sum of gradient products, An and Bn lie in [-4096, 4095].
3. R2 = An² + Bn² and r = floor(sqrt(R2)).
4. κ = min(1023, floor(1024·r/Sn)), the coherence (λ1 - λ2)/(λ1 + λ2) in 0.10 fixed point.
5. If r = 0, cosq = sinq = 0. Otherwise cosq = sign(An)·min(511, floor(512·|An|/r)) and
   sinq = sign(Bn)·min(511, floor(512·|Bn|/r)), which are cos 2θ and sin 2θ in 0.9 fixed point,
   θ being the direction of the principal eigenvector (across the edge).

Along-edge rate and diffusion tensor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coherence constant Cc (8 bits) is a gain of Cc/64. The along-edge rate rises from c1 toward
1 as the structure grows coherent::

  h   = min(1023, floor(κ·Cc / 64))
  c2  = c1 + floor((1023 - c1)·h / 1024)

With sum = c1 + c2 and diff = c1 - c2, the tensor D = c1·e1·e1ᵀ + c2·e2·e2ᵀ has the entries::

  d11 = floor((512·sum + diff·cosq) / 1024)
  d22 = floor((512·sum - diff·cosq) / 1024)
  d12 = floor(diff·sinq / 1024)

They are 0.10 fixed point, d12 in two's complement. Because c1 ≤ c2 and |cosq|, |sinq| ≤ 511,
d11 and d22 always lie in [0, 1023] and d12 in [-511, 510], so no clamp is needed. The tensor memory word is
{2'b00, d12, d22, d11}.

Divergence and update
~~~~~~~~~~~~~~~~~~~~~

The update centres on (y, c) with y = b-3. I(dy, dx) is the image and a, e, cc are d11, d12, d22
of the tensor at the named offset (dy = +1 is row b-2, dy = -1 is row b-4). The stencil is the
standard non-negative discretization of div(D·∇I) with its cross terms::

  P1 = (a(0,+1) + a(0,0))   · (I(0,+1) - I(0,0))
  P2 = (a(0,0)  + a(0,-1))  · (I(0,0)  - I(0,-1))
  P3 = (cc(+1,0) + cc(0,0)) · (I(+1,0) - I(0,0))
  P4 = (cc(0,0) + cc(-1,0)) · (I(0,0)  - I(-1,0))
  P5 = e(0,+1) · (I(+1,+1) - I(-1,+1))
  P6 = e(0,-1) · (I(+1,-1) - I(-1,-1))
  P7 = e(+1,0) · (I(+1,+1) - I(+1,-1))
  P8 = e(-1,0) · (I(-1,+1) - I(-1,-1))
  F  = 2·(P1 - P2 + P3 - P4) + (P5 - P6 + P7 - P8)

F/4096 is the divergence. The stencil carries no flux across the first or last beam: at y = 0 the
image row dy = -1 is replaced by row dy = 0 and the tensor row dy = -1 by zeros, and at y = H-1
the same is done for dy = +1. At the first and last sample of a beam the outer column of image and
tensors is replaced by the centre column.

The time step register holds T (8 bits, dt = T/256). The stage's final adder forms
I(0,0)·2^20 + F·T, and the new sample is that sum shifted right by 20 and clamped to
[0, 65535]. The shift truncates toward minus infinity, which biases the result by half a code per
iteration.

Statistics
~~~~~~~~~~

The rectangle is beams y0 to y1 and samples x0 to x1, inclusive. Over each output sample inside
it a stage adds the sample to a 33-bit sum and its square to a 49-bit sum. Both clear at the
frame's first output sample. At the output sample (min(y1, H-1), min(x1, W-1)), which always
exists, the sums including that sample are complete and are moved to the register ring. An empty
rectangle gives zero sums.

Memories
--------

Each stage has six ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind ``osrad_sram``, twelve in all.
Port 0 only writes and port 1 only reads, and both clock pins take the stage's gated clock. The
address of a word is its sample x, and each memory delays its stream by one beam (W steps). The
read address of a column is issued two steps before the write of the same column, so a word is
always read before it is overwritten, and no step reads and writes one address.

.. list-table::
   :header-rows: 1

   * - instance
     - contents
     - read by
   * - ``u_img0``
     - image beams b-1 (bits 15:0) and b-2 (bits 31:16)
     - image window
   * - ``u_img1``
     - image beams b-3 (bits 15:0) and b-4 (bits 31:16)
     - update
   * - ``u_grad_a``
     - gradient pairs of beam b-2
     - structure window
   * - ``u_grad_b``
     - gradient pairs of beam b-3
     - structure window
   * - ``u_tensor_a``
     - diffusion tensors of beam b-3
     - update
   * - ``u_tensor_b``
     - diffusion tensors of beam b-4
     - update

``u_img0`` is written with the new sample in its low half and its own read-out of beam b-1 in
its high half, and ``u_img1`` likewise with beam b-2 and its own read-out of beam b-3, at the
update's column. Beam b-2 reaches the update and the speckle statistic through a register delay
that matches the pipeline between the windows.

The SRAM presents read data after the falling edge of its clock, and the model drives ``dout1``
unknown 1 ns after every rising edge. The capture register at ``dout1`` samples it at the next
rising edge with no logic in front, which leaves half a period for the read. Because both SRAM
clock pins come from the stage's clock gate and the read port stays enabled, a stalled stage gives
its SRAMs no edge, and ``dout1`` keeps the word that the capture register still owes. The capture
clock must not lag ``clk1`` by more than the SRAM's output hold time. The static timing view has
no rising-edge hold arc for ``dout1``, so the flow checks the clock skew between each SRAM and its
capture group.

Frame sequence, flush and drain
-------------------------------

A stage is idle, running, flushing or draining. An idle stage 0 drops every input sample until
one with TUSER, which starts a frame at (0, 0). While running, the stage counts beams and samples
from the geometry. Input TLAST is not used, and a TUSER inside a frame is taken as an ordinary
sample. After the last sample of the frame the stage inserts three flush beams (H, H+1 and H+2)
of W steps, then drains for 35 steps, taking no input meanwhile. Rows of the flush beams come from
the beam-edge rules, and the drain carries the last samples out also when no frame follows. The
stage is then idle again.

The first three beams of a frame read the memories, but the edge rules use only rows of the
current frame.

Flow control
------------

All pipeline registers of a stage advance together on one enable. The enable is high when the
stage has a sample (or a flush or drain step) and its downstream buffer has room for every sample
in flight, and it is computed from registered buffer levels only. It drives the stage's clock
gates, one per register group, through copies that each drive about 40 gates or fewer. The SRAM
write strobes follow it.

The input side registers the west inputs at the edge and keeps a two-entry skid buffer behind a
registered ``s_axis_tready``. Between the stages an eight-entry FIFO absorbs the steps in flight
when stage 1 stalls. It is smaller than the smallest frame (64 samples), so stage 0 cannot start a
second frame while stage 1 still waits for the first sample of the previous one.

At the east edge the output buffer's level is registered for the stage 1 enable. The input
``m_axis_tready`` is not registered: it drives only the output register's load and the buffer's
pop, because a ready seen one cycle late would either lose or repeat a sample at each stall. The
east port budget leaves 5 ns for that logic.

Trip time
~~~~~~~~~

With the output always ready, a 256 x 512 frame takes 259 beams of 512 steps and a drain of 35
steps in each stage. Stage 1 flushes while stage 0 fills with the next frame, so the stages stay
in step and a trip takes 132,643 cycles plus the idle cycles at each frame start. Eight
iterations (four trips) take 5.3 ms at 100 MHz.

Configuration
-------------

Firmware writes the configuration registers over the ring and then sets the commit bit. The
commit copies the set (geometry, rectangle, coherence constant, and each stage's time step and
speckle scale) into a transfer register, and a four-phase handshake moves it to the pixel
domain's delivered register. Stage 0 applies the newest delivered set when it is idle, that is
after its drain, or at once when it is empty after a reset. Stage 1 takes stage 0's applied set
when it starts a frame. One frame therefore never sees two configurations, whatever the time of
a commit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``clk``
     - 100 MHz
     - stream, stages, FIFO, pixel side of the crossings
   * - ``ring_clk``
     - 25 MHz, asynchronous to ``clk``
     - ring node and registers, ring side of the crossings

The two domains meet only in ``osrad_config_cdc`` and ``osrad_stats_cdc`` (four-phase handshakes
whose request and acknowledge pass through two-flop synchronizers, with data held stable while
loaded) and in the status bits, which pass through two-flop synchronizers.

Each domain has its own reset synchronizer (``osrad_reset_sync``): the reset asserts
asynchronously and is released two cycles of the domain's clock after the pin rises.
``test_mode`` holds both synchronizer outputs inactive. Each reset must be held low for at least
4 cycles of its own clock.

A pixel reset alone clears the stages, buffers and the pixel side of the crossings, and holds
``s_axis_tready`` and ``m_axis_tvalid`` low. The input stays not ready until a set has been
delivered after the reset. A ring reset alone returns the registers to their defaults and holds
``ring_out_valid`` and ``ring_in_ready`` low, and the stages finish their frames on the
configuration they have. Only the request and acknowledge registers of a handshake are reset, so
either handshake returns to idle when either side is reset, and its data is never changed by a
reset while the other side may load it.

Test
----

All registers are scan registers in 16 chains. A chain holds flops of one clock only, so no
lockup latch is needed, and the ring domain has a chain of its own. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells with ``scan_en`` on their test enable. In the ``shift`` mode
both clocks run at 20 MHz, ``scan_en`` and ``test_mode`` are 1, and every chain is flushed in a
gate-level simulation. In ``func`` both are 0.

Floorplan
---------

The block is laid out flat, as one sign-off level, so its sign-off timing is the flat timing.
The outline, the macro rows and the channels are derived in the floorplan script and its run
records. The SRAMs stand in two rows of six along the north and south core edges, each turned a
quarter turn so that its long edges (write data on one, read data on the other) face the vertical
channels. Stage 0 owns the west three columns and stage 1 the east three.

.. list-table::
   :header-rows: 1

   * - column within a stage
     - north row
     - south row
     - band
   * - west
     - ``u_img0``
     - ``u_grad_a``
     - image window, gradients
   * - middle
     - ``u_grad_b``
     - ``u_img1``
     - structure, speckle, eigen-decomposition
   * - east
     - ``u_tensor_a``
     - ``u_tensor_b``
     - diffusion tensor, update, statistics

Signals use met1 to met4, and the power grid met4 and met5.
