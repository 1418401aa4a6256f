OSRAD interface
===============

This page specifies what is seen at the ports and registers of ``osrad``, fully enough to verify
the block from. The arithmetic, the pipeline and the floorplan are in the block specification.
Cycles are cycles of ``clk`` unless they are called ring cycles, which are cycles of
``ring_clk``. Where a figure depends on whether a synchronizer resolves at once, the figure
without metastability is given first and the other in parentheses.

Revision A and revision B have the same ports, timing and register map. Revision B differs in
the arithmetic of the update, which the block specification gives, and in one register bit,
EDGE_REPLICATE (see Beam-edge mode).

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
``s_axis_tvalid`` and ``s_axis_tready`` are both high. ``s_axis_tready`` comes from a register.
It is low while the pixel domain is in reset, and after every pixel reset until the second edge
after the first delivery of a configuration set (see Configuration). Otherwise it is high when
the skid buffer can take the sample in the west port registers and one more, and the frame in
progress still needs a sample beyond those already taken. With the input always valid and the
output always ready, the block takes one sample per cycle within a frame, apart from two cycles
after the frame's first two samples, in which ``s_axis_tready`` is low while stage 0 starts the
frame.

An idle stage 0 drops every transferred sample until one with ``s_axis_tuser`` high, which
becomes sample (0, 0) of a frame. The frame then takes exactly H·W samples, counted with the
geometry of the applied set. ``s_axis_tlast`` is not used, and ``s_axis_tuser`` high inside a
frame is ignored, because the counters and not the sideband decide the position. From the
transfer of a frame's last sample, ``s_axis_tready`` stays low while stage 0 flushes and drains,
up to its second-to-last drain step (its last when a set is pending). With the output ready the
next sample is therefore transferred at the edge that ends the drain, or at the edge after it when
a set is pending, so that it reaches stage 0 as soon as stage 0 can start a frame. While an output
stall holds those steps, up to two samples can be taken before the drain ends. The next frame
again begins only with ``s_axis_tuser``. Frame starts are therefore at least H·W + 3·W + 38
cycles apart, one cycle more when a new set is applied between the frames (132,646 cycles for
256 x 512).

Output stream
-------------

