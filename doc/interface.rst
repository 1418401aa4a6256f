OSRAD interface
===============

This page specifies what is seen at the ports and registers of ``osrad``, fully enough to verify
the block from. The arithmetic and the pipeline are in the block specification.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - range
     - default
     - meaning
   * - ``STAGES``
     - 1 to 2
     - 2
     - pass stages in cascade
   * - ``RING_NODE``
     - 0 to 255
     - 16 (8'h10)
     - node number that the ring node answers to

Ports
-----

Every input is registered at its edge before any logic, and every output comes from a register,
with one exception: ``m_axis_tready`` drives the output register's load directly (see Output
stream).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - south
     -
     - pixel clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - async
     - pixel-domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 16
     - west
     - clk
     - envelope sample
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - clk
     - sample valid
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - clk
     - last sample of a beam (not used)
   * - ``s_axis_tuser``
     - in
     - 1
     - west
     - clk
     - first sample of a frame
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - clk
     - ready, from a register
   * - ``m_axis_tdata``
     - out
     - 16
     - east
     - clk
     - filtered sample
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - clk
     - sample valid
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - clk
     - last sample of a beam
   * - ``m_axis_tuser``
     - out
     - 1
     - east
     - clk
     - first sample of a frame
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - clk
     - receiver ready
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - async
     - ring-domain reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - north
     - ring_clk
     - request present
   * - ``ring_in_write``
     - in
     - 1
     - north
     - ring_clk
     - 1 for a write, 0 for a read
   * - ``ring_in_done``
     - in
     - 1
     - north
     - ring_clk
     - request already served
   * - ``ring_in_addr``
     - in
     - 16
     - north
     - ring_clk
     - node in bits 15:8, byte offset in bits 7:0
   * - ``ring_in_data``
     - in
     - 32
     - north
     - ring_clk
     - write data, or read data of a served read
   * - ``ring_in_ready``
     - out
     - 1
     - north
     - ring_clk
     - the node's port registers operate
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_done``, ``ring_out_addr``, ``ring_out_data``
     - out
     - as the inputs
     - north
     - ring_clk
     - request to the next node
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - scan shift enable, test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - south
     -
     - holds both resets inactive
   * - ``scan_in``
     - in
     - 16
     - south
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     -
     - scan chain outputs

In functional operation ``scan_en`` and ``test_mode`` are 0. The scan chains are stitched in
layout, so in the RTL ``scan_in`` is not read and ``scan_out`` is 0.

Input stream
------------

The input is AXI4-Stream. A sample is transferred at a rising edge of ``clk`` where
``s_axis_tvalid`` and ``s_axis_tready`` are both high. ``s_axis_tready`` is low while the pixel
domain is in reset, and after every pixel reset until a configuration set has been delivered
(see Configuration). Otherwise it is low only when the skid buffer cannot take two more samples.

An idle stage 0 drops every transferred sample until one with ``s_axis_tuser`` high, which
becomes sample (0, 0) of a frame. The frame then takes exactly H·W samples, counted with the
geometry of the applied set. ``s_axis_tlast`` is not used, and ``s_axis_tuser`` high inside a
frame is ignored: the counters, not the sideband, decide the position. After the last sample of a
frame the input is not ready for 3·W + 35 cycles plus a few idle cycles (the flush and drain),
then a new frame may start, again only with ``s_axis_tuser``.

Output stream
-------------

The output is AXI4-Stream. Each stage's frame leaves as H·W samples in beam order;
``m_axis_tuser`` marks (0, 0) and ``m_axis_tlast`` marks the last sample of each beam, both taken
from the geometry. Once ``m_axis_tvalid`` is high it stays high, with ``m_axis_tdata``,
``m_axis_tlast`` and ``m_axis_tuser`` unchanged, until a rising edge with ``m_axis_tready`` high.
No sample is lost or repeated, for any pattern of ``m_axis_tready``.

With ``m_axis_tready`` always high and no gap at the input, a sample at beam y and sample x of a
frame leaves the block a fixed time after the sample at beam y+3 and the same x entered.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - latency beyond three beams per stage, two stages
     - at most 96 cycles in total
   * - cycles between consecutive frame starts, 256 x 512
     - at most 133,000

Register ring
-------------

Requests travel around a ring of nodes on ``ring_clk``. A request is a cycle with
``ring_in_valid`` high, carrying ``write``, ``done``, ``addr`` and ``data``. The node registers
every ring input and output. A request is served when ``addr[15:8]`` equals ``RING_NODE`` and
``done`` is 0: a write stores the data into the register at ``addr[7:0]``, a read replaces the
data with the register's value, and in both cases ``done`` is set. Every other request passes
unchanged. A request leaves on ``ring_out_*`` two ``ring_clk`` cycles after it entered.

The ring has no other flow control. ``ring_in_ready`` is low from the assertion of
``ring_rst_n`` until the node's port registers operate again after its release. A ring master
must send only while ``ring_in_ready`` is high, and must treat a request outstanding when it
falls as aborted. A request presented while ``ring_in_ready`` is low is not served and does not
pass.

Registers
~~~~~~~~~

