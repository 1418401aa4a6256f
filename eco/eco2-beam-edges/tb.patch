--- a/tb/README.rst
+++ b/tb/README.rst
@@ -82,6 +82,20 @@
        checker that saturates at zero and full scale. Each output frame and both stages' sums must
        equal this revision's model, and the other revision's frame and sums must differ from them.
        The run prints each stage's mean and its shift against the other revision.
+   * - ``edges``
+     - GEOMETRY's reset value, and writes with EDGE_REPLICATE set and clear, alone and with the
+       fields beside it, read back. Random and phantom frames of 4 x 16 and 256 x 16 with the bit
+       set, clear and set again, each against its twin case with the other value of the bit. A
+       write of the bit without a commit, which must change no output. A pixel reset, after which
+       GEOMETRY keeps the bit and a new commit delivers it. A ring reset in a frame after a commit
+       with the bit set, after which GEOMETRY reads its default and the frame and the two after it
+       are still replicated, until a set with the bit clear is committed.
+   * - ``edge_commits``
+     - Commits that change EDGE_REPLICATE alone on a 12 x 64 random frame: back to back in both
+       directions, then twelve pairs of frames with the commit in the window between the two
+       stages' frame starts, at a random sample of the frame, and in its flush. Each frame must
+       keep the rule of the set that stage 0 applied at its start, in both stages. Seeds 1 and 2
+       commit at different samples.
    * - ``unknown``
      - The four-state rule below. It is not one of the runs in ``design.json``.
 
@@ -196,11 +210,105 @@
 
 The bench holds ``scan_en`` and ``test_mode`` low and does not look at ``scan_out``, because the
 stitched netlist drives it from the scan chains. Every run but ``back_to_back`` needs the default
-``STAGES`` = 2. It checks the revision whose expected data stand in its case folder.
-``+revision=B`` sets the EDGE_REPLICATE bit with every COMMIT and requires revision B cases, which
-the case list holds for a few images only.
+``STAGES`` = 2. ``+revision=A`` or ``+revision=B`` (the default) names the revision of the RTL,
+which decides only whether GEOMETRY stores EDGE_REPLICATE. A case marked B in a case list is
+committed with the bit set, and its expected data must have been written for the revision of the
+RTL, in which revision A mirrors it. Twin cases that differ only in the bit must give different
+frames in revision B and the same frames in revision A, or the run fails.
 
 A final sum one step below a half code (S mod 2^20 = 2^19 - 1) needs an odd time step, and then
 occurs at about one sample in 2^20, so no frame of the top-level runs is known to reach it. Only
 ``osrad_rounding_tb`` checks it. An exact half code needs F = 4096 (mod 8192) at T = 128, which the
 top-level frames at that time step meet only where the image happens to give it.
