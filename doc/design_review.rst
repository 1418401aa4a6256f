Design review
=============

The plan was reviewed before design work by reads that had only the requirements and the plan,
each fault shown by a failing case. A second read of the plan and the requirements added cases
S1 to S4. Cases B1 to B8 were found while the design was built and laid out. The floorplan at
the 58% outline had a read of its own (F1 to F5), with only the requirements and the plan's Floorplan
section. The floorplan of release 1.1 had another (F6 to F10), with the change, its plan sections
and the records of runs X4, X5 and Y2. The two engineering changes had one too (E1 to E6), with the
requirements, their specification and the change plan. Cases K1 to K7 come from a read of release
1.2's records against the clock network's signal integrity, and from the runs that followed it, and
cases K8 to K12 from a read of the head's clock network, glitch check and records (run R11). Every row below changed the plan or the design, or gives the
reason why not. The last column names the test or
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
     - The channels are sized from the nets through each mouth inside the 58% outline (4.90 mm²),
       the east end macros are mirrored so that both end channels route over the die margin, and
       the ring pins are split over the two north channels beside the centre.
     - runs F1 to F3 (global route), L7 to L9 (routed), and the floorplan check's channel rows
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
   * - B8
     - The channel bound found 608 nets across the north macro row's cut (627 after the clock
       tree) against 602 free tracks, while the layout routed and signed off. Global routing had
       not converged on the tracks and had routed met3 and met4 below their track pitch, leaving
       61 gcell edges over capacity that detailed routing resolved; the north cut carries 207
       met4 wires against 182 met4 tracks and 69 wrong-way jogs.
     - medium
     - None in the layout: about 90 more vertical tracks would be needed across the cut, which
       the outline does not have, and moving the ring pins changes the pin order. The row is open
       in the pending list, the route stage's comment no longer says that global routing stops on
       overflow, and the records that said the global route ended without overflow are corrected.
     - channel bound and ``make cut-crossings`` (run X4); trial of the tracks at 0.615 um (run X5)
   * - F1
     - The south centre channel's 36 clock, reset and test pins were left out of its net count, so
       by the plan's own figures it carried 115 nets in 34.1 um, 3.37 per um against the 2.75 limit.
     - high
     - The pins are counted (115 nets), and the south row is shared again at 2.51 nets per um, which
       makes that channel 45.7 um.
     - floorplan check, channel rows (run L9)
   * - F2
     - The end channels carry 40 nets on a write data edge (``din0``, ``wmask0``, two bits each of
       ``addr0`` and ``addr1``), not 36, which is 3.0 per um in 13.3 um.
     - high
     - Counted as 40. The north row is then shared at 2.74 nets per um and its end channels are
       4.5 um plus the 10.1 um die margin.
     - floorplan check (run L9). The five ``addr1`` pins at the core edge can still take the end
       channel, which the count does not include.
   * - F3
     - The channel table's north sum (572 nets) was below the row cut bound's 590 nets on run F3, so
       the table missed nets that cross the row by the strip at the core edge.
     - medium
     - None in the floorplan. The row bound is reported beside the channels, and the north row
       routes clean at 598 nets (run L7), 2.83 per um of channels and die margin, which is above
       the 2.75 figure. That figure is therefore what routed, not a proven limit, and the north row
       has no margin on it.
     - channel bound, row lines (runs F3, L7)
   * - F4
     - North channels 2 and 4 have no partial blockage below their ring fences, so band logic at
       69% density could spill into them.
     - medium
     - They carry a soft blockage from the mouth to the fence, so global placement leaves them to
       the wires. The plan now says so.
     - placement of runs F3 to L9 (no band logic in those channels, by the layout picture)
   * - F5
     - The plan gave the whole 3% drop to the block, then sized the grid for 1% because the chip's
       own drop adds, without stating the split, and it gave percentages of 1.8 V.
     - low
     - The integration notes give the block's measured drop against the 3% limit and leave the
       rest of the chip's budget to the chip. The locked limit stays 3% for this level.
     - run G1c, IR check of the whole sign-off
   * - F6
     - The procedure that puts the ring port path buffers into their fence stopped at the first cell
       that belonged to any group. After placement the port buffer is in the fence itself, so a
       buffer that repair added later between it and the register, or between the register and an
       output buffer, would never be visited and would stay outside. A port with two loads was
       skipped without a message. On a copy of run Y2's final database a delay cell inserted before
       ``u_ring/port_in_data[0]`` stayed in no group while the procedure reported none joined. In
       run Y2 every ring path is one buffer and its register inside the fence.
     - medium
     - The procedure walks past buffers already in a fence to the port register and puts every
       other buffer on the way into the register's fence, and it names a port with more than one
       cell next to it. It does not yet fail when a ring path keeps a cell outside its fence.
     - placement, clock tree and route logs of the release run R5 (``fence:`` lines)
   * - F7
     - With met3 and met4 tracks at 0.615 um, pin placement puts the block's pins on those tracks.
       In run Y2, 67 of the 70 met4 pins of the north and south edges stand up to 0.305 um off the
       0.92 um steps that the pin script asks for, and the 40 met3 stream pins stand 1.23 or
       1.845 um apart instead of 1.36 um. The Pins table and the positions of release 1.0 no longer
       held, although the order is unchanged.
     - medium
     - The Pins table and the integration notes give the new spacing and say that the positions
       moved by up to 0.305 um in the same order. The pin script still asks for the old steps.
     - hand-off pin order of the release run R5
   * - F8
     - The SRAM channel pins stand on the kit's 0.68 um met3 grid. None of the 1,272 channel pin
       shapes has a declared 0.615 um track through its centre, and 762 have one within the pin.
       In run Y2 the router reached 34 of the 864 connected pins with a via on the pin and the rest
       from a via on a nearby track with a met4 jog of up to 6.1 um, with no router or DRC
       violation in the flow's checks.
     - low
     - None in the floorplan, because the pins' 0.68 um steps meet the 0.615 um tracks only every
       83.64 um. Sign-off's DRC and LVS judge the layout.
     - sign-off DRC and LVS of the release run R5
   * - F9
     - Run Y2 also carried the run-time SRAM view that holds every SRAM signal input to 0.5 ns,
       which changes repair beside the macros, and its global route closed both at the ring pins'
       entries and in north channel 5, where run X5's tightest area stood (175% of what detailed
       routing can fill, an estimate and not an overflowed edge). The fence change alone could not
       be credited with both.
     - medium
     - Run Y1, with the tracks and the fence change but the old SRAM view, already ended its whole
       global route without overflow (0 edges over, tightest area 129% near (455, 1104) um). The
       fence change accounts for the ring pins' entries. No cause is identified for the relief in
       north channel 5.
     - route logs of runs X5, Y1 and Y2
   * - F10
     - Every cut must keep 5% of its tracks free for the wires that repair and the engineering
       changes add, but the channel bound runs only on revision A's placed and clock-tree
       netlists. In a trial on run Y2's database the beam-edge change split nets with buffers in
       north channel 1.
     - medium
     - The channel bound now runs on each change stage's routed layout, an own check of the sign-off
       target (``eco1-channels``, ``revb-channels``), with the signal wires taken out in its
       session. In run R9 revision B kept 3.6% free on the north row and failed the 5%: its
       multiplexers tapped capture registers in the channels, with buffers there, and some of its
       gates stood just inside the macro row. The change stage now taps the copy of a signal
       nearest to the served pin and keeps new cells in the band between the macro rows unless
       more of their nets reach a macro row (runs V1 to V5).
     - release run R10: rounding change 5.9%, revision B 5.3% (R9: 3.6%, failed)
   * - E1
     - No bench had run the beam-edge bit: the frozen bench's ``+revision=B`` wrote CONTROL bit 1
       and kept revision A's register mask and expected statistics.
     - medium
     - The revision B bench patches write GEOMETRY bit 31, read it back with the new mask, take the
       rounded statistics, and add the runs ``rounding``, ``edges`` and ``edge_commits``.
     - revision B bench, all 13 runs in both simulators; 17 hand-made mutants of the changed
       lines caught
   * - E2
     - The frozen tables keep met5 and via4 of the grid, not the met4 straps, lower vias or rails.
     - medium
     - None. The router reroutes signal wires on met1 to met4, so a frozen met4 layer would fail on
       every change. The grid on those layers is judged by the grid and IR checks of each change's
       own sign-off run.
     - grid and ir checks of the two change runs
   * - E3
     - The ``except`` lists exempt whole units (the update, the ring node), wider than the removed
       cells they are there for, and the new registers are named with characters that a pattern
       may read as a class.
     - low
     - None yet. The frozen check reports each exempted item, and the cells added and moved are
       bounded by the goal of each change.
     - frozen check of the change runs
   * - E4
     - The change sizes in the plan (about 130 and 215 cells) are below the trial's 205 and 261,
       which include repair buffers and antenna diodes, and no spare cluster stands beside the
       structure windows, where 128 of the multiplexers go.
     - low
     - The measured sizes are given in the change runs' records. Spare clusters stay as frozen.
     - runs E0, E1 and E2
   * - E5
     - The beam-edge change starts from the rounding change's database, so it cannot be made on
       revision A alone.
     - low
     - None. The two changes are released together as revision B.
     - none
   * - E6
     - A firmware probe that writes GEOMETRY bit 31 to tell the revisions apart leaves the bit set
       on revision B, so the next commit turns replication on.
     - low
     - The interface specification says the probe must write GEOMETRY again before any commit.
     - none
   * - K1
     - The judged crosstalk bound put one factor on every net of a check, clock nets included, so a
       launch clock and its capture clock slowed down or sped up together and the bound could show
       no skew from crosstalk. Release 1.2's layouts miss the bound taken apart by 0.48 ns of setup
       and 0.45 ns of hold.
     - high
     - The bound doubles the coupling on late arrivals and grounds it on early ones in one scene,
       with the shared clock path's pessimism removed, and the route and change stages repair under
       it. The reading with one factor on every net stays in the report, unjudged.
     - crosstalk bound on run R10's layouts (fails), runs W1 to W8, run R11
   * - K2
     - The split reading was reported and not judged, runs R8 and R10 gave no figure for it, and
       the README's open list did not name it.
     - medium
     - It is the judged bound (K1), and its figures on R10's layouts are recorded.
     - runs W1 to W8 (R10 read again), run R11
   * - K3
     - The SRAM capture skew check read the coupling as extracted only. A capture clock that lags
       too far takes the unknown read data, and static timing cannot see it.
     - high
     - The check also reads each corner under the split, ``clk1`` early against the capture clocks
       late for the lag and the converse for the lead, less the spread where they part, on all three
       layouts, with the same limits.
     - SRAM capture skew on R10's layouts (passes) and on a bad input (fails), run R11
   * - K4
     - Glitch noise was not analysed. A glitch on a clock, a gated clock or an asynchronous reset is
       a functional failure, whatever the slack.
     - high
     - A glitch bound on each final layout (charge sharing and Devgan's metric, the smaller),
       judged on the clock, reset and SRAM control nets at the library's lower slew threshold. No
       layout holds it, after three kinds of attempt; the misses stand open with their figures.
     - glitch bound on R10's layouts, runs W4, W5 and G3, run R11 (open)
   * - K5
     - The plan's SRAM capture skew section said that the check had not been recorded in a run.
     - low
     - The section gives its figures.
     - runs R10 and R11
   * - K6
     - Ruled clock nets that cross a macro row's cut take three of its tracks each, which the channel
       bound did not count; counted, the north row kept 3.6% of its tracks free after the tree.
     - medium
     - The channel bound counts a ruled net by its rule's tracks, and the clock rule goes only on nets
       that stay in the band: 7.1% free.
     - runs W5 and W7, channel bound of run R11
   * - K7
     - Under the split the rounding change's stage closes setup short of its allowance: its paths in
       stage 1's update unit carry some 0.6 ns of logic more than revision A's, and the capture clock
       now runs early against the launch.
     - medium
     - A new register takes the clock leaf of its longest path's launch register, and rounds at the
       allowance grow and size cells only. The change still misses by 0.097 ns at 269 cells; the miss
       stands open.
     - runs C1 to C4, run R11 (open)
   * - K8
     - The clock rule, twice the least spacing, was said to free no track on met2 or met4, so the
       runs that tried it counted for nothing there. Read from the DEF, it freed none on met2 (56
       signal wires on a trunk's adjacent track) and did free the adjacent met3 and met4 tracks,
       which the floorplan declares at 0.615 um, not at the LEF's 0.92 um.
     - high
     - The rule's spacing is set per layer so that it frees the adjacent track on met1 to met4 at
       the declared and at the LEF's pitches, met3 and met4 are 0.42 um wide, and a check of the
       final DEF fails where another net runs on a ruled wire's adjacent track. The rule goes to
       every trunk but those into the north row, and each SRAM clock driver stands at its pin.
       The clock nets' coupling fell from 31.3% to 30.2%: most of a trunk's coupling is to the
       second track and to crossing wires.
     - clock rule check on R11 (fails on met2) and R12 (passes); runs X1 to X5, W17 to W20
   * - K9
     - The glitch bound is a screen: every neighbour switching at once, a large-signal holding
       resistance, no aggressor wire resistance, a threshold at the receiver's slew measurement
       point, and no word on whether a glitch propagates or upsets a register.
     - high
     - The screen stays as it is, an upper bound with its open rows. Every clock, reset and SRAM
       control net that it puts over its threshold is simulated in ngspice with the kit's models
       and cell netlists, and judged at its receivers (glitch simulation section); the screen must
       bound every simulated peak.
     - glitch simulation on the layouts of runs R11 and R12 (passes), and on a copy with one clock net's coupling scaled by 20 (fails)
   * - K10
     - Hold cells went from 954 (release 1.2) to 3,456 named at the top (3,597 in all), repaired
       under the split bound while the clock nets stayed 31% coupled.
     - medium
     - Hold cells are counted by the class of path that they serve. With the new clock network
       and the SRAM clock drivers at their pins, 2,437 remain: register pairs 1,108 (R11: 1,676),
       register to SRAM 249 (375), ports 121 (135), scan shift 956 (1,408). The rest against
       release 1.2 come from the split bound itself, which release 1.2 did not judge.
     - hold cell report on R10, R11 and R12
   * - K11
     - Revision B's frozen exceptions named ``load_slew8928``, a name that repair gave a buffer of
       revision A, which a rebuild can change.
     - medium
     - The change stage sweeps only cells that synthesis named or that the change adds. A cell
       that the layout added to revision A and that the change leaves unread stays in place with
       its input on its net, and the exceptions name no generated cell.
     - frozen check of revision B in runs W19 and R12
   * - K12
     - A scratch run rebuilt release 1.2's change folders from revision A's route before they were
       read, and a commit message claimed a pass that held for revision A only.
     - medium
     - Trials run in scratch folders or worktrees of their own, never in the build folder that a
       record reads. R10's change layouts were not rebuilt, so their SRAM capture skew and wire
       figures stay unread.
     - runs X1 to W20 and R12 (each in a folder of its own)
