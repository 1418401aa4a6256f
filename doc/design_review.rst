Design review
=============

The plan was reviewed before design work by reads that had only the requirements and the plan,
each fault shown by a failing case. A second read of the plan and the requirements added cases
S1 to S4. Every row below changed the plan or the design, and each names the test or run that
covers it. Where the covering test has not run yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A stall lost the SRAM word in flight. The SRAM drives ``dout1`` unknown after every rising
       ``clk1``, so with the enable high at one edge and low at the next, the capture register
       loaded an unknown word two edges later.
     - high
     - Both SRAM clock pins take the stage's gated clock and the read port stays enabled, so a
       stalled stage gives its SRAMs no edge.
     - bench run ``stalls`` (random, alternating and long stalls on both streams), in RTL and
       gate-level simulation with the kit's SRAM model
   * - R2
     - After a pixel reset the input never became ready, because a set was applied only at a frame
       start that could not enter. A stage starting on any sample misaligned every later frame.
     - high
     - An empty stage applies a delivered set at once, and stage 0 drops samples until TUSER.
     - bench run ``resets``
   * - R3
     - The pipeline never drained at a frame end, so the last samples of a sequence waited for
       the next frame, and took its parameters.
     - high
     - Three flush beams and a drain of 35 steps follow each frame; a set applies only after the
       drain.
     - bench runs ``idle`` (one frame, then idle input) and ``frames`` (back-to-back frames with
       different sets)
   * - R4
     - A commit between the two stages' frame starts gave one frame two configurations.
     - high
     - Stage 0 applies a set at its frame start and stage 1 takes stage 0's applied set when the
       frame reaches it.
     - bench run ``commits``
   * - R5
     - Statistics of a rectangle that reached the last beam arrived after the next frame start, and
       it was not stated which stage's sums set which scale.
     - medium
     - Stage 1's sums set both scales. The interface specification gives the rectangle's bound.
     - bench run ``statistics``
   * - R6
     - A reset on one side changed handshake data while the other side loaded it.
     - medium
     - The transfer and hold registers are never reset; only request and acknowledge are.
     - bench run ``resets`` (each reset in each handshake phase, at the minimum length)
   * - R7
     - A turned SRAM had no supply contact, because its met4 bars ran parallel to met5.
     - high
     - A macro grid of met5 stripes lies on each SRAM's four met4 bars and reaches the flanking
       channels.
     - grid and macros checks of sign-off, IR-drop run
   * - R8
     - SRAM pins faced the core boundary with no track for 72 pins.
     - high
     - Routing gap of about 10 um at each row's core edge, end channels of about 30 um, inner
       channels of about 45 um.
     - channel bound at placement, global-route overflow, floorplan check in CI
   * - R9
     - The ring node overflowed the north centre channel (380 nets against a capacity of 262).
     - high
     - Only the ring port registers stay at the north pins; the register file and crossings sit in
       the band.
     - channel bound of the north centre channel at placement
   * - S1
     - With ``m_axis_tready`` registered before any logic, the block saw a refusal one cycle late,
       so it either lost or repeated a sample at each stall.
     - high
     - ``m_axis_tready`` drives only the output register's load and the output buffer's pop; the
       stage 1 stall comes from the registered buffer level.
     - bench runs ``stalls`` and ``workload`` (checker requires stable data under a refused
       sample and counts every sample once)
   * - S2
     - No timing check covered ``dout1`` turning unknown at the capture edge: a capture clock that
       lags ``clk1`` by more than the SRAM's output hold reads an invalid word while static timing
       reports a clean hold.
     - high
     - Each capture group shares its SRAM's gated clock, and a flow script checks the skew between
       every ``clk1`` pin and its capture registers at every corner.
     - SRAM capture skew check after clock tree synthesis (not run yet)
   * - S3
     - Firmware could read statistics words of two different frames, and could not tell that a
       new set had arrived.
     - medium
     - Each statistics bank has a sequence number, and its read copies the bank into a shadow from
       which the sum words are read.
     - bench run ``statistics``, ring unit bench
   * - S4
     - Ring requests that arrived during or just after a ring reset were lost without trace.
     - medium
     - New output ``ring_in_ready``, low while the node's port registers are in reset; the master
       sends only while it is high.
     - bench run ``resets``, ring unit bench