+
+Revision B
+----------
+
+The make rules in ``eco/bench.mk`` build each copy from revision A's RTL and bench with the
+patches of ``eco/``, write its cases with the reference model, and run the bench in it.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 25 75
+
+   * - rule
+     - runs
+   * - ``make eco1-tb``
+     - the rounding change alone: the runs of ``design.json``, ``rounding`` and
+       ``osrad_rounding_tb``
+   * - ``make revb-tb``
+     - both changes: the runs of ``design.json``, ``rounding``, ``edges``, ``edge_commits`` (seeds 1
+       and 2) and ``osrad_rounding_tb``
+   * - ``make reva-bench``
+     - revision A's RTL under this bench with ``+revision=A`` and revision A's expected data, every
+       run above
+   * - ``make revb-verilator``
+     - the bench of the revision B copy built in Verilator, as the sign-off command runs it, and
+       every top-level run of ``make revb-tb``
+   * - ``make eco-mutants``
+     - the mutants below, each in its own copy of revision B's RTL
+
+Each mutant changes one line of revision B's changed RTL (``eco/*/tb-mutants.txt``) and is run
+through every top-level run of ``make revb-tb`` and ``osrad_rounding_tb``. The rule fails when a
+mutant changes no line or more than one, and when one passes every run. The table gives the runs
+that failed on each mutant in ``make eco-mutants`` with these patches, all 17 of them caught.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 25 40 35
+
+   * - mutant
+     - change
+     - failing runs
+   * - ``round_quarter``
+     - half code added as 2^18
+     - every run and ``osrad_rounding_tb``
+   * - ``round_whole``
+     - half code added as 2^20
+     - every run and ``osrad_rounding_tb``
+   * - ``round_below_half``
+     - half code added as 2^19 - 1
+     - ``rounding``, ``edges``, ``workload``, ``osrad_rounding_tb``
+   * - ``round_above_half``
+     - half code added as 2^19 + 1
+     - ``osrad_rounding_tb``
+   * - ``full_scale_wraps``
+     - full-scale saturation from 2^17 codes, so that 65536 wraps to 0
+     - ``rounding``, ``edges``, ``edge_commits``, ``stalls`` (seed 2), ``commits``, ``registers``,
+       ``osrad_rounding_tb``
+   * - ``zero_wraps``
+     - no saturation at zero
+     - every run and ``osrad_rounding_tb``
+   * - ``window_top_inverted``
+     - image window, first beam: mirror and replicate swapped
+     - every top-level run
+   * - ``window_bottom_mirrors``
+     - image window, last beam: always mirrored
+     - ``edges``, ``edge_commits``
+   * - ``structure_top_mirrors``
+     - structure window, first beam: always mirrored
+     - ``edges``, ``edge_commits``
+   * - ``structure_bottom_inverted``
+     - structure window, last beam: mirror and replicate swapped
+     - every top-level run
+   * - ``window_stage1_mirrors``
+     - EDGE_REPLICATE not carried to stage 1's image window
+     - ``edges``, ``edge_commits``
+   * - ``structure_stage1_mirrors``
+     - EDGE_REPLICATE not carried to stage 1's structure window
+     - ``edges``, ``edge_commits``
+   * - ``window_delivered_set``
+     - image window takes the bit from the stage's incoming set, not the applied one
+     - ``edges``, ``edge_commits``
+   * - ``ring_not_stored``
+     - a GEOMETRY write stores 0 in EDGE_REPLICATE
+     - ``edges``, ``edge_commits``, ``registers``
+   * - ``ring_reads_zero``
+     - GEOMETRY reads EDGE_REPLICATE as 0
+     - ``edges``, ``registers``
+   * - ``ring_resets_set``
+     - ring reset sets EDGE_REPLICATE
+     - ``edges``, ``resets``, ``registers``
+   * - ``set_drops_bit``
+     - EDGE_REPLICATE left out of the committed set
+     - ``edges``, ``edge_commits``
--- a/tb/osrad_tb.sv
+++ b/tb/osrad_tb.sv
@@ -244,8 +244,6 @@
     end
     if (case_loaded[id])
       return id;
-    if (case_revision[id] != revision)
-      fail($sformatf("case %s is revision %s, the run checks revision %s", name, case_revision[id], revision));
     size = case_beams[id] * case_samples[id];
     if (pool_used + size > POOL) begin
       fail($sformatf("case %s does not fit the expected-data pool", name));
@@ -276,7 +274,7 @@
   endfunction
 
   function automatic bit same_set(input int a, input int b);
-    return case_beams[a] == case_beams[b] && case_samples[a] == case_samples[b]
+    return case_beams[a] == case_beams[b] && case_samples[a] == case_samples[b] && case_revision[a] == case_revision[b]
         && case_t0[a] == case_t0[b] && case_q0[a] == case_q0[b]
         && case_t1[a] == case_t1[b] && case_q1[a] == case_q1[b]
         && case_cc[a] == case_cc[b] && case_y0[a] == case_y0[b] && case_y1[a] == case_y1[b]
@@ -756,7 +754,7 @@
 
   function automatic logic [31:0] reg_mask(input int offset);
     case (offset)
-      GEOMETRY: return 32'h03ff_01ff;
+      GEOMETRY: return revision == "B" ? 32'h83ff_01ff : 32'h03ff_01ff;
       RECT_BEAMS: return 32'h00ff_00ff;
       RECT_SAMPLES: return 32'h01ff_01ff;
       COHERENCE: return 32'h0000_00ff;
