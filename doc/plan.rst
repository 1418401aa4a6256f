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

Two revisions share this specification. Revision A is the frozen design and is described
throughout. Revision B carries two engineering changes on revision A's routed database, a
rounding final adder and a selectable beam-edge rule, and differs from revision A only as the
section Revision B states.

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

Pipeline
~~~~~~~~

A step is one cycle in which the stage enable is high. Position P = (b, s) stands in the front
register at step 0. The table gives, for each unit, the step at which its inputs stand in the
registers that feed it and the step at which its results stand in its own output registers. A
unit of latency L gives at step t + L the results of the inputs it had at step t. Every unit
pads to its constant in ``osrad_pkg``. A 3x3 window centres one column behind its newest
column, so the units after the image window work on position P-1 and those after the structure
window on P-2.

.. list-table::
   :header-rows: 1

   * - unit
     - position
     - inputs at step
     - latency
     - results at step
   * - front register, ``u_img0`` read address
     - P
     - 0
     - 2
     - 2 (capture of beams b-1 and b-2)
   * - ``osrad_window`` (newest column and P's tags)
     - P
     - 2
     - 1
     - 3
   * - ``osrad_gradient``, gradient memories' read address
     - P-1
     - 3
     - 2
     - 5
   * - ``osrad_structure`` (fresh pair and both gradient captures)
     - P-1
     - 5
     - 4
     - 9
   * - ``osrad_eigen`` and ``osrad_speckle``
     - P-2
     - 9
     - 14
     - 23
   * - ``osrad_diffusion``
     - P-2
     - 23
     - 3
     - 26
   * - tensor memories' and ``u_img1`` read address
     - P-2
     - 24
     - 2
     - 26
   * - ``osrad_update`` (newest column)
     - P-2
     - 26
     - 5
     - 31 (new sample of P-3·W-3)
   * - output register
     - P-3·W-3
     - 31
     - 1
     - 32
   * - ``osrad_stats``
     - P-3·W-3
     - 31
     - 2
     - 33 (sums complete)

Each memory receives the write address of a column two steps after its read address for the
same column, at steps 2, 5 and 26, so a word is read before it is overwritten and no step reads
and writes one address. The centre sample of the speckle statistic and the image row b-2 of the
update come from the ``u_img0`` capture through register delays. The row and column tags that
drive the edge rules travel with the data in delay lines of the stage control.

An output sample (y, x) is the update of entry position (y+3, x+3), so it reaches the output
register 3·W + 3 + 32 = 3·W + 35 steps after input sample (y, x) stood in the front register.
The 35 steps are spent as follows.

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

The requirements allow three beams plus 48 cycles per stage. Between the block's ports a stage
spends 39 of the 48 cycles (see Throughput and latency).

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
column is replaced by the centre column. The sample edges therefore replicate. Revision B can
replicate the beam edges too (see Revision B).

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
b-1, and at r = H-1 row b-1 is replaced by row b-3, which mirrors the neighbouring beam as the
image window does (revision B can replicate instead, see Revision B). Column rules are those of
the image window.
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
5. If r = 0, cosq = sinq = 0. Otherwise cosq = sign(An)·min(511, floor(512·abs(An)/r)) and
   sinq = sign(Bn)·min(511, floor(512·abs(Bn)/r)), which are cos 2θ and sin 2θ in 0.9 fixed point,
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

They are 0.10 fixed point, d12 in two's complement. Because c1 ≤ c2 and abs(cosq), abs(sinq) ≤ 511,
d11 and d22 always lie in [0, 1023] and d12 in [-511, 510], so no clamp is needed. The tensor
memory word is {2'b00, d12, d22, d11}.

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
iteration. Revision B rounds to nearest instead (see Revision B).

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
address of a word is its sample x, and each memory delays its stream by one beam (W steps).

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
update's column.

The SRAM presents read data after the falling edge of its clock, and the model drives ``dout1``
unknown 1 ns after every rising edge. The capture register at ``dout1`` samples it at the next
rising edge with no logic in front, which leaves half a period for the read. Because both SRAM
clock pins come from the stage's clock gate and the read port stays enabled, a stalled stage gives
its SRAMs no edge, and ``dout1`` keeps the word that the capture register still owes. The static
timing view has no rising-edge hold arc for ``dout1``, so the skew between each SRAM's ``clk1``
and its capture registers is checked separately (see SRAM capture skew).

Frame sequence
--------------

A stage is idle, starting, running, flushing or draining. An idle stage 0 drops every input sample
until one with TUSER, which starts a frame at (0, 0). While running, the stage counts beams and
samples from the geometry of its applied set. Input TLAST is not used, and a TUSER inside a frame
is taken as an ordinary sample. After the last sample of the frame the stage inserts three flush
beams (H, H+1 and H+2) of W steps, taking no input, and then drains for 36 steps. Rows of the
flush beams come from the beam-edge rules, and the drain carries the last samples out also when no
frame follows. The stage is then idle again.

The drain is one step longer than the column latency of 35. ``osrad_stats`` completes its sums two
steps after an output sample reaches it, which is one step after that sample reaches the output
register. With a drain of 35 steps a stage would go idle one step before the sums of a rectangle
that ends at the frame's last sample are complete, and with idle input they would never be sent.

Starting a frame costs two cycles without a step: the idle cycle that sees TUSER and a start
cycle in which the per-frame constants (last beam and sample, rectangle end, Qv² and Kv) settle
from the applied set. Applying a newly delivered set costs one more idle cycle before these. The
first three beams of a frame read the memories, but the edge rules use only rows of the current
frame.

Flow control
------------

All pipeline registers of a stage advance together on one enable. The enable of a cycle is high
when the stage has work (an input sample while running, or any flush or drain step) and its room
register is set. The room register is loaded one cycle ahead. It is set when the downstream
buffer's registered level, plus the push already in flight, plus the push that the current step
will make, is below the buffer's depth. The enable therefore depends on registers only, and no
ready signal reaches a stage combinationally. It is built in three copies (one for the stage
control and its tags, one for the eight clock gates of the west half of the datapath and one for
the nine of the east half), so no copy drives more than nine gates, against the 40 planned.

.. list-table::
   :header-rows: 1

   * - buffer
     - depth
     - reason
   * - ``osrad_axis_in`` skid buffer
     - 2
     - ``s_axis_tready`` is a register, so the buffer keeps room for the sample in the west port
       registers and one more.
   * - ``osrad_fifo`` between the stages
     - 8
     - Absorbs stage 1's stalls and frame-start cycles. It is smaller than the smallest frame
       (64 samples), so stage 0 cannot apply its next set before stage 1 has started the frame.
   * - ``osrad_axis_out`` output buffer
     - 4
     - Keeps stage 1 stepping every cycle while ``m_axis_tready`` is high, with one sample in the
       east port register, one pushed, one pending and the step being decided. With 2 entries the
       stage would step once in three cycles.

``m_axis_tready`` is not registered. It drives only the output register's load and the output
buffer's pop, because a ready seen one cycle late would either lose or repeat a sample at each
stall. The east input budget of 5 ns leaves the other 5 ns of the cycle for that logic.

Each register group of a stage has its own ``sky130_fd_sc_hd__sdlclkp`` clock gate behind
``osrad_clock_gate``, 18 per stage, with ``scan_en`` on the test enable. The SRAM write enables
come from the pipeline tags, so a stall of any length holds the capture registers and the
memories. The gate enables are forced high while the pixel reset is asserted, so every register
behind a gate receives clock edges during reset. The tags then take their reset at a clock edge as
well as asynchronously. A simulation that starts with the synchronized reset already low sees no
falling edge on it and would otherwise keep the power-up values of the tags. The memories are not
written in reset because their write enables are reset tags.

Throughput and latency
----------------------

With the output always ready and the next frame waiting at the input, stage 0 starts a frame
every H·W + 3·W + 36 + 2 cycles (the samples, the flush, the drain and the two start cycles), and
one cycle more when a new set is applied between the frames. Stage 1 flushes while stage 0 fills
with the next frame, so the cascade keeps this period. Stage 0's control tells the input how many
samples the frame still needs beyond those it has popped, and the input counts those in its skid
buffer and port registers and the one that the next edge may transfer. It holds
``s_axis_tready`` low from the transfer of a frame's last sample until the drain's last cycle, or
until the first idle cycle when a set is pending, so the next frame's first sample arrives as
stage 0 can start and waits only over its start cycles.

A stage between the block's ports adds 3·W + 39 cycles. A sample moves from the west port
registers into the front register in one cycle, reaches the output register 3·W + 35 steps later,
and takes three more cycles through the output buffer and the east port register to its
transfer. In the cascade, stage 0 hands a sample to the FIFO 3·W + 37 cycles after its input
transfer, the FIFO holds two samples in steady flow (those that arrive during stage 1's start
cycles), and stage 1 adds 3·W + 39, so output sample (y, x) leaves 6·W + 78 cycles after input
sample (y, x) was transferred. The first two samples of a frame wait two cycles longer in the skid
buffer, over stage 0's start cycles, and one more when frames follow back to back and a set is
delivered in the last cycle of stage 0's drain or in the cycle in which stage 0 applies a pending
set after it (interface specification, Output stream).

.. list-table::
   :header-rows: 1

   * - figure (256 x 512, two stages)
     - specified
     - limit
     - measured (bench run ``workload``)
   * - frame period (trip)
     - 132,646 cycles
     - 133,000 cycles
     - 132,646 cycles
   * - latency beyond six beams
     - 78 cycles, 80 for the first two samples of a frame
     - 96 cycles (three beams and 48 cycles per stage)
     - 80 cycles (largest over every sample of both frames)

Eight iterations (four trips) take 5.31 ms at 100 MHz with two stages, and 10.61 ms with one.

Configuration
-------------

Firmware writes the configuration registers over the ring and then sets the commit bit. The
commit copies the set (geometry, rectangle, coherence constant, and each stage's time step and
speckle scale) into a transfer register, and a four-phase handshake moves it to the pixel
domain's delivered register. Stage 0 applies the newest delivered set when it is idle, that is
in its first idle cycle after its drain, or in the cycle after the delivery when it is already
idle (as after a reset). Stage 1 takes stage 0's applied set
when it starts a frame, which is safe because the FIFO between them is shallower than a frame.
An assertion in stage 1's control checks that an idle stage 1 finds TUSER at the head of its
FIFO. One frame therefore never sees two configurations, whatever the time of a commit. The
stage control derives Qv² and Kv from the applied set in the start cycle, and the update keeps its
own copy of the time step beside its multiplier, because the path from the applied set across the
stage missed timing by 0.17 ns in run P3.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``clk``
     - 100 MHz
     - stream, stages, buffers, pixel side of the crossings
   * - ``ring_clk``
     - 25 MHz, asynchronous to ``clk``
     - ring node and registers, ring side of the crossings

The two domains meet only in ``osrad_config_cdc`` and ``osrad_stats_cdc`` and in the status bits.
Each crossing is a four-phase handshake whose request and acknowledge pass through two-flop
synchronizers (``osrad_sync``), with its data held stable from the request until the acknowledge
returns. The status bits (SET_PENDING, STATS_DROPPED) come from pixel-domain flops and pass
through two-flop synchronizers. Only the request and acknowledge registers of a handshake are
reset. The transfer register and the statistics hold registers have no reset, so a reset of the
sending side cannot change them while the other side loads them. The constraints bound every
path into a synchronizer and every path from handshake data to one pixel period (10 ns) and
exclude them from hold checks, because the data is loaded two or more destination cycles after
its request passes a synchronizer.

Each domain has its own reset synchronizer (``osrad_reset_sync``). The reset asserts
asynchronously with the pin and is released at the second edge of the domain's clock after the
pin rises (the third if the first flop goes metastable). ``test_mode`` holds both synchronizer
outputs inactive. Pipeline tags, counters, buffer pointers and the handshakes' request and
acknowledge registers are reset. Datapath registers are not, because the tags decide which of
their values are used.

Each reset must be held low for at least 4 cycles of its own clock (40 ns for ``rst_n``, 160 ns
for ``ring_rst_n``), and both clocks must run, because each handshake returns to idle through the
other domain's clock. The table lists what a reset must clear and how long that takes. Every need
is met either within the synchronizer's release or by the pipeline, so the minimum leaves margin
for the reset distribution. The testbench applies every reset at exactly the minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - what must be cleared
     - time needed
     - how it is met
   * - either
     - every register with reset
     - none, the clear is asynchronous
     - any pulse
   * - ``rst_n``
     - every gated register group takes a clock edge in reset
     - 2 ``clk`` cycles (the gate's latch opens in the low phase, then passes the rising edge)
     - the internal reset lasts the pulse plus 2 cycles
   * - ``rst_n``
     - no sample remains in a stage or buffer
     - none, the valid tags and levels clear asynchronously
     - any pulse
   * - ``ring_rst_n``
     - the pixel side drops a commit acknowledge before the ring side samples it again, so
       COMMIT_BUSY reads 0 after the reset
     - 50 ns (two synchronizer flops, the acknowledge register and one cycle of phase and
       metastability)
     - the ring side samples it no earlier than 80 ns after the pin rises, 240 ns after the
       assertion at the minimum length
   * - ``rst_n``
     - the ring side drops a statistics acknowledge before the pixel side can start a new set
     - 4 ``ring_clk`` cycles (160 ns)
     - no set can complete that soon: the input stays not ready until a set is delivered, and the
       first sums of a frame complete at least 3·W + 36 steps (84 with W = 16) after its first
       sample

A pixel reset alone clears the stages, buffers and the pixel side of the crossings, and holds
``s_axis_tready`` and ``m_axis_tvalid`` low. The input stays not ready until a set has been
delivered after the reset. A ring reset alone returns the registers to their defaults and holds
``ring_out_valid`` and ``ring_in_ready`` low, and the stages finish their frames on the
configuration they have. The outcome of each reset in each phase of each handshake is given in
the interface specification.

Test
----

All registers are scan registers in 16 chains. A chain holds flops of one clock only, so no
lockup latch is needed. Chains 0 to 14 hold the 10,893 flops of ``clk`` (717 to 736 each) and
chain 15 the 704 flops of ``ring_clk`` (counts from run P3). Each synchronizer's first flop is
followed in its chain by its second. No chain ends on an SRAM capture register, because the
last register of a chain is a port register of ``scan_out`` and a capture register takes its
SRAM's gated clock, the latest in the tree (run R5 read a port skew of 0.547 ns with such chain
ends, run Y5 0.215 ns without). Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells with
``scan_en`` on their test enable. In the ``shift`` mode both clocks run at 20 MHz, ``scan_en``
and ``test_mode`` are 1, and both reset pins stay high, because the reset synchronizers' own flops
are cleared by the pins and sit in the chains. Every chain is flushed in a gate-level simulation.
In ``func`` both ``scan_en`` and ``test_mode`` are 0. The RTL reads no ``scan_in`` and ties
``scan_out`` low, and the chains are stitched in layout.

Revision B
----------

Revision B is revision A with two engineering changes: the final adder of each stage rounds to
nearest, and one configuration bit selects whether the image and structure windows mirror or
replicate the first and last beam. Both changes are made as patches to a copy of revision A's
RTL. Ports, pipeline, latency, memories, flow control, clocks, resets and the register map are
those of revision A, apart from the one register bit below.

Rounding
~~~~~~~~

The final adder forms the same sum as in revision A, S = I(0,0)·2^20 + F·T, and adds 2^19
before the shift. The new sample is::

  value = clamp(floor((S + 2^19) / 2^20), 0, 65535)

A result exactly halfway between two codes (S mod 2^20 = 2^19) goes to the upper code. This is
rounding half up, toward plus infinity, for a positive and a negative F·T alike: I(0,0) + 0.5
becomes I(0,0) + 1 and I(0,0) - 0.5 becomes I(0,0). The clamp acts on the rounded value. The
sample saturates at 0 when S < -2^19 and at 65535 when S ≥ 65535·2^20 + 2^19. S = -2^19 rounds to
0 without saturation, and S = 65535·2^20 + 2^19 rounds to 65536 and saturates at 65535. With
F·T = 0 (a flat neighbourhood or T = 0) the sample is unchanged, as in revision A. The
statistics are formed from the rounded samples.

The cases below need only one non-zero tensor entry. With e(0,+1) = ±1, every other a, e and cc
of the stencil zero, and D = I(+1,+1) - I(-1,+1), the flux is F = P5 = e(0,+1)·D. All cases use
T = 128, so F = ±4096 gives F·T = ±2^19, an exact half code.

.. list-table::
   :header-rows: 1

   * - I(0,0)
     - e(0,+1)
     - D
     - F·T
     - revision A
     - revision B
     - rule shown
   * - 100
     - +1
     - 4096
     - 2^19
     - 100
     - 101
     - positive half code rounds up
   * - 100
     - +1
     - 4095
     - 2^19 - 128
     - 100
     - 100
     - below half rounds down
   * - 100
     - -1
     - 4096
     - -2^19
     - 99
     - 100
     - negative half code rounds up
   * - 100
     - -1
     - 4097
     - -2^19 - 128
     - 99
     - 99
     - beyond half rounds down
   * - 0
     - -1
     - 4096
     - -2^19
     - 0
     - 0
     - rounds to zero, no saturation
   * - 0
     - -1
     - 4097
     - -2^19 - 128
     - 0
     - 0
     - saturation at zero
   * - 65534
     - +1
     - 4096
     - 2^19
     - 65534
     - 65535
     - rounds to full scale, no saturation
   * - 65535
     - +1
     - 4096
     - 2^19
     - 65535
     - 65535
     - saturation at full scale (65536 before the clamp)
   * - 65535
     - +1
     - 4095
     - 2^19 - 128
     - 65535
     - 65535
     - full scale kept

Beam edges
~~~~~~~~~~

Revision B adds the bit EDGE_REPLICATE to the GEOMETRY register (bit 31). With EDGE_REPLICATE
at 0 both windows mirror the neighbouring beam, exactly as in revision A. At 1 the row rules of
both windows replace the row outside the frame by the centre row itself, so the first and last
beam are replicated. The column rules are the same for both values.

.. list-table::
   :header-rows: 1

   * - window
     - centre row
     - row replaced
     - by, EDGE_REPLICATE = 0
     - by, EDGE_REPLICATE = 1
   * - image
     - r = b-1 = 0
     - b-2
     - b
     - b-1
   * - image
     - r = b-1 = H-1
     - b
     - b-2
     - b-1
   * - structure
     - r = b-2 = 0
     - b-3
     - b-1
     - b-2
   * - structure
     - r = b-2 = H-1
     - b-1
     - b-3
     - b-2

In beams of the frame, the image window centred on the first beam thus holds beams 1, 0, 1 when
mirroring and 0, 0, 1 when replicating (oldest row first), and the window centred on the last
beam holds H-2, H-1, H-2 or H-2, H-1, H-1. The structure window takes the same beams of
gradient pairs. Mirroring makes gy zero on the first and last beam. Replication gives the
one-sided difference to the neighbouring beam there instead. Both rules use only rows of the
current frame, also in the first beams of a frame and in the flush beams.

The update keeps its rule that no flux crosses the first or last beam, for both values of the
bit. That rule is the boundary condition of the diffusion and not a window multiplexer: its image
row outside the frame is already the centre row and its tensor row outside the frame is zero.
The speckle statistic's centre sample and every rule at the first and last sample of a beam are
unchanged.

EDGE_REPLICATE is a field of the configuration set, like BEAMS and SAMPLES beside it. A commit
copies it into the transfer register, the handshake delivers it, stage 0 applies it at its next
frame start and passes it with the frame, and stage 1 uses the value that stage 0 applied to that
frame. A change therefore applies from a frame start, and one frame is never filtered with both
rules, in either stage. After ring reset the bit is 0. Revision A has no such bit and always
mirrors. The interface specification gives what the register does in each revision.

The reference model gives the outputs below for one stage on a 4 x 16 frame in which every sample
is 3000 except the 16 samples of one edge beam, which are 1000, with T = 255, Qv = 1106 and
Cc = 64, and its self-test checks them. Every sample of an output beam has the same value.

.. list-table::
   :header-rows: 1

   * - edge beam at 1000
     - revision and bit
     - output beams 0, 1, 2, 3
   * - first
     - A
     - 2456, 1543, 3000, 3000
   * - first
     - B, EDGE_REPLICATE = 0
     - 2456, 1544, 3000, 3000
   * - first
     - B, EDGE_REPLICATE = 1
     - 2313, 1687, 3000, 3000
   * - last
     - A
     - 3000, 3000, 1543, 2456
   * - last
     - B, EDGE_REPLICATE = 0
     - 3000, 3000, 1544, 2456
   * - last
     - B, EDGE_REPLICATE = 1
     - 3000, 3000, 1687, 2313

Revision B is verified on revision A's cases with EDGE_REPLICATE at 0 and the expected frames of
revision B, and in addition on:

* every case of the rounding table, at the update,
* frames with EDGE_REPLICATE at 1 whose first and last beams differ from their neighbours, at the
  minimum and the maximum frame height,
* a commit that changes only EDGE_REPLICATE between back-to-back frames, in both directions,
* such a commit inside the window between the two stages' frame starts, where stage 1 keeps the
  rule of the frame in flight,
* a ring reset after a commit with EDGE_REPLICATE at 1, after which the stages keep replicating
  until a set with the bit at 0 is applied.

Floorplan
---------

The block is laid out flat, as one sign-off level, so its sign-off timing is the flat timing and
the whole IR-drop limit of 3% per rail belongs to this level. The outline is fixed by the
requirements' 58% starting utilization for the netlist at RTL freeze (702,051 um² of standard
cells with scan flops, measured by the floorplan check), and the channels between the macros are
sized from the nets that must cross them inside that outline.

Outline
~~~~~~~

Each macro with its 10 um gap to the core edge and its halos (5 um at the sides, 10 um toward the
band) keeps out (416.54 + 10) x (683.1 + 20) = 299,900 um², so twelve keep out 3.60 mm². At 58%
the cells need 702,051 / 0.58 = 1.21 mm² beside them, so the core needs 4.81 mm². With aspect 1.5
and a core margin of 10 um the die is 2,710.9 x 1,807.2 um. Snapped to 5,849 sites of 0.46 um and
656 rows of 2.72 um, the core is 2,690.54 x 1,784.32 um and the die 2,710.78 x 1,806.08 um
(4.896 mm², aspect 1.501). The free core is 1,201,981 um², so the starting utilization is 58.4%.

The SRAMs stand in two rows of six along the north and south core edges. Each is turned a quarter
turn, so that its long edges carry the write data on one side and the read data on the other and
face the vertical channels between macros, and its write controls face the logic band. A turned
macro is 416.54 um wide and 683.1 um tall, so six take 2,499.24 um of each row and leave 191.30 um
for its seven channels. Each row keeps a gap of 10 um to its core edge for ``csb1`` and ``addr1``,
which face that edge. The band between the rows is 1,784.32 - 2 x (683.1 + 10) = 398.12 um tall.
Each row is moved by up to 0.68 um toward the band so that the macros' channel pins land on the
kit's 0.68 um met3 grid, which leaves a band of 397.42 um (704.33 um to 1,101.75 um). The met3 and
met4 tracks are declared at 0.615 um along their preferred direction, the pitch of a wire beside a
via on these layers, so only some of those pins lie on a declared track and the router reaches
the others off track (section Channel bound gives the reason for the pitch).

Channels
~~~~~~~~

Every pin on a macro's long edge is reached only through the channel beside it, and every net
from a channel to the band crosses the channel's mouth on the vertical layers (met2 and met4,
3.26 tracks per um before the grid's met4 straps). The number of such nets was counted for each
channel on the placement of run S3. A macro has 76 of them (32 ``din0``, 32 ``dout1``, 9
``addr1``, 2 ``addr0`` on the long edge and ``clk1``), so an inner channel carries about 79, and
the north channels beside the centre also carry the ring pins.

The three attempts at this outline (runs F1 to F3, record of the outline runs) showed where the
limit lies. In F1 the channels were shared in proportion to their nets, with the 105 ring pins and
their port registers in a 60 um north centre channel. The south row, at 2.3 to 2.5 nets per um,
routed clean. The north row, at 3.0 nets per um, overflowed by 754 tracks in the global route,
at the mouths of its channels and around the ring's fence. F2 turned the east end macros so that
their write data faces the die edge, so that both end channels need no cells and route over the
10 um die margin beside them, and only 3.2 um of core remains between the macro and the core
edge. That freed 23 um for the north row's inner channels (2.7 nets per um), and overflow fell to
289 tracks, almost all of them in the ring's fence. F3 split the ring pins between the two north
channels beside the centre, each with its own fence, and routed clean. The floorplan check holds
every channel to 2.80 nets per um. That is what routed clean in layouts L7 to L11, where the
widths snapped to the placement sites reach 2.76 in two north channels, and it is not a proven
limit.

Each row's free width, with the die margins beside its end channels, is shared in proportion to
the nets of its channels, which gives one density for the row.

.. list-table::
   :header-rows: 1

   * - channel (west to east)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - north nets
     - 36
     - 79
     - 134 (with 54 ring pins)
     - 78
     - 133 (with 51 ring pins)
     - 76
     - 36
   * - north width (um), 2.70 nets per um
     - 3.2 (+10.1 margin)
     - 29.2
     - 49.6
     - 28.8
     - 49.2
     - 28.1
     - 3.2 (+10.1 margin)
   * - south nets
     - 38
     - 79
     - 90
     - 79
     - 88
     - 80
     - 36
   * - south width (um), 2.32 nets per um
     - 6.3 (+10.1 margin)
     - 34.1
     - 38.9
     - 34.1
     - 38.0
     - 34.5
     - 5.4 (+10.1 margin)

The north row is the tighter one because it carries the ring. Its margin on the measured limit is
2%, the south row's 16%.

Macros and band
~~~~~~~~~~~~~~~

Stage 0 owns the west three macro columns and stage 1 the east three. The north row is placed in
MXR90 and the south row in R270, so that ``clk0``, ``csb0`` and ``addr0`` face the band, ``din0``
faces west, ``dout1`` faces east and ``csb1`` and ``addr1`` face the core edge. The east end
macros are placed in R90 (north) and MYR90 (south) instead, mirrored about the vertical axis, so
that their ``din0`` faces the die edge and their ``dout1`` the channel, where the capture
registers can stand. Channel 5 then carries the read data of both its macros. The band holds each
stage's datapath in data-flow order from west to east.

.. list-table::
   :header-rows: 1

   * - column within a stage
     - north row
     - south row
     - band below or above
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

Every channel carries a partial blockage of 30% density and a soft blockage over the 40 um of
its mouth, so that the placer leaves the channels to the macro wires. The two north ring channels
have no partial blockage, because they hold the ring port registers. The capture registers of
each SRAM are placed at its ``dout1`` pins (about 13 um away). The ring register file and both
crossings sit in the band, because their configuration and statistics nets would overflow a
channel's cut. Only the ring port registers stand in the channels, the 52 of the requests in and
``ring_in_ready`` in a fence in the top 120 um of north channel 2 and the 51 of the requests out in
one in north channel 4.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - placement
   * - west
     - ``s_axis_*`` (20)
     - met3, centred on the band (27 um)
   * - east
     - ``m_axis_*`` (20)
     - met3, centred on the band (27 um)
   * - north
     - ``ring_in_*``, ``ring_clk``, ``ring_rst_n`` (54)
     - north channel 2, met2 and met4 in turn at about 0.92 um pitch (25 um of 49.6 um)
   * - north
     - ``ring_out_*`` (51)
     - north channel 4, met2 and met4 in turn (24 um of 49.2 um)
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (36)
     - south centre channel, met2 and met4 in turn (17 um of 34.1 um)

The pin script asks for 1.36 um steps on met3 and 0.92 um steps on met2 and met4, and pin
placement puts each pin on the nearest declared track. Since the met3 and met4 tracks are at
0.615 um, the stream pins stand 1.23 or 1.845 um apart, and the met4 pins of the north and south
edges up to 0.305 um off the 0.92 um steps, two of them 0.615 um apart. The order is unchanged.

Each ring port register stands in an exclusive fence 120 um deep at the top of its channel,
together with the buffers between it and its pin.

The ring clock and reset first stood in the north centre channel. In run L5 the reset's net,
repaired with a chain of buffers down that full channel, was routed through channel 2 and missed
the slew limit by 0.5 ns, so both pins moved to channel 2, which has room.

Power grid
~~~~~~~~~~

Signals use met1 to met4, and the power grid met4 and met5. The cells take met1 rails (0.48 um)
along their rows and met4 straps 1.6 um wide at a 27.14 um pitch across the core. Every met5 strap
runs east to west across the whole die. met5 is the top metal and the block's straps cover it, so
the chip can join the grid only at the west and east die edges. The supply pins ``VPWR`` and
``VGND`` are therefore the strap ends there and nothing else. Each pin shape is the last 1.6 um of
its strap (met5's minimum width), which is enough for the chip's continuation to land on and ends
well before the first via, so the static drop is judged with every strap fed at its two ends only.

A turned SRAM's only supply metal reachable from above is four met4 bars along its short edges
(ground, power, power, ground from south to north), which then run parallel to met5. Each bar gets a
met5 strap laid on it, centred 2.23 um (ground) and 5.63 um (power) from the macro edge, and a macro
grid adds the met4 to met5 vias down to the bars. The bar centres are only 3.4 um apart, so the two
straps at an edge keep a 1.8 um gap and grow away from each other: power inward over the macro,
where met5 is free, and ground outward. Over the band met5 is free as well.

.. list-table::
   :header-rows: 1

   * - met5 strap
     - width (um)
     - extent
   * - power on each bar
     - 30
     - from 0.8 um outside the bar centre inward over the macro
   * - ground on a bar at the core edge
     - 13.38
     - from the core edge to 0.8 um inside the bar centre
   * - ground on a bar at the band
     - 33.03
     - from 0.8 um inside the bar centre across the 10 um halo to 30 um beyond the macro edge
   * - band
     - 10
     - power and ground in turn every 20 um (40 um pitch for each net) between the band-side
       ground straps, power next to them

On the outline of run S3 (2,839 um wide, band 484 um) this gives each net about 200 um of met5
across the die height (220 um for ``VPWR``, 183 um for ``VGND``), against 33.6 um in the first grid
of 21 straps 1.6 um wide per net. The grid finds the macro rows, the band and the die by query, so
the widths carry over to another floorplan and only the number of band straps follows the band's
height. On the 4.90 mm² outline (2,711 um wide, band 398 um) each net has 200 um and 163 um.

The widths are sized for a worst drop of 1% of the supply per rail, a third of the 3% limit, because
the SRAM power is an assumption and the chip's own drop up to the pins adds to the block's. A strap
of width W and length L (2,839 um on the outline of run S3) that is fed at both ends and loaded
evenly with a current I drops I·ρ·L/(8·W) at its middle, with ρ = 0.0285 ohm per square for met5. On
the workload the block takes 276 mW (runs G1a and G1b), about 153 mA per rail. The twelve SRAMs take
77 mA of it (11.56 mW each, their Liberty power and the assumed 6 mW), and the cells the other
76 mA.

* The first grid measured 2.19% on ``VPWR`` and 2.28% on ``VGND`` with the ends fed alone (run G1a),
  worst at SRAMs near the middle of the rows. Their current left through 1.6 um bar straps and the
  channels' met4 straps into the band.
* Each row edge carries half of its six SRAMs' current, 19.3 mA per rail. For 0.5% (9 mV) a strap
  that carries it alone needs W ≥ 19.3 mA · 0.0285 ohm · 2,839 um / (8 · 9 mV) = 21.7 um, so the
  power straps are 30 um and the band-side ground straps 33 um wide. The ground straps at the core
  edge are held to 13.4 um by the 10 um gap between the row and the core edge. The SRAM's ground
  ring joins both of its ground bars, so part of their current leaves through the wider band-side
  strap.
* The band holds nine or ten 10 um straps per net, about 95 um, which gives 76 mA · 0.0285 ohm ·
  2,839 um / (8 · 95 um) = 8 mV (0.45%) for the cells.

The widened grid measured 0.42% on ``VPWR`` and 0.51% on ``VGND`` on the outline of run S3 (run
G1b), now worst at cells in the north row's channels, which are fed through the channels' met4
straps. On the 4.90 mm² outline the band holds about 75 um per net, which gives 9.8 mV (0.54%) by
the same rule over 2,711 um, and the grid measured 0.46% and 0.51% (run G1c). The via stacks from
met5 down to met4 and to the met1 rails are not the limit: with every cut resistance made a thousand
times smaller, the worst drop of the router's own grid analysis of the G1b layout changes by less
than 0.3 mV. The largest met5 current in the sign-off current files of run G1b is 17 mA, on a 33 um
band-side ground strap (0.5 mA per um), against 5.8 to 6.1 mA on 1.6 um straps (3.8 mA per um) in
run G1a. Sign-off does not judge current density.

Clock network
~~~~~~~~~~~~~

Each clock has one tree from its port, built by the tree builder after placement with a skew limit
of 0.15 ns. The integrated clock gates of the stages and of each SRAM pair stand where placement put
them, at their enable logic, and the tree taps each gate as one of its sinks. Each gate drives a
tree of its own down to its registers and, for an SRAM gate, to the two clock pins of its SRAM and
its 32 capture registers, so that every SRAM is clocked from the same gated branch as the registers
that capture its read data. The builder balances the gated branches against the free registers of
the same clock, picks its cells from the library's buffers and inverters, and groups sinks into
clusters of up to 64 pins.

The figures of this section marked W20 are those of release 1.3, whose run R12 rebuilt W20's three
layouts byte for byte. The tree of ``clk`` has 16 levels of cells (paths of 13 to 16) and 3.44 to 3.49 ns of insertion
delay at placement, that of ``ring_clk`` 8 levels and 1.95 ns. Three things set the depth. The
clock pin stands in the south row's centre channel, and the first four levels are long wires that
cross the band to the branch points (471, 686 and 402 um at levels 1 to 3, 1.10 ns at level 4 at the
slow corner). The stage clock gates stand at their enable logic near the middle of each stage, which
the tree reaches at about 1.8 ns. Below each gate its own tree of up to six levels spreads over the
unit's registers. Register pairs inside one unit therefore
part below the gate (level 12 of 16 for stage 1's structure unit), and pairs across units part
above the gates, near level 3. Two trees that part nearer the leaves were tried and judged at
global route and at the route stage's first extraction:

.. list-table::
   :header-rows: 1

   * - tree (run)
     - levels, insertion, skew, slew
     - global route: overflow, setup, hold
     - first extraction, under the bound: setup, hold
   * - the builder's own (W20)
     - 16, 3.44 to 3.49 ns, 46 ps, 161 ps
     - 0, +0.27 ns, +0.09 ns
     - -0.319 ns, -0.800 ns; one round to +0.017 ns, +0.019 ns
   * - clusters of 40 sinks under drive-16 buffers (X2)
     - 16, 3.67 to 3.80 ns, 125 ps, 228 ps
     - 2 gcell edges over, 0.00 ns, +0.09 ns
     - not routed (the route stage stops on overflow)
   * - copies of the clock gates near their registers (X3)
     - 17, 3.69 to 3.77 ns, 76 ps, 162 ps
     - 0, +0.13 ns, +0.06 ns
     - -1.387 ns, -0.662 ns; -0.852 ns, -0.037 ns after one round

Larger clusters left the leaves' slews and the skew worse and the depth unchanged, because the
depth lies in the wires from the port and the gates' trees, not in the leaves. The builder made 8
copies of gates, which added a level. Neither tree is kept. Earlier, a list of cells of drive 8 and
up gave 13 levels at placement but did not converge under the crosstalk bound (run W6), and clusters
of 24 sinks within 60 um gave 14 levels and 1,756 buffers (run W1).

A clock net that drives no register or macro, a trunk, carries the rule ``clock_trunk``, which keeps
the adjacent track on each side of the wire free on every layer that the net uses. The trunks are
routed on met2 to met4 and the tree builder times them on met2 and met3 wire; met1 takes only the
short pieces at cell pins. Wider met3 and met4 lower a long trunk's resistance (a 0.5 mm trunk at
0.42 um has 56 ohm, against 78 ohm at 0.30 um) and still take three tracks.

.. list-table::
   :header-rows: 1

   * - layer
     - track pitch
     - space between default wires on adjacent tracks
     - rule's width and spacing
     - tracks that a ruled wire takes
   * - met1
     - 0.34 um
     - 0.20 um
     - 0.14 um, 0.21 um
     - 3
   * - met2
     - 0.46 um
     - 0.32 um
     - 0.14 um, 0.33 um
     - 3
   * - met3
     - 0.615 um (0.68 in the technology LEF)
     - 0.315 um (0.38)
     - 0.42 um, 0.39 um
     - 3 (3)
   * - met4
     - 0.615 um (0.92)
     - 0.315 um (0.62)
     - 0.42 um, 0.63 um
     - 3 (3)

The floorplan declares the met3 and met4 tracks at 0.615 um (channel bound section). On those
tracks the rule of releases up to R11, twice the least spacing, already freed the adjacent track on
met3 and met4, but on met2 it asked for 0.28 um, less than the 0.32 um that default wires leave, and
56 signal wires ran on a trunk's adjacent met2 track (run R11). The spacings above also free the
adjacent track at the LEF's pitches. A flow script reads every ruled wire of the final DEF and
fails where another net's wire runs on its adjacent track, beyond tapered pin access and pieces
shorter than one pitch at a wire's end. It passes on every layer of the final layouts, and on R11's
it fails on met2 (137.7 um alongside).

Trunks into the north row keep the default rule. The north row's cut kept 3.6% of its tracks free
after the tree with every trunk ruled (run X4) and 5.3% with the north row's trunks of 500 um and
more ruled (run X5). With the rule on the feeds of the north row's SRAM clock drivers revision A
kept 6.5%, but revision B's routed layout kept 4.8% (run W19). The ring clock's first levels, which
come down from the ring pins through the north row, are among the nets left out. Each SRAM clock
pin's driver, a leaf cell of its gate's tree, stands at the pin, so that the long wire into the
channel is a trunk and the net at the macro is a stub: the 24 SRAM clock nets were 104 to 308 um
long and are 6 to 18 um, but for two of 92 and 98 um where the row next to the pin had no room (run
W20). The feeds of the south row's drivers carry the rule. Their capture skew stays within its
limits (SRAM capture skew section).

Freeing the adjacent track took the clock nets' coupling from 31.3% of their extracted wire
capacitance to 30.2% (runs R11 and W20, slow corner). Most of a trunk's coupling is to wires on the
second track and to the wires that cross it on the layers above and below, which the rule does not
touch, so a ruled trunk is still about 24% coupled. The table gives the share by layer, for all
clock nets and for the ruled trunks, before and after, from the clock coupling report, which puts
each extracted segment's coupling on the segment's own layer.

.. list-table::
   :header-rows: 1

   * - layer
     - all clock nets, R11
     - all clock nets, W20
     - trunks, R11 (double spacing)
     - trunks, W20
   * - met1
     - 32.4%
     - 32.7%
     - 28.8%
     - 27.3%
   * - met2
     - 30.5%
     - 29.7%
     - 25.5%
     - 24.4%
   * - met3
     - 30.3%
     - 29.1%
     - 24.2%
     - 24.7%
   * - met4
     - 33.1%
     - 30.5%
     - 13.8%
     - 21.5%
   * - all
     - 31.3%
     - 30.2%
     - 21.6%
     - 23.5%

The trunks of W20 include the south row's and the feeds of the band's SRAM clock drivers, which R11
left on the default rule, so the two trunk columns cover different nets. By tree level, coupling is the share of the
level's extracted wire capacitance, and the latest arrival is the level's drivers' as extracted at
the slow corner, both from the clock coupling and crosstalk bound reports.

.. list-table::
   :header-rows: 1

   * - clock, level
     - nets
     - coupling, R11 and W20
     - latest arrival (ns), R11 and W20
   * - clk 1
     - 1
     - 77.4%, 51.5%
     - 0.42, 0.40
   * - clk 2
     - 1
     - 46.5%, 34.0%
     - 0.69, 0.66
   * - clk 3
     - 1
     - 26.7%, 27.0%
     - 0.98, 0.95
   * - clk 4 to 7
     - 30
     - 18.1% to 27.6%, 16.1% to 27.8%
     - 2.28, 2.25
   * - clk 8 to 11
     - 150
     - 31.1% to 37.9%, 28.9% to 37.6%
     - 3.43, 3.41
   * - clk 12 to 16
     - 878
     - 29.0% to 34.2%, 27.8% to 32.1%
     - 3.82, 4.06
   * - ring_clk 0 to 1
     - 2
     - 60.2% and 81.5%, 60.2% and 83.3%
     - 0.51, 0.52
   * - ring_clk 2 to 8
     - 77
     - 23.4% to 57.0%, 24.1% to 50.1%
     - 2.14, 2.17

Hold repair follows the clock network. Under the crosstalk bound the route stage repairs hold on a
tree whose non-shared branches are about 30% coupled, and each register pair whose capture branch
runs late gets delay cells. The hold cells by the class of path that they serve, counted by a flow
script that traces each cell back to its startpoints and on to its endpoints:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2 (R10)
     - R11
     - W20
   * - register to register
     - 510
     - 1,676
     - 1,108
   * - register to SRAM
     - 9
     - 375
     - 249
   * - ports
     - 4
     - 135
     - 121
   * - scan shift
     - 440
     - 1,408
     - 956
   * - other
     - 1
     - 3
     - 3
   * - all
     - 964
     - 3,597
     - 2,437

The new clock network removes 1,160 of R11's hold cells (4,086 um² of 19,730). The rest against
release 1.2 come from the bound itself, which release 1.2 did not judge with the clocks apart. The
register to SRAM class lost 126 cells with the SRAM clock drivers at their pins, and register pairs
lost 568.

Channel bound
~~~~~~~~~~~~~

Before detailed routing each macro channel is judged by the partition bound of "Comparison of
formulations and a heuristic for packing Steiner trees in a graph" (section 3.1, the partition
heuristic). The channel's gcells form one part and the rest of the die the other. Every net with
terminals in both parts uses at least one cut edge, so g such nets against the cut capacity c
(free tracks on met1 to met4 after the router's blockages) leave an overflow of at least
ceil((g - c) / e) on some of the e cut edges. Each whole macro row, with its channels and its strip
to the core edge, is judged the same way, and its only cut is the line between the row and the
band. On the layout of run F3 the north row holds 590 nets against 602 tracks and the south row
465 against 614. The bound is a necessary condition only. In run P1 it passed in a channel (193
nets against 224) where the global route overflowed, so the global route's overflow and the
channels' nets per um are checked as well. The bound is taken on the placed netlist and again
after the clock tree, and every cut must keep at least 5% of its tracks free for the wires that
repair and the engineering changes add.

With the kit's tracks (0.68 um on met3, 0.92 um on met4) the north row held 608 nets against 602
tracks, 627 after the clock tree. The global router did not converge on those tracks (1,870
tracks over at best) and routed met3 and met4 at 0.615 um as a last resort, which still left 61
gcell edges over capacity for detailed routing to resolve (run X4). The met3 and met4 tracks are
therefore declared at 0.615 um. The cut then holds 598 placed nets against 693 tracks, and the
first trial (run X5) left 48 gcell edges over capacity at the bottom edge of the ring port fences.
The cause was the fence itself. The port buffers, and any hold buffers between a ring pin and its
port register, belonged to no group, so the exclusive fence kept them below its lower edge, and
each ring bit crossed that edge three times on its way from the pin at the top of the channel to
the buffer, back up to the register and down to the band. These buffers now join their register's
fence before every legalization. On revision A (run Y2) the global route ends with no gcell edge
over capacity and without the last-resort path. After the clock tree a net of a non-default rule
counts the tracks that its rule takes, three for the clock rule. The cuts keep these shares of their
tracks free on revision A and on the changes' routed layouts (run W20).

.. list-table::
   :header-rows: 1

   * - cut
     - placed
     - after the clock tree, rules counted
     - rounding change, routed
     - revision B, routed
   * - north row
     - 638 nets of 693 tracks, 7.9% free
     - 644 of 693, 7.1% free
     - 646 of 693, 6.8% free
     - 653 of 693, 5.8% free
   * - south row
     - 467 of 703, 33.6% free
     - 520 of 703, 26.0% free
     - 520 of 703, 26.0% free
     - 522 of 703, 25.7% free

The route stage and both change stages are also judged by the router's log. The whole global
route must end without overflow, and no incremental session may stop on congestion, end over
capacity or leave the declared tracks.

Extraction and detours
~~~~~~~~~~~~~~~~~~~~~~

Every routed layout is extracted by OpenROAD's extractor from the DEF, with the kit's calibre
rules and cut resistances, as sign-off extracts. On one database the layout tool's own extraction
read 0.21 ns less setup slack and 8% less slew on long nets than sign-off; with OpenROAD's, the
flow's setup and hold equal sign-off's (run X3). After each detailed route, a net whose wire is
over 500 um long and over four times the span of its pins (antenna diodes left out) has its wire
and diodes removed and is routed in a pass of its own. The router's passes around an overflow left
such nets behind: on layout L11 a three-pin net within 70 um ran 2,681 um and broke the slew limit
(runs X1 and X2). The repair rounds after routing stop when slews and loads keep 5% of their limits.

SRAM capture skew
~~~~~~~~~~~~~~~~~

The SRAM model drives ``dout1`` unknown 1 ns after each rising ``clk1`` and gives the new word
3 ns after the falling edge, 2 ns before the next rising edge. A capture register whose clock
lags ``clk1`` may take the unknown value, and static timing does not see it, because the view has
no hold arc for ``dout1``. A flow script therefore compares, after clock tree synthesis and after
routing, the ``clk1`` arrival of every SRAM with the clock arrivals of its capture registers at
the slow, typical and fast corners. The latest capture clock may lag ``clk1`` by at most 0.5 ns,
half of the 1 ns, which keeps the rest for the register's hold time, the 50 ps hold uncertainty
and the derates. The earliest may lead ``clk1`` by at most 1.0 ns of the 2 ns, which keeps the
rest for the setup time and the 0.3 ns setup uncertainty. Each capture group shares its SRAM's
gated clock. On the final extraction the check also reads each corner under the crosstalk bound
(next section): the lag takes ``clk1`` early against each capture clock late, the lead the
converse, and each pair loses the late less the early arrival where its two clocks part, as the
timer's credit for the shared clock path does. The same limits hold. The check runs on revision A and on
both changes' layouts. On release 1.2's revision A it read a lag of 0.191 ns as extracted and 0.293 ns
under the bound (run R10), and with one capture clock net's coupling multiplied by 8 it failed
under the bound (0.846 ns) while the extraction as it is still passed (0.430 ns). The SRAM has a
typical-corner timing view only, so every figure that rests on its delays is an estimate, and the
constraints give its cells twice the derate of the standard cells.

SRAM input slew
~~~~~~~~~~~~~~~

The SRAM's view characterizes its inputs only for transitions of 1.25 to 40 ps, and its setup and
hold tables are flat over that range. Its default maximum transition of 0.5 ns applies to outputs
alone, and it limits the address and mask pins to 0.04 ns, which no cell meets at the slow corner.
Beyond the table the view cannot represent the setup and hold of a slow input, so every SRAM signal
input (``din0``, ``addr0``, ``wmask0``, ``csb0``, ``web0``, ``addr1`` and ``csb1``) is held to
0.5 ns at every corner. An SDC cannot give a pin its own limit, so the flow reads a run-time copy
of the view that carries 0.5 ns on each of these pins in place of the 0.04 ns, and repair works to
it. Sign-off holds the address and mask pins to the SDC's design-wide 1.5 ns under its macro pin
exception. A flow script measures every such pin on each final layout in both modes at the slow,
typical and fast corners, and fails above 0.5 ns. Release 1.0's layout had 451 pins over 0.5 ns at
the slow corner, the worst 1.201 ns on a ``din0`` pin, and 5 at the fast corner.

Crosstalk bound
~~~~~~~~~~~~~~~

Neither the flow nor sign-off analyses crosstalk. A flow script bounds its effect on delay on each
final layout. It times both modes at the slow and fast corners with the extracted coupling
capacitance grounded and scaled by 2 on late arrivals, as if every neighbour switched against the
net, and by 0 on early ones, in one scene, using the static timer's own scaling when it reads the
parasitics. A setup check then takes its launch clock and data late and its capture clock early,
and a hold check the converse, and the timer removes the pessimism of the clock path that launch
and capture share. A miss under the bound fails the script unless it is listed as open. The report
also gives the reading with one factor on every net of a check (2 for setup, 0 for hold), which
moves launch and capture clocks together and so shows no skew from crosstalk. It is not judged.
Release 1.2's layouts held that reading (+0.048, +0.010 and +0.003 ns of setup) and missed the
bound by 0.48 ns of setup and 0.45 ns of hold, on register pairs whose clocks part near the root
of a 16-level tree and on port paths (run R10). A port's budget counts from a reference register's
clock, which the timer does not see as shared with the capture register's, so a port path gets no
credit. Timing windows and couplings below the extractor's threshold are not checked, and glitch
noise has a check of its own.

The route stage's first repair, on the global routes, keeps 0.5 ns of setup for the coupling that
the bound adds once the wires are extracted, and the change stage's first repair, on placement
estimates, keeps 0.5 ns as well. With 0.1 and 0.3 ns the first extractions of the layouts of the
input change read -0.607 and -0.234 ns under the bound, and rounds after routing, each of whose
reroutes moved its neighbours' coupling by about 0.1 ns, did not close them (runs X6, W21 and E1).
The route stage's rounds after routing repair under the bound at both corners with 0.1 ns of setup
kept in hand (with 0.05 ns revision A missed the bound by 0.03 ns on one port path, run W7).
Revision A holds the bound with +0.102 ns of setup and +0.135 ns of hold, the rounding change with
+0.017 and +0.071 ns, and revision B with +0.001 and +0.013 ns (run R13). Its timing follows
sign-off's:
the func mode stays under its case analysis (only the shift mode frees ``scan_en`` and
``test_mode`` for repair), and the constraints are read again after each extraction, so that the
port budgets count from the register at the mean clock arrival of the extracted tree. Without
either, the stage read up to 0.36 ns more slack than the bound on the same files and stopped
repairing too early (run Y6). The change stage times the same way once its nets are routed: it
repairs under the bound, and judges slews and loads on the coupling as extracted, as sign-off does
(runs Z1 to Z5). Up to ten drivers of revision A on failing paths a round, and the drivers of the
change's nets over a slew limit, grow in place to the next size that their row has room for,
keeping their origin, so that no cell moves; spare cells serve only within 20 um of a new gate's
place. Repair adds no cell once 265 are added, inside the changes' allowance of 300: a round from
there on only grows cells in place and sizes the change's own cells. The rounds after routing read
hold under the bound and repair it with no margin: with 0.1 ns in hand a round on revision B put 83
hold buffers on revision A's endpoints at +0.014 ns, which they did not move, and took the change to
311 cells (run W17). The sweep of gates that a change leaves unread removes only cells that synthesis
named or that the change adds; a repair, hold or clock cell of revision A stays in place with its
input on its net, so that revision B's frozen exceptions name no generated cell. A spacing rule on the
changes' long nets was tried and left out (runs Z2, Z3). A new register takes the clock leaf of the
register that reaches it through the most cells, the likely launch of its longest path, so that
their clocks part at a leaf. The rounding change's new register took the leaf of its nearest
register before, parted from its launch register near the stage's clock gate, and missed the
bound by 0.13 ns at the allowance (runs C1 to C3).

A new gate taps the copy of an existing signal nearest to the pin that it serves, behind buffers of
either family and pairs of inverters, and is placed by that copy rather than by the signal's driver.
Revision B's multiplexers read capture registers that stand in the macro rows' channels; tapping
their own nets there had cost about 36 buffers for slews and 90 mm of wire, and the change reached
its allowance short of the bound (run R9). New gates whose connections lie mostly in the band
between the macro rows stand in it, and a spare cell serves only on its gate's side of that line,
so that the change adds few nets to the channel bound's cuts. Slew-driven growth runs only while a
slew limit is broken. Revision B then holds the bound with about 240 cells added, and its north
row keeps 5.3% of its tracks free (runs V1 to V5).


Glitch bound
~~~~~~~~~~~~

A flow script bounds the peak noise that its extracted couplings can put on every net while the
net's driver holds it at a rail, on each final layout at the slow, typical and fast corners. Every
neighbour is taken to switch at once and in the same direction. Each net's figure is the smaller of
two upper bounds: charge sharing, VDD times the coupling capacitance over the net's total
capacitance, and Devgan's metric ("Efficient coupled noise estimation for on-chip interconnects",
ICCAD 1997), the sum over the coupling capacitors of the holding resistance and the wire
resistance up to the capacitor, times its capacitance and VDD, over the aggressor's transition time.
The holding resistance of a cell is the steepest slope of its output transition against load
between the two largest loads of its Liberty tables, over ln 4 for the 20% to 80% thresholds. A tie
cell, which has no tables, holds its output through one poly resistor in the kit's cell netlist,
taken at the high resistor corner with a poly contact at each end (433 ohm for ``conb_1``). The
aggressor's transition time is its fastest slew at its driver from the timer, with no coupling on
any load.

A receiving input has not begun to switch below its library's lower slew threshold, 20% of the
corner's supply for the cells (0.32, 0.36 and 0.39 V at the slow, typical and fast corners) and 10%
for the SRAM (0.16 to 0.195 V). The check judges the clock nets of both clocks from the ports
through the gates to every register and SRAM clock pin, the nets to every asynchronous set and reset
pin back to their synchronizers and ports, and the SRAMs' ``csb0``, ``web0`` and ``csb1`` nets. It
reports the data nets, unjudged. It leaves out timing windows, noise that passes through gates, the
receivers' immunity to narrow glitches, couplings below the extractor's threshold, inductance and
supply noise, and the SRAMs' inside. A class that misses at a corner fails the check unless it is
listed as open.

No layout holds the bound. On release 1.2's layouts every judged class misses at every corner (66
clock nets over at the slow corner, worst 0.966 V against 0.160 V on a net to an SRAM clock pin;
17 reset nets, worst 0.803 V; one SRAM control, 0.226 V; run R10). Three kinds of attempt left it
missing: double spacing on the clock trunks (run W5, 57 clock nets over), on every clock net (run
W4, 59), and stronger clock cells with triple spacing on the trunks and drive 4 or more on every
driver of a reset or SRAM control net (run G3, 39 clock nets, worst 0.543 V; 23 reset nets; one
SRAM control). The nets that miss are the clock trunks and SRAM clock nets, long wires with few
pins, whose charge-sharing figure stays at 40% to 60% of the supply with double spacing, and long
buffered reset nets. The large-signal holding resistance of the library's strongest buffers (500 to
700 ohm) and aggressor slews of some 30 ps keep Devgan's figure above the threshold too. The clock
rule of those runs freed no track on met2. With a rule that frees the adjacent track on every layer
and the SRAM clock drivers at their pins, revision A has 53 clock nets over at the slow corner (run
W20, R11: 71), the worst the ring clock's root net in the north row at 1.143 V, which the rule leaves
out; 22 reset nets (worst 0.737 V) and 3 SRAM controls (0.285 V) are over. The rest of a trunk's
coupling is to the second track and to crossing wires. The misses stand as open items with their
figures in the pending list, and the bound stays as a screen: the nets that it puts over its
threshold are judged by circuit simulation (next section).