The output is AXI4-Stream. Each frame leaves as H·W samples in beam order. ``m_axis_tuser``
marks (0, 0) and ``m_axis_tlast`` marks the last sample of each beam, both taken from the
geometry. Once ``m_axis_tvalid`` is high it stays high, with ``m_axis_tdata``, ``m_axis_tlast``
and ``m_axis_tuser`` unchanged, until a rising edge with ``m_axis_tready`` high. No sample is lost
or repeated, for any pattern of ``m_axis_tready``. A refused sample stops stage 1 once the output
buffer is full, stage 0 once the FIFO between the stages is full, and the input once the skid
buffer is full. ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` are 0 during and after a
pixel reset until the first sample. ``m_axis_tdata`` is not reset and has meaning only while
``m_axis_tvalid`` is high.

With the input without gaps and ``m_axis_tready`` always high, output sample (y, x) leaves a fixed
time after input sample (y, x) was transferred, in every frame, also when frames follow back to
back. When frames follow back to back, a set delivered in the last cycle of stage 0's drain, or in
the cycle in which stage 0 applies a pending set after it, adds one cycle to the latency of the
next frame's first two samples.

.. list-table::
   :header-rows: 1

   * - figure
     - two stages
     - one stage
     - limit
   * - output after input, same (y, x)
     - 6·W + 78 cycles
     - 3·W + 39 cycles
     - three beams and 48 cycles per stage
   * - the same, the first two samples of a frame
     - 6·W + 80 cycles
     - 3·W + 41 cycles
     - three beams and 48 cycles per stage

Register ring
-------------

Requests travel around a ring of nodes on ``ring_clk``. A request is a ring cycle with
``ring_in_valid`` high, carrying ``write``, ``done``, ``addr`` and ``data``. The node registers
every ring input and output. A request sampled at ring edge k is on ``ring_out_*`` after edge
k+1, so the next node samples it at edge k+2, two ring cycles after this node did. It is served at
edge k+1: a read returns the register as it stood before that edge, and a write takes effect at
it. Requests may come back to back in every ring cycle.

A request is served when ``addr[15:8]`` equals ``RING_NODE`` and ``done`` is 0. A served write
stores the data into the register at ``addr[7:0]`` and passes the data on unchanged. A served read
replaces the data with the register's value. Both set ``done``. A write to a read-only register or
bit, or to an offset without a register, changes nothing but is still served and leaves with
``done`` set. Every other request passes unchanged. ``ring_out_done`` is 0 whenever
``ring_out_valid`` is 0, and ``ring_out_write``, ``ring_out_addr`` and ``ring_out_data`` have
meaning only while ``ring_out_valid`` is high.

The ring has no other flow control. ``ring_in_ready`` falls with the assertion of ``ring_rst_n``
and rises at the fourth ring edge (fifth) after ``ring_rst_n`` rises. A ring master must send
only while ``ring_in_ready`` is high, and must treat a request outstanding when it falls as
aborted. A request sent in the first cycle with ``ring_in_ready`` high is served.

Registers
~~~~~~~~~

Offsets are in bytes, and every register is 32 bits wide. The node decodes all eight offset bits,
so offsets that are not listed, including offsets that are not a multiple of 4, read as zero and
ignore writes. Bits outside the listed fields read as zero, and a write stores only the listed
fields.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields (value after ring reset)
   * - 0x00
     - CONTROL
     - W
     - bit 0 COMMIT: writing 1 copies the set into the transfer register and starts its delivery.
       The register reads 0. Bit 1 is reserved in both revisions.
   * - 0x04
     - STATUS
     - R, bit 1 W1C
     - bit 0 COMMIT_BUSY: a delivery is in progress. Bit 1 COMMIT_DROPPED: a commit arrived while
       busy and was dropped (sticky, writing 1 clears it, writing 0 leaves it). Bit 2
       SET_PENDING: a delivered set has not yet been applied by stage 0. Bit 3 STATS_DROPPED0,
       bit 4 STATS_DROPPED1: a stage completed statistics while its previous set was still in
       transfer, and the new set was dropped (sticky until a pixel reset). Bits 2 to 4 come from
       the pixel domain through synchronizers, so a ring reset clears only bits 0 and 1 for good.
   * - 0x08
     - GEOMETRY
     - RW
     - bits 8:0 BEAMS (256), bits 25:16 SAMPLES (512). Revision B only: bit 31 EDGE_REPLICATE
       (0), see Beam-edge mode. In revision A bit 31 reads 0 and ignores writes.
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
     - bits 15:0 number of statistics sets received from stage n since the ring reset, wrapping
       at 16 bits (0). A read copies the four sum words of stage n into a shadow.
   * - 0x2C + 0x20·n
     - STATS_SUM_LOW
     - R
     - bits 31:0 of the shadow sum (0)
   * - 0x30 + 0x20·n
     - STATS_SUM_HIGH
     - R
     - bit 0 is bit 32 of the shadow sum (0)
   * - 0x34 + 0x20·n
     - STATS_SQUARES_LOW
     - R
     - bits 31:0 of the shadow sum of squares (0)
   * - 0x38 + 0x20·n
     - STATS_SQUARES_HIGH
     - R
     - bits 16:0 are bits 48:32 of the shadow sum of squares (0)

n is 0 or 1. With ``STAGES`` = 1 the offsets of stage 1 (0x40 to 0x58) read as zero and ignore
writes, and STATUS bit 4 reads 0. Values outside the ranges of the block specification (geometry
below 4 x 16 or above 256 x 512) are not checked, and the behaviour with them is not specified.

Configuration
~~~~~~~~~~~~~

Writes to the configuration registers change only the ring-side registers. A write of 1 to
COMMIT, served at ring edge E while COMMIT_BUSY is 0, copies the registers as they stand after
all earlier requests into the transfer register at E and starts a four-phase handshake to the
pixel domain.

.. list-table::
   :header-rows: 1

   * - event
     - time
   * - transfer register loaded
     - ring edge E
   * - delivered register loaded on the pixel side
     - third ``clk`` edge after E (fourth)
   * - SET_PENDING set on the pixel side
     - one cycle after delivery
   * - ``s_axis_tready`` may rise, first delivery after a pixel reset
     - second ``clk`` edge after delivery
   * - COMMIT_BUSY read as 1
     - reads served at ring edges E+1 to E+5 (busy lasts at most 8 ring edges)
   * - COMMIT_BUSY read as 0
     - reads served from ring edge E+6 (at most E+9)
   * - a change of SET_PENDING or STATS_DROPPED seen by a STATUS read
     - third ring edge after the change (fourth)

While the handshake is busy the transfer register does not change, and a further COMMIT is
dropped and sets COMMIT_DROPPED. Register writes during the handshake take effect at once, so
reads and the next commit see them, but they do not change the set in flight.

The pixel domain keeps the newest delivered set. Stage 0 applies it in its first idle cycle after
draining a frame, or in the cycle after its delivery when it is already idle (as after a pixel
reset), and only then starts the next frame. SET_PENDING is high from delivery until that cycle,
so for a stage 0 that is already idle it is high for one cycle only, and a STATUS read may never
see it. A cycle is named by the ``clk`` edge that begins it: a set is delivered in the cycle that
begins when the delivered register loads, and an idle stage 0 starts a frame in the cycle that
begins at the edge that transfers its TUSER sample. A set delivered in or after the cycle in
which an idle stage 0 starts a frame applies to the frame after. Stage 1 applies the set that
stage 0 applied to a frame when that frame's first sample reaches it. A commit at any time,
including the window between the two stages' frame starts, therefore changes the frames that
stage 0 starts afterwards and no other.

Beam-edge mode
~~~~~~~~~~~~~~

In revision B, GEOMETRY bit 31 (EDGE_REPLICATE) selects the rule for the first and last beam of
a frame: 0 mirrors the neighbouring beam, as revision A always does, and 1 replicates the edge
beam. The block specification gives both rules. The bit is written and read with the rest of
GEOMETRY, and a ring reset clears it to 0.

EDGE_REPLICATE belongs to the configuration set and takes effect exactly as BEAMS and SAMPLES
do. A write changes only the ring-side register. The COMMIT that follows copies the bit with the
rest of the set, stage 0 applies it at its next frame start, and stage 1 applies the same value
when that frame's first sample reaches it. A write without a commit changes no output, and a
commit while a frame is in the block changes the rule from the next frame that stage 0 starts,
in both stages. A ring reset clears the register but not the transfer register, the delivered
set or the applied sets, so the stages keep the rule they have until a later commit is applied.
A pixel reset leaves the register unchanged.

In revision A, bit 31 of GEOMETRY is not a field. A write with bit 31 set is served like any other
write: BEAMS and SAMPLES are stored from the same word, bit 31 is dropped, and the request leaves
with ``done`` set. The bit reads 0 and the windows mirror. Firmware can therefore tell the
revisions apart by writing GEOMETRY with bit 31 set and reading it back. On revision B the bit then
stays set, so firmware must write GEOMETRY again with the bit it wants before the next commit.

Statistics
~~~~~~~~~~

When the sums of stage n are complete, one step after the rectangle's last sample reaches its
output register, the stage copies them into a hold register. For stage 1 with the output ready
this is one cycle before the east port transfers that sample. A four-phase handshake then moves
the sums to the ring side. At the third ring edge (fourth) after the hold register loads, the
bank of stage n is written and STATS_SEQUENCE of stage n is incremented.

The pixel side of each statistics handshake is busy for 19 to 29 cycles, by the phase of the two
clocks, and up to about 10 cycles more when synchronizers resolve late. A set completed 18 cycles
or less after the previous one of the same stage is always dropped, and one completed 30 cycles
(40) or more after it is always taken. A dropped set sets that stage's STATS_DROPPED. A stage
completes at most one set per frame, and frames are at least 150 cycles apart, so with both
clocks at their nominal frequency no set is dropped.

Firmware reads STATS_SEQUENCE first and then the four sum words. A STATS_SEQUENCE read served at
ring edge E returns the count before E and copies the bank as it was before E into the shadow. The
sum words read the shadow, so all four belong to the set whose number the last STATS_SEQUENCE read
returned, even when a new set arrives between the reads. A set that arrives at the edge of the
STATS_SEQUENCE read is not in that read. The next STATS_SEQUENCE read returns it. After a ring
reset the sum words read zero until a STATS_SEQUENCE read is served after at least one set has
been received since that reset.

The speckle scales of both stages for the next trip come from stage 1's sums, which describe the
block's output. For firmware to commit them before stage 0 starts the next frame, the rectangle
must end early enough. Let p1 = min(y1, H-1)·W + min(x1, W-1) be the position of the
rectangle's last sample, and let T be the firmware's turnaround in cycles, from the ring edge at
which STATS_SEQUENCE changes to the ring edge at which its COMMIT is served. T covers seeing the
new count, reading the four sum words, computing the scale and writing both SPECKLE_SCALE
registers and COMMIT. Each of these requests takes a round trip of the ring, of which this node
adds two ring cycles (8 cycles). With the input without gaps and the output ready:

.. list-table::
   :header-rows: 1

   * - event
     - cycles after input sample p1 is transferred
   * - stage 1's hold register loads
     - 6·W + 77
   * - the bank is written (at most 4 ring cycles)
     - 6·W + 93
   * - COMMIT served
     - 6·W + 93 + T
   * - SET_PENDING set (at most 6 cycles after the serving edge)
     - 6·W + 99 + T
   * - stage 0 goes idle and applies a pending set
     - H·W - 1 - p1 + 3·W + 37

Input gaps only lengthen the window. Output stalls can shorten it by at most 8 cycles, because
stage 0 runs at most the depth of the FIFO ahead of stage 1. The rectangle must therefore end
early enough that

   H·W - 1 - p1 ≥ 3·W + 70 + T.

For a rectangle that spans the beam (x1 = W-1) and ends k beams before the last beam, this reads
k·W ≥ 3·W + 70 + T. With W = 512, k = 4 leaves T ≤ 442 cycles (4.4 us) and k = 8 leaves
T ≤ 2,490 cycles (24.9 us). With ``STAGES`` = 1 the sums come from stage 0, 3·W + 38 cycles after
input sample p1, and the condition is H·W - 1 - p1 ≥ 23 + T. A rectangle that ends later still
gives correct sums, but the new scales then apply one frame later.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - COMMIT while COMMIT_BUSY
     - dropped, COMMIT_DROPPED set, the transfer register keeps the earlier set
   * - register write while a delivery is busy
     - stored at once and taken by the next commit, the set in flight is unchanged
   * - two sets delivered before stage 0 is idle
     - the newer set replaces the older one, which is never applied
   * - a set delivered in the cycle in which stage 0 applies a set
     - the newer set is applied, and the frame starts one cycle later
   * - a set delivered in or after the cycle in which an idle stage 0 starts a frame
     - applied to the frame after
   * - commit between the two stages' frame starts
     - applied from stage 0's next frame start, and stage 1 follows that frame
   * - EDGE_REPLICATE changed and committed while a frame is in the block (revision B)
     - the frame keeps its rule in both stages, and the next frame that stage 0 starts takes the
       new one
   * - GEOMETRY written with bit 31 set (revision A)
     - served, BEAMS and SAMPLES stored, bit 31 reads 0 and the windows mirror
   * - STATS_SEQUENCE read at the ring edge at which a new set arrives
     - the read returns the old count and the old sums, the next STATS_SEQUENCE read the new set
   * - a new set arrives between a STATS_SEQUENCE read and the sum reads
     - the sum words keep the set of that STATS_SEQUENCE read
   * - statistics of one stage complete while its previous set is in transfer
     - the new set is dropped and that stage's STATS_DROPPED is set
   * - statistics of both stages arrive at the same ring edge
     - both are taken, each in its own bank
   * - ``s_axis_tuser`` inside a frame, ``s_axis_tlast`` at another sample than W-1
     - ignored, the geometry decides
   * - samples while stage 0 is idle, before one with ``s_axis_tuser``
     - transferred and dropped
   * - ``m_axis_tready`` low while ``m_axis_tvalid`` is high
     - the sample and its sidebands are held
   * - ring request for another node, or with ``done`` set
     - passes unchanged
   * - ring request in the first cycle after ``ring_in_ready`` rises
     - served or passed as usual
   * - ring request while ``ring_in_ready`` is low
     - lost if sampled during the reset or at the first two ring edges after the pin rises,
       served if sampled at the third or fourth (the master must not send it)

Resets
------

Both resets assert asynchronously and are released at the second edge (third) of their own
clock after the pin rises. Each must be held low for at least 4 cycles of its own clock (40 ns
for ``rst_n``, 160 ns for ``ring_rst_n``), and both clocks must run. The block specification
derives these lengths.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - first access after it
   * - ``rst_n`` alone
     - clears the stages, buffers and pixel side of the crossings, including STATS_DROPPED and
       SET_PENDING. ``s_axis_tready`` and ``m_axis_tvalid`` go low. The ring registers, the
       delivered set and the statistics banks are unchanged.
     - the input becomes ready at the second edge after the next delivery, and stage 0 starts at
       the first sample with ``s_axis_tuser``
   * - ``ring_rst_n`` alone
     - registers to their reset values, COMMIT_DROPPED and STATS_SEQUENCE to 0, shadows read 0.
       ``ring_out_valid`` and ``ring_in_ready`` go low, and requests inside the node are lost. The
       transfer register, the delivered set, the hold registers and the banks keep their
       contents, and the stages finish their frames on the set they have.
     - ``ring_in_ready`` rises at the fourth ring edge (fifth) after the pin rises, and a request
       in its first cycle is served
   * - both
     - both of the above, and both handshakes are idle after the later release, with nothing in
       flight delivered or received
     - as above

A reset during a handshake returns it to idle. The outcome depends on the handshake's phase.
Phase 1 has the request high and the acknowledge low, phase 2 both high, phase 3 the request low
and the acknowledge high, and phase 4 both low while the source still sees the acknowledge high.

.. list-table::
   :header-rows: 1

   * - reset
     - handshake
     - phase
     - outcome
   * - ``ring_rst_n``
     - commit
     - 1
     - the set is delivered or not, by timing, and a delivered set is exactly the committed one
   * - ``ring_rst_n``
     - commit
     - 2 to 4
     - already delivered
   * - ``ring_rst_n``
     - statistics
     - 1
     - received after the reset ends (STATS_SEQUENCE 1)
   * - ``ring_rst_n``
     - statistics
     - 2
     - received again after the reset (STATS_SEQUENCE 1) or not, by timing
   * - ``ring_rst_n``
     - statistics
     - 3 and 4
     - nothing more is received
   * - ``rst_n``
     - commit
     - 1
     - delivered after the reset ends
   * - ``rst_n``
     - commit
     - 2
     - delivered again after the reset or not, by timing
   * - ``rst_n``
     - commit
     - 3 and 4
     - nothing more is delivered
   * - ``rst_n``
     - statistics
     - 1
     - received whole or not at all, by timing
   * - ``rst_n``
     - statistics
     - 2 to 4
     - already received

Because a commit in flight during a pixel reset may not be delivered again, and the input stays
not ready until a delivery, firmware must wait for COMMIT_BUSY = 0 after a pixel reset and then
commit. A commit served before ``rst_n`` rises reads COMMIT_BUSY = 0 from the eighth ring edge
(eleventh) after the pin rises at the latest.

Scan shift
----------

In the ``shift`` mode both clocks run at 20 MHz, ``scan_en`` and ``test_mode`` are 1, and
``rst_n`` and ``ring_rst_n`` must stay high, because the reset synchronizers' own flops sit in the
scan chains and are cleared by the pins. ``test_mode`` holds both internal resets inactive and
``scan_en`` opens every clock gate. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 14 hold ``clk`` flops and chain 15 the ``ring_clk`` flops.
