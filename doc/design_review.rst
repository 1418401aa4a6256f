Design review
=============

The plan was reviewed before design work by reads that had only the requirements and the plan,
each fault shown by a failing case. A second read of the plan and the requirements added cases
S1 to S4. Cases B1 to B6 were found while the design was built and laid out. Every row below
changed the plan or the design, except B5, which stays open. The last column names the test or
run that covers each row and says where it has not run yet. Bench runs are the runs of the
top-level testbench (``+test=NAME``), and runs P1 to P3 are recorded in the run records.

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
     - bench run ``stalls`` (seeds 1 and 2) in RTL simulation with the kit's SRAM model, and in
       sign-off's gate-level simulation of the routed netlist (run S3).
   * - R2
     - After a pixel reset the input never became ready, because a set was applied only at a frame
       start that could not enter. A stage starting on any sample misaligned every later frame.
     - high
     - An empty stage applies a delivered set at once, and stage 0 drops samples until TUSER.
     - bench run ``resets`` (seeds 1 and 2)
   * - R3
     - The pipeline never drained at a frame end, so the last samples of a sequence waited for
       the next frame, and took its parameters.
     - high
     - Three flush beams and a drain follow each frame, and a set applies only after the drain.
     - bench run ``frames`` (one frame then idle input, back-to-back frames with different sets)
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
     - Stage 1's sums set both scales. The interface specification derives the rectangle's bound.
     - bench run ``statistics`` (rectangle eight beams before the last beam of a 16 x 512 frame,
       next scale committed before the next frame start)
   * - R6
     - A reset on one side changed handshake data while the other side loaded it.
     - medium
     - The transfer and hold registers are never reset, only request and acknowledge are.
     - bench run ``resets`` (each reset in each handshake phase, at the minimum length, alone and
       together), ring unit bench (``make unit-ring``)
   * - R7
     - A turned SRAM had no supply contact, because its met4 bars ran parallel to met5.
     - high
     - A met5 strap lies on each of an SRAM's four met4 bars and runs through the flanking
       channels, and a macro grid adds the vias.
     - grid connectivity check of the flow's grid stage; sign-off grid, macros and IR-drop checks
       passed in run S3.
   * - R8
     - SRAM pins faced the core boundary with no track for 72 pins.
     - high
     - Routing gap of 10 um at each row's core edge, end channels of 30 um, inner channels of
       45 um.
     - channel bound and global-route overflow (run P3: bound 0 in all 14 channels, no overflow),
       floorplan check on the placed design
   * - R9
     - The ring node overflowed the north centre channel (380 nets against a capacity of 262).
     - high
     - Only the ring port registers stay at the north pins, and the register file and crossings
       sit in the band.
     - channel bound of the north centre channel (run P3: 274 nets against 468)
   * - S1
     - With ``m_axis_tready`` registered before any logic, the block saw a refusal one cycle late,
       so it either lost or repeated a sample at each stall.
     - high
     - ``m_axis_tready`` drives only the output register's load and the output buffer's pop, and
       the stage 1 stall comes from the registered buffer level.
     - bench runs ``stalls`` and ``workload`` (the checker requires stable data under a refused
       sample and counts every sample once)
   * - S2
     - No timing check covered ``dout1`` turning unknown at the capture edge. A capture clock that
       lags ``clk1`` by more than the SRAM's output hold reads an invalid word while static timing
       reports a clean hold.
     - high
     - Each capture group shares its SRAM's gated clock and is placed at its ``dout1`` pins, and a
       flow script checks the skew between every ``clk1`` pin and its capture registers at three
       corners.
     - SRAM capture skew check after clock tree synthesis and after routing (layout of run S3:
       every SRAM passes at three corners, see the run record).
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
     - New output ``ring_in_ready``, low while the node's port registers are in reset. The master
       sends only while it is high.
     - bench run ``resets``, ring unit bench
   * - B1
     - With a drain equal to the column latency (35 steps), a stage went idle one step before the
       sums of a rectangle ending at the frame's last sample were complete. With idle input after
       the frame, that set was never sent.
     - medium
     - The drain lasts 36 steps.
     - bench run ``frames`` (``frame_a`` has its rectangle at the last sample and is followed by
       idle input)
   * - B2
     - A simulation that starts with the synchronized pixel reset already low sees no falling
       edge on it, and the clock gates passed no edge while the enable was low, so the pipeline
       tags behind the gates kept their power-up values through the reset.
     - medium
     - The clock-gate enables are forced high while the pixel reset is asserted, so every gated
       register takes its reset at a clock edge too.
     - four-state simulation ``make bench-unknown``; sign-off gate-level simulation from three
       random starts and from all ones passed in run S3.
   * - B3
     - With a two-entry output buffer and the room rule counting the samples in flight, stage 1
       steps only once in three cycles with ``m_axis_tready`` always high, a third of the required
       throughput.
     - high
     - The output buffer holds four entries.
     - bench run ``workload`` (trip of 132,646 cycles for 256 x 512)
   * - B4
     - With 40 um inner channels and no blockage, the placer filled the channel mouths with logic,
       and the global route overflowed by 1,008 tracks (run P1) although the channel bound passed
       (193 nets against 224).
     - high
     - Inner channels of 45 um, a 30% partial blockage in each channel and a soft blockage over
       each channel mouth.
     - runs P2 and P3 (no overflow)
   * - B5
     - At the required 58% starting utilization the die would be 2,723 um wide and the inner
       channels 16 um. A placement at 62% (10.3 um channels) failed the channel bound in five
       channels.
     - medium
     - None. The outline is set by the macro rows and the channels, and the starting utilization
       is 43.4%. The target stays open.
     - run P3
   * - B6
     - The path from stage 1's applied time step to its update's multiplier crossed the stage and
       missed setup by 0.17 ns at placement (run P3).
     - medium
     - The update keeps its own copy of the time step beside the multiplier.
     - placement timing of the next run. Not recorded in a run yet.
   * - B7
     - Mutant 104 of the sign-off mutation check removes the reset of stage 0's statistics flag
       ``closing`` and survives every bench run. It differs from the design only when the pixel
       reset ends before the statistics clock has passed an edge. The flag is then still set, and
       stage 0 sends after the reset the statistics set that the design drops.
     - low
     - None, and no test can catch it. The internal pixel reset ends only at the second ``clk``
       edge after the pin rises, and the clock gates are forced open while it is asserted, so the
       flag takes ``valid & complete`` at two or more edges in reset. Both are reset tags and read
       0 in reset, so the flag is 0 at the release in the design and the mutant alike. Only
       ``test_mode`` can end the internal reset without an edge, and the block specification
       (Clocks and resets, Test) holds it at 0 in ``func`` and allows it only with both reset
       pins high. The mutant stays a survivor (19 of 20 control mutants caught).
     - bench run ``resets`` (seeds 1 and 2). Its half-cycle sweep asserts the pixel reset twice
       per seed while the flag is set. A probe copy of the statistics unit, which kept the flag
       with and without reset side by side, found both equal at every release of the internal
       reset, and the run passed on the mutant. With ``test_mode`` raised 50 ps after each reset
       of that sweep (seed 1), outside the specification, the run failed on the mutant
       (STATS_SEQUENCE0 rose after the reset) and passed on the design. Mutation check at commit
       ff59b31: survivor.