Glitch simulation
~~~~~~~~~~~~~~~~~

A second flow script simulates, at transistor level, every clock, reset and SRAM control net that the
glitch bound puts over its threshold, on each final layout at the slow, typical and fast corners. The
bound stays as it is, an upper limit that selects the nets. Each net runs in ngspice with the kit's
device models at the corner's process, supply and temperature, its extracted resistors and ground
capacitors, every coupling capacitor, and its driver and receiving cells as the kit's cell netlists.
The driver's inputs hold the net low against rising neighbours and high against falling ones, and
both are run. An input port is driven by the driving cell of the constraints. Each neighbour is an
ideal ramp at its side of the coupling capacitors, lasting its fastest slew from the bound's timer
data divided by 0.6, since the slew spans 20% to 80% of the swing. All ramps end together, where
each one's own peak falls. Before them, a net with register clock pins or clock gates goes to the
other rail and back, so that each register stores a value on a real clock edge (0 and 1 in turn) and
each clock gate takes its enable, and the registers' data then turns to the opposite value.

.. list-table::
   :header-rows: 1

   * - receiver
     - passes when
   * - register clock, set or reset pin
     - its output stays on its side of half the supply and ends within 10% of the stored value; on a
       reset net the register stores the value opposite to the one that the pin forces
   * - buffer, inverter, gate, clock gate with its enable on
     - the deviation of its output, loaded by the output net's extracted and pin capacitance, stays
       below the noise margin of every cell on that net
   * - SRAM ``clk0``, ``clk1``, ``csb0``, ``web0``, ``csb1``
     - the peak at the pin, a Liberty capacitance, stays below the bound's 10% of the supply
   * - antenna diode
     - not judged; it loads the net by its Liberty capacitance
   * - register data pin (``D``, ``SCD``, ``SCE``, ``DE``), as a receiver or a next stage
     - not judged; it loads the net by its Liberty capacitance, since the register samples it only
       at its clock edge, where noise is a delay that the crosstalk bound covers