@@ -829,11 +827,16 @@
     repeat (count) @(negedge ring_clk);
   endtask
 
+  // a case of revision B in the case list sets EDGE_REPLICATE, which revision A drops
+  function automatic logic [31:0] geometry_word(input int id);
+    return {case_revision[id] == "B", 5'd0, 10'(case_samples[id]), 7'd0, 9'(case_beams[id])};
+  endfunction
+
   task automatic configure(input int id);
     int ids [$];
     logic [31:0] answer;
     bit answered;
-    ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(GEOMETRY)}, {6'd0, 10'(case_samples[id]), 7'd0, 9'(case_beams[id])}));
+    ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(GEOMETRY)}, geometry_word(id)));
     ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(RECT_BEAMS)}, {8'd0, 8'(case_y1[id]), 8'd0, 8'(case_y0[id])}));
     ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(RECT_SAMPLES)}, {7'd0, 9'(case_x1[id]), 7'd0, 9'(case_x0[id])}));
     ids.push_back(ring_post(1'b1, 1'b0, {NODE, 8'(COHERENCE)}, 32'(case_cc[id])));
@@ -846,7 +849,7 @@
       if (!answered)
         fail("a configuration write was aborted");
     end
-    reg_model[GEOMETRY / 4] = {6'd0, 10'(case_samples[id]), 7'd0, 9'(case_beams[id])};
+    reg_model[GEOMETRY / 4] = geometry_word(id) & reg_mask(GEOMETRY);
     reg_model[RECT_BEAMS / 4] = {8'd0, 8'(case_y1[id]), 8'd0, 8'(case_y0[id])};
     reg_model[RECT_SAMPLES / 4] = {7'd0, 9'(case_x1[id]), 7'd0, 9'(case_x0[id])};
     reg_model[COHERENCE / 4] = 32'(case_cc[id]);
@@ -858,7 +861,7 @@
   endtask
 
   function automatic logic [31:0] commit_word();
-    return revision == "B" ? 32'd3 : 32'd1;
+    return 32'd1;
   endfunction
 
   task automatic wait_commit_idle();
@@ -2208,6 +2211,205 @@
     check_no_drops();
   endtask
 
+  // beam edges: a case with EDGE_REPLICATE clear and its twin with the bit set share one input; their
+  // expected frames differ at the first and the last beam in revision B and are the same in revision A
+  function automatic int beam_differs(input int clear, input int set, input int beam);
+    int width;
+    int differ;
+    width = case_samples[clear];
+    differ = 0;
+    for (int x = 0; x < width; x++) begin
+      if (out_pool[case_offset[clear] + beam * width + x][15:0] != out_pool[case_offset[set] + beam * width + x][15:0])
+        differ++;
+    end
+    return differ;
+  endfunction
+
+  task automatic check_twins(input int clear, input int set);
+    int first;
+    int last;
+    int total;
+    if (case_revision[clear] != "A" || case_revision[set] != "B"
+        || case_beams[clear] != case_beams[set] || case_samples[clear] != case_samples[set])
+      fail($sformatf("bench: %s and %s are not a clear and a set twin", case_name[clear], case_name[set]));
+    for (int i = 0; i < case_beams[clear] * case_samples[clear]; i++) begin
+      if (in_pool[case_offset[clear] + i] != in_pool[case_offset[set] + i]) begin
+        fail($sformatf("bench: %s and %s differ in their input", case_name[clear], case_name[set]));
+        break;
+      end
+    end
+    first = beam_differs(clear, set, 0);
+    last = beam_differs(clear, set, case_beams[clear] - 1);
+    total = 0;
+    for (int beam = 0; beam < case_beams[clear]; beam++)
+      total += beam_differs(clear, set, beam);
+    note($sformatf("%s and %s: %0d output samples differ, %0d in the first beam and %0d in the last", case_name[clear],
+                   case_name[set], total, first, last));
+    if (revision == "B" && (first == 0 || last == 0))
+      fail($sformatf("bench: %s and %s do not differ at both edges", case_name[clear], case_name[set]));
+    if (revision == "A" && total != 0)
+      fail($sformatf("bench: %s and %s differ, but revision A has no EDGE_REPLICATE", case_name[clear], case_name[set]));
+  endtask
+
+  // GEOMETRY over the ring: EDGE_REPLICATE is stored in revision B only, and the other fields in both
+  task automatic check_geometry_write(input logic [31:0] word);
+    logic [31:0] data;
+    reg_write(GEOMETRY, word);
+    reg_read(GEOMETRY, data);
+    if (data[31] !== (revision == "B" && word[31]))
+      fail($sformatf("GEOMETRY written %h reads EDGE_REPLICATE %b in revision %s", word, data[31], revision));
+    if (data !== (word & reg_mask(GEOMETRY)))
+      fail($sformatf("GEOMETRY written %h reads %h", word, data));
+  endtask
+
+  task automatic test_edges();
+    int min_clear;
+    int min_set;
+    int tall_clear;
+    int tall_set;
+    int tag;
+    logic [31:0] data;
+    min_clear = load_case("edge_min_clear");
+    min_set = load_case("edge_min_set");
+    tall_clear = load_case("edge_tall_clear");
+    tall_set = load_case("edge_tall_set");
+    check_twins(min_clear, min_set);
+    check_twins(tall_clear, tall_set);
+    power_up(1'b0);
+
+    // reset value, then the bit with and without the fields beside it
+    reg_read(GEOMETRY, data);
+    if (data !== reg_default(GEOMETRY))
+      fail($sformatf("GEOMETRY reads %h after the ring reset", data));
+    check_geometry_write(32'h8000_0000 | reg_default(GEOMETRY));
+    check_geometry_write(32'hffff_ffff);
+    check_geometry_write(32'h8000_0000);
+    check_geometry_write(32'h7fff_ffff);
+    check_geometry_write(geometry_word(min_set));
+    check_geometry_write(geometry_word(min_clear));
+    check_all_registers();
+
+    // replication with the bit set and mirroring with it clear, at the minimum and the maximum height
+    start(min_set);
+    stats_base();
+    fork
+      stats_monitor(5);
+    join_none
+    play('{min_set, min_clear, min_set}, 1'b1);
+    play('{tall_set, tall_clear, tall_set}, 1'b1);
+
+    // a write without a commit changes no output
+    start(min_clear);
+    reg_write(GEOMETRY, geometry_word(min_set));
+    wait_ring(8);
+    tag = send_frame(min_clear, 0, -1, 1'b0);
+    expect_frame(min_clear, -1, tag);
+    stats_expect_frame(min_clear);
+    wait_frame(tag, frame_limit(min_clear));
+    commit();
+    current_set = min_set;
+    play('{min_set}, 1'b1);
+    settle();
+    stats_finish();
+    check_no_drops();
+
+    // a pixel reset keeps the register, and the next commit delivers the bit again
+    pixel_reset(4);
+    wait_ring(4);
+    reg_check(GEOMETRY);
+    recommit(2);
+    tag = send_frame(min_set, 0, -1, 1'b0);
+    expect_frame(min_set, -1, tag);
+    wait_frame(tag, frame_limit(min_set));
+
+    // a ring reset in a frame after a commit with the bit set: GEOMETRY reads its default, and the stages
+    // keep replicating until a set with the bit clear is applied
+    tag = send_frame(min_set, 0, -1, 1'b0);
+    expect_frame(min_set, -1, tag);
+    wait_accepted(tag, pick(1, case_beams[min_set] * case_samples[min_set] - 1));
+    ring_reset(4);
+    wait_ring_ready();
+    reg_check(GEOMETRY);
+    wait_frame(tag, frame_limit(min_set));
+    for (int k = 0; k < 2; k++) begin
+      tag = send_frame(min_set, 0, -1, 1'b0);
+      expect_frame(min_set, -1, tag);
+      wait_frame(tag, frame_limit(min_set));
+    end
+    start(min_clear);
+    tag = send_frame(min_clear, 0, -1, 1'b0);
+    expect_frame(min_clear, -1, tag);
+    wait_frame(tag, frame_limit(min_clear));
+    settle();
+    check_no_drops();
+  endtask
+
+  // commits that change EDGE_REPLICATE alone, back to back, inside the window between the two stages'
+  // frame starts and at random points of a frame up to its flush; each frame keeps the rule of the set
+  // that stage 0 applied at its start, in both stages
+  task automatic test_edge_commits();
+    int clear;
+    int set;
+    int width;
+    int size;
+    int older;
+    int newer;
+    int swap;
+    int tags [$];
+    real commit_ns;
+    logic [31:0] status;
+    clear = load_case("edge_flip_clear");
+    set = load_case("edge_flip_set");
+    check_twins(clear, set);
+    width = case_samples[clear];
+    size = case_beams[clear] * width;
+    power_up(1'b0);
+    start(set);
+    stats_base();
+    fork
+      stats_monitor(8);
+    join_none
+    play('{set, clear, set, set, clear, clear, set}, 1'b1);
+
+    older = set;
+    newer = clear;
+    for (int round = 0; round < 12; round++) begin
+      tags.delete();
+      tags.push_back(send_frame(older, 0, -1, 1'b0));
+      tags.push_back(send_frame(newer, 0, -1, 1'b0));
+      expect_frame(older, -1, tags[0]);
+      expect_frame(newer, -1, tags[1]);
+      stats_expect_frame(older);
+      stats_expect_frame(newer);
+      if (round < 4) begin
+        wait_accepted(tags[0], pick(3, width));
+      end else if (round < 8) begin
+        wait_accepted(tags[0], pick(width, size));
+      end else begin
+        wait_accepted(tags[0], size);
+        wait_px(pick(0, 2 * width));
+      end
+      configure(newer);
+      reg_write(CONTROL, commit_word());
+      commit_ns = $realtime;
+      wait_commit_idle();
+      reg_read(STATUS, status);
+      if (status[2] !== 1'b1)
+        fail($sformatf("STATUS reads %h: the set committed during a frame is not pending", status));
+      wait_frame(tags[0], frame_limit(older));
+      if (round < 4 && commit_ns + 2 * ring_period_ns > first_accept_ns[tags[0]]
+          + (first_out_cycle[tags[0]] - first_accept_cycle[tags[0]] - 3 * width - 39) * period_ns)
+        fail("bench: the commit did not land before stage 1 started the frame");
+      wait_frame(tags[1], frame_limit(newer));
+      swap = older;
+      older = newer;
+      newer = swap;
+    end
+    settle();
+    stats_finish();
+    check_no_drops();
+  endtask
+
   // four-state rule: no control output is unknown once its domain's reset has acted
   task automatic test_unknown();
     int a;
@@ -2256,7 +2458,9 @@
     if (!$value$plusargs("cases=%s", case_folder))
       case_folder = "tests/cases";
     if (!$value$plusargs("revision=%s", revision))
-      revision = "A";
+      revision = "B";
+    if (revision != "A" && revision != "B")
+      fail($sformatf("revision %s is neither A nor B", revision));
     rng_test = 32'h9e3779b9 ^ (seed * 32'h01000193);
     rng_in = 32'h85ebca6b ^ (seed * 32'h00010001);
     rng_out = 32'hc2b2ae35 ^ (seed * 32'h00100101);
@@ -2326,7 +2530,8 @@
     case_count = 0;
     read_case_list({case_folder, "/cases.txt"});
     read_case_list({case_folder, "/eco_cases.txt"});
-    $display("bench: test %s, seed %0d, pixel clock %0.3f ns, ring clock %0.4f ns", test_name, seed, period_ns, ring_period_ns);
+    $display("bench: test %s, seed %0d, revision %s, pixel clock %0.3f ns, ring clock %0.4f ns", test_name, seed, revision,
+             period_ns, ring_period_ns);
     case (test_name)
       "workload": test_workload();
       "back_to_back": test_back_to_back();
@@ -2337,6 +2542,8 @@
       "registers": test_registers();
       "resets": test_resets();
       "rounding": test_rounding();
+      "edges": test_edges();
+      "edge_commits": test_edge_commits();
       "unknown": test_unknown();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
