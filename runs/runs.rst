Runs
====

One row per run that decided something. Slack is at ss_100C_1v60 in the ``func`` mode, with 5%
derates and 0.3 ns setup uncertainty; before the clock tree the clocks are ideal. Area is the
standard-cell area of the scan-inserted netlist. Each run has a record beside this table.

Overflow is what the global route ended with. Run X4 found that on revision A's final layout it
ended with 61 gcell edges over capacity, after routing met3 and met4 below their track pitch,
where the rows of X1 to X3, R2 and R3 had said 0; they are corrected. The other rows that say 0
were not read again: their logs were not kept.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um²)
     - record
   * - P1
     - draft of the layout stages, not committed
     - placement, global route
     - -0.18
     - -0.36
     - not run
     - 1,008 tracks
     - not run
     - 727,353
     - :doc:`p1-p3-channels`
   * - P2
     - draft of the layout stages, not committed
     - placement, global route
     - -0.16
     - -0.27
     - not run
     - 0
     - not run
     - 727,353
     - :doc:`p1-p3-channels`
   * - P3
     - 9521c85 (RTL uncommitted, see record)
     - placement, global route
     - -0.17
     - -0.44
     - not run
     - 0
     - not run
     - 727,353
     - :doc:`p1-p3-channels`
   * - L1 / S1
     - 62e4bbb
     - GDS, whole sign-off
     - +0.074
     - 0
     - +0.139
     - 0
     - 0 router, 24 npc.2 in the kit's DRC
     - 735,080 (placed, with buffers and taps)
     - :doc:`s1-first-signoff`
   * - L2 / S2
     - 98f72d2
     - GDS, whole sign-off
     - +0.773
     - 0
     - +0.147
     - 0
     - 0
     - 743,240 (placed)
     - :doc:`s2-s3-signoff`
   * - L4 / S3
     - 90b45e5
     - GDS, whole sign-off
     - +0.211
     - 0
     - +0.144
     - 0
     - 0
     - 730,010 (placed)
     - :doc:`s2-s3-signoff`
   * - G1a to G1c
     - 47e4eb3 to af55fad
     - GDS, IR drop with the supply at the strap ends
     - see record
     -
     -
     - 0
     - 0
     -
     - :doc:`g1-strap-end-supply`
   * - E0
     - 63d8ad9 (on the S3 database)
     - both engineering changes, sign-off frozen, equiv, routing, slack
     - +0.172
     - 0
     - +0.144
     - 0
     - 0
     - 205 and 261 cells added
     - :doc:`e0-eco-trial-s3`
   * - F1
     - draft
     - global route at the 4.90 mm² outline
     - -0.20 (placed)
     -
     - not run
     - 754 tracks
     - not run
     - 702,051
     - :doc:`f1-f3-outline`
   * - F2
     - draft
     - global route
     - -0.08 (placed)
     -
     - not run
     - 289 tracks
     - not run
     - 702,051
     - :doc:`f1-f3-outline`
   * - F3
     - af55fad
     - global route
     - 0.00 (placed)
     - 0
     - not run
     - 0
     - not run
     - 702,051
     - :doc:`f1-f3-outline`
   * - L5 to L12
     - af55fad to the landing commit
     - GDS, sign-off subsets and run S4
     - see record
     -
     -
     - 0
     - 0
     -
     - :doc:`l5-l12-closure`
   * - E1
     - db8162e (on layout L11)
     - both engineering changes, flow only
     - +0.007 (flow)
     -
     - +0.144 (flow)
     - 0
     - 0
     - 218 and 259 cells added
     - :doc:`e1-eco-l11`
   * - R1
     - ab6bf55, resumed at db8162e
     - release run, whole sign-off of revision A and both changes
     - +0.153
     - 0
     - +0.138
     - 0
     - 0
     - 737,677 (placed)
     - :doc:`r1-release`
   * - X1 to X3
     - e5692b7 to 3197612
     - GDS, sign-off subset
     - +0.078
     - 0
     - +0.146
     - 61 gcell edges (X4)
     - 0 router
     - 737,020 (placed)
     - :doc:`x1-x3-extraction`
   * - E2
     - fb39277 to 6d1bf83 (on layout X3)
     - both engineering changes, sign-off subsets
     - +0.058 and +0.062
     - 0
     - +0.146
     - 0
     - 0 router
     - 217 and 258 cells added, none moved
     - :doc:`e2-eco-x3`
   * - R2
     - e0145f1 (clean clone)
     - release run: revision A and both changes, whole sign-off and own checks
     - +0.078 (A), +0.058 (rounding), +0.062 (B)
     - 0
     - +0.146
     - 61 gcell edges (X4)
     - 0
     - 737,019 (placed, revision A)
     - :doc:`r2-release`
   * - R3
     - ab69189 (working checkout; database as R2's)
     - whole sign-off of revision B, corrected configuration
     - +0.062
     - 0
     - +0.146
     - revision A's 61 gcell edges (X4); the change's incremental route 185 edges over the router's adjusted capacity, all with free tracks (its log)
     - 0
     - 254 cells added, none moved
     - :doc:`r2-release`
   * - X4
     - dd736c2 (working checkout; databases as R2's)
     - measurement of the row cuts on the routed layout, channel bound by layer
     - +0.078
     - 0
     - +0.146
     - 61 gcell edges
     - 0 router
     - 737,019 (placed, revision A)
     - :doc:`x4-row-cut`
   * - R4
     - 7d3b264 (clean clone); release 1.0
     - release run: revision A and both changes, whole sign-off with the lock, own checks, release bars
     - +0.078 (A), +0.058 (rounding), +0.062 (B)
     - 0
     - +0.146
     - 61 gcell edges (layout as R2's, X4)
     - 0
     - 737,019 (placed, revision A)
     - :doc:`r4-release`
   * - X5
     - 49d08d4 with the upper layers' tracks at 0.615 um (trial, not adopted)
     - global route
     - +0.19 (global route)
     - 0
     - +0.15 (global route)
     - 48 gcell edges; the stage stopped
     - not run
     - placement of the trial
     - :doc:`x5-upper-tracks`
   * - Y1
     - afd6f5c's tracks and fence, working checkout (trial)
     - detailed routing of revision A
     - +0.075
     - 0
     - +0.094
     - 0 (whole global route)
     - 0 router
     - placement as Y2
     - :doc:`y1-y5-closure`
   * - Y2
     - Y1 and the SRAM view holding its inputs to 0.5 ns, working checkout (trial)
     - GDS of revision A; change stages tried on it
     - +0.056
     - 0
     - +0.144
     - 0 (whole global route)
     - 0 router
     - 4,134,191 design area at placement, with macros
     - :doc:`y1-y5-closure`
   * - Y3
     - Y2 and repair on doubled coupling (trial)
     - GDS of revision A
     - -0.495 under the crosstalk bound
     - -6.0 under the bound
     - +0.138
     - 0 (whole global route)
     - 0 router
     - as Y2
     - :doc:`y1-y5-closure`
   * - Y4
     - afd6f5c, working checkout
     - GDS of revision A and both changes
     - +0.344; -0.482 under the crosstalk bound
     - 0; -6.058 under the bound
     - +0.136
     - 0 (whole global route)
     - 0 router
     - 4,174,940 design area at the end, with macros
     - :doc:`y1-y5-closure`
   * - R5
     - 3d68364, then 6cb1661 (clean clone)
     - release run, stopped: revision A's sign-off failed the port skew (0.547 ns), the rounding change's too
     - +0.344 (A); -0.482 under the crosstalk bound
     - 0
     - +0.136
     - 0 (whole global route)
     - 0
     - as Y4
     - :doc:`r5-release`
   * - Y5
     - Y4 with chains that end on the main tree, scratch clone
     - GDS of revision A; sign-off's clock, slack and electrical checks
     - +0.393; -0.158 under the crosstalk bound
     - 0; -1.453 under the bound
     - +0.110
     - 0 (whole global route)
     - 0 router
     - placement of the trial
     - :doc:`y1-y5-closure`
   * - R6
     - e7b3e50, then f9b65dc (clean clone)
     - release run: SIGNOFF PASS on all three; the floorplan and scan check failed on the chains
     - +0.393 (A), +0.015 (rounding); -0.158 and -0.807 under the crosstalk bound
     - 0
     - +0.110
     - 0 (whole global route)
     - 0
     - 741,913 (A, sign-off)
     - :doc:`r6-release`
   * - R7
     - b870b37 (clean clone)
     - release run: SIGNOFF PASS on all three and every own check, with the crosstalk rows open; no release bars run
     - +0.393 (A), +0.015 (rounding); -0.158 and -0.807 under the crosstalk bound
     - 0
     - +0.110
     - 0 (whole global route)
     - 0
     - 741,913 (A, sign-off)
     - :doc:`r7-release`
   * - Y6
     - route and change stages time as sign-off does, scratch clone from Y5's clock tree
     - final layouts of all three; crosstalk bound and SRAM slew
     - +0.415; +0.048 under the crosstalk bound
     - 0 under the bound
     - +0.106
     - 0 (whole global route)
     - 0 router
     - not measured
     - :doc:`y6-timing-view`
   * - R8
     - e0c019a (clean clone); release 1.1
     - release run: SIGNOFF PASS on all three with the lock, every own check, release bars on both revisions
     - +0.416 (A), +0.016 (rounding, B); +0.048 (A) and -0.648 (rounding, B) under the crosstalk bound
     - 0
     - +0.106
     - 0 (whole global route)
     - 0
     - 741,992 (A, sign-off)
     - :doc:`r8-release`
   * - Z1 to Z5
     - working tree from 0ae9684 to 5728bc0; change stages on release 1.1's revision A
     - both change stages, the rounding change's finish and crosstalk bound (Z1, Z4)
     - +0.415 as extracted; rounding change +0.016 (Z1) and +0.032 (Z4, Z5) under the crosstalk
       bound; revision B +0.004 with 335 cells (Z1), -0.118 at the allowance (Z5)
     - 0 under the bound for the rounding change
     - +0.097
     - not read (run R9 reads it)
     - 0 router (Z3's revision B stopped with 10,374)
     - not measured
     - :doc:`z1-z5-change-timing`
   * - R9
     - 5728bc0 (clean clone)
     - make signoff: SIGNOFF PASS on all three with the lock; every own check but revision B's
       channel bound (3.6% free on the north row)
     - +0.416 (A, rounding, B); under the crosstalk bound +0.048 (A), +0.032 (rounding), -0.096
       (B, open)
     - -0.531 under the bound (B)
     - +0.104
     - 0 (whole global route)
     - 0
     - 741,992 (A, sign-off)
     - :doc:`r9-change-timing`
   * - V1 to V5
     - working tree from 5dd3e77 to 65125dc; change stages on release 1.1's revision A
     - both change stages (V4, V5: the rounding change and its finish rebuilt first), channel bound
       on each routed stage
     - +0.415 as extracted; under the crosstalk bound revision B +0.010 (V2), +0.006 (V3), +0.003
       (V4, V5), the rounding change +0.010 (V4)
     - 0 under the bound (V2 to V5)
     - +0.105
     - not read (run R10 reads it)
     - 0 router (V1 stopped in legalization)
     - not measured
     - :doc:`v1-v5-change-placement`
   * - R10
     - bf4f673 (clean clone); release 1.2
     - release run: SIGNOFF PASS on all three with the lock, every own check with the pending list
       empty, release bars on both revisions
     - +0.416 (A, rounding, B); under the crosstalk bound +0.048 (A), +0.010 (rounding), +0.003 (B)
     - 0, also under the bound
     - +0.104
     - 0 (whole global route)
     - 0
     - 741,992 (A, sign-off)
     - :doc:`r10-release`
   * - W1 to W3
     - trials of 9c14d71's clock rule, not committed
     - global route of revision A
     - not reached
     - not reached
     - not reached
     - 5 gcell edges (W1), 1 (W2, W3)
     - not reached
     - not read
     - :doc:`w1-w8-clock-network`
   * - W4 to W8
     - trials of 9c14d71's clock network; W8 is its flow
     - final layout of revision A
     - under the split bound -0.038 (W4), +0.039 (W5), -0.035 (W6), -0.030 (W7), +0.013 (W8)
     - W8: 0, also under the bound
     - W8: +0.157 as extracted, +0.024 under the bound (fast)
     - 0
     - 0 router violations
     - not read
     - :doc:`w1-w8-clock-network`
   * - G1 to G3
     - trials of the glitch bound's attempts, not committed
     - global route (G1, G2), final layout (G3)
     - G3: -0.294 under the split bound
     - not read
     - G3: +0.055 under the bound (fast)
     - 1 gcell edge (G1, G2), 0 (G3)
     - 0 router violations (G3)
     - not read
     - :doc:`w1-w8-clock-network`
   * - C1 to C4
     - trials of the change stage; C4 is 9c14d71's
     - the rounding change's final layout (C4 also revision B)
     - under the split bound -0.130 (C1), -0.134 (C2), -0.007 (C3), -0.097 (C4; revision B -0.121)
     - C4: -0.258 (revision B -0.791)
     - C4: +0.024 under the bound (fast)
     - 0
     - 0 router violations
     - not read
     - :doc:`w1-w8-clock-network`
   * - R11
     - d35dc75 (clean clone); revision B's sign-off again with f81225d
     - make signoff: SIGNOFF PASS on revision A and the rounding change, revision B failed the frozen check, then
       passed (30) with f81225d; every
       own check passed with two crosstalk rows and 27 glitch rows open
     - +0.498 (A), +0.358 (rounding), +0.358 (B); under the split bound +0.013 (A), -0.097
       (rounding), -0.121 (B), open
     - 0 as extracted; under the bound 0 (A), -0.258 (rounding), -0.791 (B)
     - +0.157 (A), +0.152 (rounding and B); +0.024 under the bound
     - 0 (whole global route)
     - 0
     - 762,249 (A, sign-off)
     - :doc:`r11-signoff`
   * - X1 to X5
     - trials of the per-layer clock rule, not committed
     - global route of revision A (X3 to the route stage's first round)
     - at global route +0.28 (X1), 0.00 (X2), +0.13 (X3), -0.15 (X4), +0.27 (X5)
     - not read
     - at global route +0.08 (X1), +0.09 (X2), +0.06 (X3), +0.09 (X4, X5)
     - 0, but 2 gcell edges (X2)
     - not reached
     - not read
     - :doc:`x1-w20-clock-rule`
   * - W17 to W20
     - trials of the clock rule and the change stage; W20 is b1170bb's flow
     - final layouts of revision A and both changes
     - under the split bound +0.044 (W17), +0.040 (W19), +0.017 (W20); W20's changes +0.009 and +0.000
     - 0 under the bound (W19, W20)
     - under the bound +0.016 (W17), +0.033 (W19), +0.019 (W20)
     - 0
     - 0 router violations
     - not read
     - :doc:`x1-w20-clock-rule`
   * - R12
     - b1170bb (clean clone)
     - make signoff: SIGNOFF PASS on revision A (28), the rounding change (30) and revision B (30);
       every own check passed with the glitch screen's 27 rows open; release bars passed on both revisions
     - +0.872 (A), +0.581 (rounding and B); under the split bound +0.017 (A), +0.009 (rounding), +0.000 (B)
     - 0 as extracted and under the bound
     - +0.157 (A), +0.152 (rounding and B); under the bound +0.019, +0.019 and +0.027
     - 0 (whole global route)
     - 0
     - 778,619 (A, sign-off)
     - :doc:`r12-release`
   * - X6
     - 68c29dd in a scratch worktree (release 1.3's flow on the input change)
     - final layouts of revision A and both changes
     - under the split bound -0.827 (A), -0.273 (rounding), -0.157 (B); +0.238 as extracted (A)
     - -10.461 under the bound (A)
     - +0.159 (A); +0.049 under the bound
     - 0
     - 0 router violations
     - not read
     - :doc:`x6-x7-route-margin`
   * - X7, W21, E1
     - probes of the first repairs' margin (8b2f94c's route stage; E1 is 489f287's change stage)
     - X7 the route stage; W21 revision A and the rounding change; E1 the rounding change
     - under the split bound +0.102 (W21 A), -0.042 (W21 rounding), +0.017 (E1 rounding)
     - 0 under the bound (W21 A, E1)
     - under the bound +0.135 (W21 A), +0.071 (E1)
     - 0
     - 0 router violations
     - not read
     - :doc:`x6-x7-route-margin`
   * - R13
     - e03897b (clean clone); revision B's sign-off again at 35761db
     - make signoff: SIGNOFF PASS on revision A (29) and the rounding change (30); revision B SIGNOFF
       FAIL (29 passed, clock slew 268 ps on one leaf); own checks passed but both changes' channel
       bound (north row 4.98% and 4.5% free), listed open at 35761db; release bars not run
     - +0.622 (A), +0.548 (rounding and B); under the split bound +0.102 (A), +0.016 (rounding), +0.048 (B)
     - 0 as extracted and under the bound
     - +0.159 (A, rounding and B); under the bound +0.135, +0.135 and +0.013
     - 0 (whole global route)
     - 0
     - 783,222 (A, sign-off)
     - :doc:`r13-release`
   * - W23
     - d9a575d (change stage with the mended clock walk), on R13's revision A
     - both changes rebuilt; the rounding change equals R13's; revision B's sign-off passes every item
       but its two stale clock slew rows (worst clock slew 128.1 ps)
     - +0.548 (B); under the split bound +0.067 (B)
     - 0 as extracted and under the bound
     - +0.159 (B); under the bound +0.134
     - not read
     - 0
     - 786,257 (B, sign-off)
     - :doc:`r14-release`
   * - R14
     - 021fa4b (clean clone)
     - make signoff: SIGNOFF PASS on revision A (29), the rounding change (30) and revision B (30);
       every own check passed, both changes' channel bound reported open by its pending rows;
       release bars passed on all three (30, 31 and 31)
     - +0.622 (A), +0.548 (rounding and B); under the split bound +0.102 (A), +0.016 (rounding), +0.067 (B)
     - 0 as extracted and under the bound
     - +0.159 (A, rounding and B); under the bound +0.135, +0.135 and +0.134
     - 0 (whole global route)
     - 0
     - 783,222 (A, sign-off)
     - :doc:`r14-release`