The noise margin of a cell's input is the input voltage, from the held rail, at which the output of
the cell's first stage (a node that the pin's transistors drive and that both an n and a p channel
reach) reaches a gain of one on an ngspice DC sweep at the corner, with the other inputs at values
that let the pin through. For a buffer that is its input inverter, which reaches a gain of one before
the buffer as a whole does. Registers and clock gates are swept by a 100 ns ramp after an edge that
sets their state. A set or reset pin at its active level moves no first stage while it forces the
state, so its margin is the full supply. The SRAM's input stages are not cut out of its netlist, so
its pins keep the bound's limit. The kit's netlist gives the antenna diode's area in units that the
models' scale turns into a large leak, so the diode is its capacitance.

The bound must cover the simulation. A simulated peak at any node of the net above the bound's figure
fails the check, as do a deck that does not converge and a net that the script cannot build. It does
not model timing windows or alignments other than ramps that end together, the neighbours' wire
resistance and drivers, couplings below the extractor's threshold, supply, substrate and inductive
noise, noise that the driver passes on from its inputs, and the SRAMs' input circuits. A class that
misses at a corner fails the check unless it is listed as open.

Every net that the bound flags on the layouts of run R11 passes in simulation at every corner, and
the bound stays above the simulated peak on each of them (the simulated peak reaches at most 66% of
the bound's figure). No register output moves by more than 2 mV, and no buffer, inverter or clock gate
passes on more than 15 mV. The tightest receivers are SRAM clock pins held high, which keep the bound's 10%
limit because the macro is not simulated.

.. list-table::
   :header-rows: 1

   * - layout, corner
     - nets simulated (clock, reset, SRAM)
     - largest peak, clock nets
     - largest peak, reset nets
     - least margin, SRAM clock pin
   * - revision A, slow
     - 71, 21, 2
     - 0.420 V (bound 1.102 V)
     - 0.322 V
     - 0.055 V
   * - revision A, typical
     - 85, 28, 2
     - 0.605 V (bound 1.249 V)
     - 0.425 V
     - 0.017 V
   * - revision A, fast
     - 91, 28, 2
     - 0.692 V (bound 1.315 V)
     - 0.525 V
     - 0.003 V
   * - rounding change, slow
     - 72, 21, 2
     - 0.420 V
     - 0.322 V
     - 0.055 V
   * - rounding change, typical and fast
     - as revision A
     - as revision A
     - as revision A
     - as revision A
   * - revision B, slow
     - 71, 22, 2
     - 0.429 V (bound 1.108 V)
     - 0.321 V
     - 0.052 V
   * - revision B, typical
     - 87, 28, 2
     - 0.617 V (bound 1.255 V)
     - 0.425 V
     - 0.015 V
   * - revision B, fast
     - 93, 29, 2
     - 0.705 V (bound 1.321 V)
     - 0.524 V
     - 0.003 V

On release 1.3's layouts (run R12) the SRAM clock nets are stubs at their drivers and no longer
over the bound's threshold, and every flagged net passes again at every corner:

.. list-table::
   :header-rows: 1

   * - layout, corner
     - nets simulated (clock, reset, SRAM)
     - largest peak, clock nets
     - largest peak, reset nets
     - least margin, and where
   * - revision A, slow
     - 53, 22, 3
     - 0.459 V (bound 1.143 V)
     - 0.314 V
     - 0.067 V, an SRAM ``csb0`` pin
   * - revision A, typical
     - 72, 29, 4
     - 0.650 V
     - 0.432 V
     - 0.036 V, the same pin
   * - revision A, fast
     - 78, 30, 4
     - 0.747 V
     - 0.526 V
     - 0.039 V, the same pin
   * - rounding change, slow, typical and fast
     - 54, 22, 3; 73, 29, 4; 79, 30, 4
     - as revision A
     - as revision A
     - as revision A
   * - revision B, slow, typical and fast
     - 54, 23, 4; 71, 30, 5; 76, 30, 5
     - 0.460, 0.651 and 0.748 V
     - 0.314, 0.432 and 0.526 V
     - 0.066, 0.036 and 0.038 V, the same pin

The least margin at a cell is 0.152 V, at a clock buffer's input behind a net of stage 1's
``u_img0`` gate. A check of one layout runs for 332 to 351 s on twelve ngspice processes of one
thread each (run R12), and for about 15 to 17 minutes on five.
A copy of revision A's slow extraction with the coupling of ``clknet_leaf_1_g_stage1_u_stage1__0717_``
scaled by 20 puts that net at 1.480 V in the bound, and in simulation its 16 registers lose their
value when the net is held low (a 1.159 V peak), so the check fails.

Spare cells
~~~~~~~~~~~

For the two ECOs, 110 spare gates stand in five clusters of 22, beside each stage's image window,
beside each stage's final adder and beside the ring register file. Their inputs are tied low and
they are kept from optimization. The changes were estimated at about 130 cells (rounding) and
about 215 cells (beam-edge replication, 96 window bits a stage and the new register bit), under the
limit of 300 added or moved cells each. On the database of run S3 the layout stage of the changes
added 205 and 261 cells and moved none (run E0), repair buffers and antenna diodes included; on
revision A's final database (release runs R2 and R4) sign-off counts 232 cells added for the rounding and
254 for both changes, none moved. The
stage compares the start netlist with the resynthesized patched netlist, fixes each changed
endpoint with one gate at an input of its existing cone where a solver proves that enough, copies
the rest of the new cones, places the new cells by legalization with every other cell held, and
reroutes only the touched nets. Where a net then breaks a slew or load limit under a driver of
revision A, a new buffer splits it halfway along its path; where a path misses setup, its nets are
open to new buffers while their drivers stay; each round routes only the nets that it changed
(run E2).