Offsets are in bytes, and every register is 32 bits wide. Offsets not listed, and bits not listed,
read as zero, and writes to them have no effect. Writes to read-only registers have no effect.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields (reset value)
   * - 0x00
     - CONTROL
     - W
     - bit 0 COMMIT: writing 1 copies the set into the transfer register and starts its delivery.
       Reads 0. Bit 1 is reserved and reads 0.
   * - 0x04
     - STATUS
     - R, bit 1 W1C
     - bit 0 COMMIT_BUSY: a delivery is in progress. Bit 1 COMMIT_DROPPED: a commit arrived while
       busy and was dropped (sticky, writing 1 clears it). Bit 2 SET_PENDING: a delivered set has
       not yet been applied by stage 0. Bit 3 STATS_DROPPED0, bit 4 STATS_DROPPED1: a stage
       completed statistics while its previous set was still in transfer, and the new one was
       dropped (sticky until a pixel reset).
   * - 0x08
     - GEOMETRY
     - RW
     - bits 8:0 BEAMS (256), bits 25:16 SAMPLES (512)
   * - 0x0C
     - RECT_BEAMS
     - RW
     - bits 7:0 FIRST (0), bits 23:16 LAST (255)
   * - 0x10
     - RECT_SAMPLES
     - RW
     - bits 8:0 FIRST (0), bits 24:16 LAST (511)
   * - 0x14
     - COHERENCE
     - RW
     - bits 7:0 coherence constant Cc (64)
   * - 0x20 + 0x20·n
     - TIME_STEP
     - RW
     - bits 7:0 time step T of stage n (32)
   * - 0x24 + 0x20·n
     - SPECKLE_SCALE
     - RW
     - bits 15:0 speckle scale Qv of stage n (1106)
   * - 0x28 + 0x20·n
     - STATS_SEQUENCE
     - R
     - bits 15:0 number of statistics sets received from stage n since the ring reset (0). A read
       copies this number and the four sum words of stage n into a shadow.
   * - 0x2C + 0x20·n
     - STATS_SUM_LOW
     - R
     - bits 31:0 of the shadow sum
   * - 0x30 + 0x20·n
     - STATS_SUM_HIGH
     - R
     - bit 0 is bit 32 of the shadow sum
   * - 0x34 + 0x20·n
     - STATS_SQUARES_LOW
     - R
     - bits 31:0 of the shadow sum of squares
   * - 0x38 + 0x20·n
     - STATS_SQUARES_HIGH
     - R
     - bits 16:0 are bits 48:32 of the shadow sum of squares

n is 0 or 1. With ``STAGES`` = 1 the registers of stage 1 read as zero. Values outside the
ranges of the block specification (geometry below 4 x 16, or above 256 x 512) are not checked,
and the behaviour with them is not specified.

Configuration
~~~~~~~~~~~~~

Writes to the configuration registers change only the ring-side copy. A write of 1 to COMMIT
copies the whole set into the transfer register and starts a four-phase handshake to the pixel
domain. While the handshake is busy (COMMIT_BUSY), the transfer register does not change, and a
further COMMIT is dropped and sets COMMIT_DROPPED. Register writes during the handshake are
accepted and go into the next commit.

The pixel domain stores each delivered set. Stage 0 applies the newest delivered set when it is
idle: after draining a frame, or at once when it is empty after a pixel reset. SET_PENDING is high
from delivery until that moment. Stage 1 applies the set that stage 0 applied to a frame when that
frame's first sample reaches it. A commit at any time, including the window between the two
stages' frame starts, therefore changes the frames that stage 0 starts afterwards and no other.

Statistics
~~~~~~~~~~

When the last sample of the rectangle leaves stage n, the stage copies its sums into a hold
register, and a four-phase handshake moves them to the ring side, where STATS_SEQUENCE of
stage n is incremented. If the previous handshake of that stage is still busy, the new sums are
dropped and STATS_DROPPED is set. Firmware reads STATS_SEQUENCE first, which takes a consistent
shadow of the whole bank, then the four sum words. A set that arrives between these reads
changes only the live bank, so the four words always belong to the frame that the sequence number
names. The speckle scales of both stages for the next trip come from stage 1's sums, which
describe the block's output.

For firmware to commit the next scale before the next frame start, the rectangle must end early
enough in the frame. The last sample of the rectangle leaves stage 1 at about 6·W + 78 cycles after
the corresponding input sample entered. The handshake, the ring read of five words and the commit
write and its delivery then take a few microseconds of ring time, so the rectangle should end at
least eight beams before the last beam of a 512-sample frame.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - COMMIT while COMMIT_BUSY
     - dropped, COMMIT_DROPPED set, the transfer register keeps the earlier set
   * - register write while a delivery is busy
     - stored in the register, goes into the next commit
   * - two commits delivered before stage 0 is idle
     - the newer set replaces the older one, which is never applied
   * - commit between the two stages' frame starts
     - applies from stage 0's next frame start, and stage 1 follows that frame
   * - STATS_SEQUENCE read while a new set arrives
     - the order is free: the shadow holds either the old or the new set, whole
   * - statistics complete while the previous set is in transfer
     - the new set is dropped, STATS_DROPPED set
   * - TUSER inside a frame, TLAST at another sample than W-1
     - ignored, the geometry decides
   * - pixel reset during a delivery
     - the handshake returns to idle; the set in the transfer register is delivered again or not,
       the order is free, and the input stays not ready until a set is delivered after the reset
   * - ring reset during a delivery
     - the handshake returns to idle; a set already copied on the pixel side stays valid
   * - pixel reset during a statistics transfer
     - the handshake returns to idle; the ring side either received the set whole or not at all
   * - ring request in the first cycle after ``ring_in_ready`` rises
     - served or passed as usual
   * - ring request while ``ring_in_ready`` is low
     - lost (the master must not send it)

Resets
------

Both resets assert asynchronously and release synchronously, two cycles of their own clock after
the pin rises. Each must be held low for at least 4 cycles of its own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - clears the stages, buffers and pixel side of the crossings; ``s_axis_tready`` and
       ``m_axis_tvalid`` low; then not ready until a set is delivered
   * - ``ring_rst_n`` alone
     - registers to their reset values, STATS_SEQUENCE to 0; ``ring_out_valid`` and
       ``ring_in_ready`` low; the stages finish their frames on the set they have
   * - both
     - both of the above
