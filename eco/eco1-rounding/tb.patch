--- a/tb/README.rst
+++ b/tb/README.rst
@@ -12,6 +12,14 @@
 ``tests/cases/``. The bench reads the list and the files of the cases that a run uses, and fails
 when a file is missing or short.
 
+This copy of the bench belongs to revision B and runs in a copy of the RTL with the engineering
+changes applied. There the case folder holds the expected data of that copy's revision, and the bench
+also reads ``eco_cases.txt`` in it, the case list of the changes. Its expected data are written for
+the copy's revision into the case folder and for the other revision into its ``contrast/``
+subfolder, which the ``rounding`` run compares against. The case folder is ``tests/cases`` under the
+folder in which the bench runs, or the folder that ``+cases=DIR`` names (``build/revb/tests/cases``
+for a run from the project's root).
+
 Runs
 ----
 
@@ -59,7 +67,9 @@
    * - ``statistics``
      - A 16 x 512 frame whose rectangle ends eight beams before the last beam. The bench polls
        stage 1's sequence number, reads the sums, computes the next speckle scale
-       (4096 · variance / mean²) and commits it for both stages before the next frame starts. The
+       (4096 · variance / mean²) and commits it for both stages before the next frame starts. That
+       scale depends on the rounding of the update, so the next frame is ``stats_b`` or
+       ``stats_b_round``, whichever carries the scale of the expected sums. The
        shadow across a new arrival, two dropped sets while the ring is held in reset, an empty
        rectangle and a rectangle past the frame.
    * - ``registers``
@@ -67,6 +77,11 @@
        multiples of four, 300 pipelined requests for this node, other nodes and done requests,
        requests presented while ``ring_in_ready`` is low, and frames of 4 x 16, 256 x 16, 4 x 512
        and beam-edge images.
+   * - ``rounding``
+     - Three whole-frame rectangles: a 32 x 128 phantom at T = 128, a random frame and a 3 x 3
+       checker that saturates at zero and full scale. Each output frame and both stages' sums must
+       equal this revision's model, and the other revision's frame and sums must differ from them.
+       The run prints each stage's mean and its shift against the other revision.
    * - ``unknown``
      - The four-state rule below. It is not one of the runs in ``design.json``.
 
@@ -128,6 +143,33 @@
      - The first accepted sample and the moment the second frame's first eight beams have left,
        the window for the power figure.
 
+Rounding of the update
+----------------------
+
+``osrad_rounding_tb`` drives the update unit alone and checks the rounding final adder of
+revision B. Every stencil is fed as three columns without edge flags and checked five steps after
+its last column. The expected values come from the block specification's rounding formula, except
+where a source is named.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 70
+
+   * - stencils
+     - contents
+   * - rounding table
+     - The nine rows of the specification's table at T = 128, with their revision B values typed
+       in: half codes of either sign, one step of F·T below and beyond them, rounding to zero and to
+       full scale, and both saturations.
+   * - half codes at T = 1
+     - F·T = ±(2^19 - 1), ±2^19 and ±(2^19 + 1), each at I(0,0) = 0, 1, 100, 65534 and 65535.
+   * - model vectors
+     - The update vectors of the reference model (``make unit-vectors``) that are marked for the
+       rounding revision, with the model's result. Those of the truncating revision are skipped.
+   * - random stencils
+     - 4,000 stencils at the corners of the sample and coefficient ranges, where both saturations
+       are frequent.
+
 Four-state rule
 ---------------
 
@@ -154,5 +196,11 @@
 
 The bench holds ``scan_en`` and ``test_mode`` low and does not look at ``scan_out``, because the
 stitched netlist drives it from the scan chains. Every run but ``back_to_back`` needs the default
-``STAGES`` = 2. It checks revision A. ``+revision=B`` sets the EDGE_REPLICATE bit with every
-COMMIT and requires revision B cases, which the case list holds for a few images only.
+``STAGES`` = 2. It checks the revision whose expected data stand in its case folder.
+``+revision=B`` sets the EDGE_REPLICATE bit with every COMMIT and requires revision B cases, which
+the case list holds for a few images only.
+
+A final sum one step below a half code (S mod 2^20 = 2^19 - 1) needs an odd time step, and then
+occurs at about one sample in 2^20, so no frame of the top-level runs is known to reach it. Only
+``osrad_rounding_tb`` checks it. An exact half code needs F = 4096 (mod 8192) at T = 128, which the
+top-level frames at that time step meet only where the image happens to give it.
--- /dev/null
+++ b/tb/osrad_rounding_tb.sv
@@ -0,0 +1,275 @@
+module osrad_rounding_tb;
+  import osrad_pkg::*;
+
+  logic        clk = 1'b0;
+  logic [15:0] img_b2;
+  logic [15:0] img_b3;
+  logic [15:0] img_b4;
+  logic [29:0] tensor_b2;
+  logic [29:0] tensor_b3;
+  logic [29:0] tensor_b4;
+  logic        top;
+  logic        bottom;
+  logic        first;
+  logic        last;
+  logic [7:0]  time_step;
+  logic [15:0] value;
+
+  osrad_update dut (.*);
+
+  always #5 clk = ~clk;
+
+  int unsigned state = 32'h3c6ef372;
+
+  function automatic int unsigned next_random();
+    state ^= state << 13;
+    state ^= state >> 17;
+    state ^= state << 5;
+    return state;
+  endfunction
+
+  function automatic int below(int n);
+    return int'(next_random() % n);
+  endfunction
+
+  // stencil and rounding final adder; samples and tensors indexed 3 * (dy + 1) + dx + 1
+  function automatic longint flux_of(logic [15:0] i [9], logic [29:0] t [9]);
+    longint a [9];
+    longint b [9];
+    longint e [9];
+    for (int k = 0; k < 9; k++) begin
+      a[k] = longint'(t[k][9:0]);
+      b[k] = longint'(t[k][19:10]);
+      e[k] = longint'($signed(t[k][29:20]));
+    end
+    return 2 * ((a[5] + a[4]) * (longint'(i[5]) - longint'(i[4]))
+              - (a[4] + a[3]) * (longint'(i[4]) - longint'(i[3]))
+              + (b[7] + b[4]) * (longint'(i[7]) - longint'(i[4]))
+              - (b[4] + b[1]) * (longint'(i[4]) - longint'(i[1])))
+         + e[5] * (longint'(i[8]) - longint'(i[2]))
+         - e[3] * (longint'(i[6]) - longint'(i[0]))
+         + e[7] * (longint'(i[8]) - longint'(i[6]))
+         - e[1] * (longint'(i[2]) - longint'(i[0]));
+  endfunction
+
+  function automatic logic [15:0] rounded(logic [15:0] centre, longint flux, int step_size);
+    longint total;
+    total = ((longint'(centre) <<< 20) + flux * longint'(step_size) + (longint'(1) <<< 19)) >>> 20;
+    if (total < 0)
+      return 16'h0000;
+    if (total > 65535)
+      return 16'hffff;
+    return 16'(total);
+  endfunction
+
+  // one entry per step, checked LAT_UPDATE steps after its third column
+  logic [15:0] step_b2 [$];
+  logic [15:0] step_b3 [$];
+  logic [15:0] step_b4 [$];
+  logic [29:0] step_t2 [$];
+  logic [29:0] step_t3 [$];
+  logic [29:0] step_t4 [$];
+  logic [7:0]  step_time [$];
+  bit          step_check [$];
+  logic [15:0] step_expected [$];
+  string       step_origin [$];
+
+  task automatic add_step(logic [15:0] b2, logic [15:0] b3, logic [15:0] b4, logic [29:0] t2, logic [29:0] t3,
+                          logic [29:0] t4, logic [7:0] step_size);
+    step_b2.push_back(b2);
+    step_b3.push_back(b3);
+    step_b4.push_back(b4);
+    step_t2.push_back(t2);
+    step_t3.push_back(t3);
+    step_t4.push_back(t4);
+    step_time.push_back(step_size);
+    step_check.push_back(1'b0);
+    step_expected.push_back('0);
+    step_origin.push_back("");
+  endtask
+
+  // three columns without edge flags, then three steps of random data
+  task automatic add_stencil(logic [15:0] i [9], logic [29:0] t [9], logic [7:0] step_size, logic [15:0] expected,
+                             string origin);
+    logic [29:0] filler;
+    filler = 30'(next_random());
+    add_step(i[6], i[3], i[0], filler, t[3], filler, step_size);
+    add_step(i[7], i[4], i[1], t[7], t[4], t[1], step_size);
+    add_step(i[8], i[5], i[2], filler, t[5], filler, step_size);
+    step_check[$] = 1'b1;
+    step_expected[$] = expected;
+    step_origin[$] = origin;
+    for (int k = 0; k < 3; k++)
+      add_step(16'(next_random()), 16'(next_random()), 16'(next_random()), 30'(next_random()), 30'(next_random()),
+               30'(next_random()), step_size);
+  endtask
+
+  int errors = 0;
+
+  // a stencil whose only coefficients are e(0,+1) and e(+1,0), so that
+  // F = e(0,+1) * (I(+1,+1) - I(-1,+1)) + e(+1,0) * (I(+1,+1) - I(+1,-1))
+  task automatic add_cross(logic [15:0] centre, int e_right, int difference, int e_below, int step_size,
+                           string origin, int expected);
+    logic [15:0] i [9];
+    logic [29:0] t [9];
+    logic [15:0] reference;
+    for (int k = 0; k < 9; k++) begin
+      i[k] = 16'(next_random());
+      t[k] = 30'd0;
+    end
+    i[4] = centre;
+    i[2] = 16'd0;
+    i[8] = 16'(difference);
+    i[6] = 16'(difference - 1);
+    t[5] = {10'(e_right), 20'd0};
+    t[7] = {10'(e_below), 20'd0};
+    reference = rounded(centre, flux_of(i, t), step_size);
+    if (expected >= 0 && reference != 16'(expected)) begin
+      errors++;
+      $error("bench: %s, own reference %0d against the specified %0d", origin, reference, expected);
+    end
+    add_stencil(i, t, 8'(step_size), reference, origin);
+  endtask
+
+  // the specification's rounding table, T = 128 and F = e(0,+1) * D
+  task automatic add_table();
+    int rows [9][4] = '{
+      '{100, 1, 4096, 101},
+      '{100, 1, 4095, 100},
+      '{100, -1, 4096, 100},
+      '{100, -1, 4097, 99},
+      '{0, -1, 4096, 0},
+      '{0, -1, 4097, 0},
+      '{65534, 1, 4096, 65535},
+      '{65535, 1, 4096, 65535},
+      '{65535, 1, 4095, 65535}
+    };
+    foreach (rows[r])
+      add_cross(16'(rows[r][0]), rows[r][1], rows[r][2], 0, 128, $sformatf("rounding table row %0d", r + 1), rows[r][3]);
+  endtask
+
+  // F * T one code step from each half code, with T = 1: F = +-8 * 65535 +- (7, 8 or 9)
+  task automatic add_half_neighbours();
+    int centres [5] = '{100, 0, 1, 65534, 65535};
+    foreach (centres[c]) begin
+      for (int sign = -1; sign <= 1; sign += 2) begin
+        for (int rest = 7; rest <= 9; rest++)
+          add_cross(16'(centres[c]), 8 * sign, 65535, rest * sign, 1,
+                    $sformatf("I(0,0) = %0d, F = %0d", centres[c], sign * (8 * 65535 + rest)), -1);
+      end
+    end
+  endtask
+
+  // random stencils at the corners of the ranges, where both saturations are frequent
+  task automatic add_random(int count);
+    logic [15:0] i [9];
+    logic [29:0] t [9];
+    logic [7:0] step_size;
+    for (int n = 0; n < count; n++) begin
+      for (int k = 0; k < 9; k++) begin
+        i[k] = below(3) == 0 ? 16'(next_random()) : below(2) != 0 ? 16'hffff : 16'h0000;
+        t[k] = {10'(below(1022) - 511), 10'(below(1024)), 10'(below(1024))};
+        if (below(2) != 0)
+          t[k] = {below(2) != 0 ? 10'h201 : 10'h1fe, 10'h3ff, 10'h3ff};
+      end
+      step_size = below(2) != 0 ? 8'hff : 8'(next_random());
+      add_stencil(i, t, step_size, rounded(i[4], flux_of(i, t), int'(step_size)), $sformatf("random stencil %0d", n));
+    end
+  endtask
+
+  // the model's update vectors of the rounding revision; those of the truncating one are skipped
+  int applied = 0;
+  int skipped = 0;
+
+  task automatic read_vectors(string path);
+    int fd;
+    int line;
+    int count;
+    string header;
+    logic [15:0] i [9];
+    logic [31:0] t [5];
+    logic [29:0] full [9];
+    logic [7:0]  step_size;
+    logic        revision;
+    logic [15:0] result;
+    fd = $fopen(path, "r");
+    if (fd == 0)
+      $fatal(1, "osrad_rounding_tb: FAIL, cannot open %s", path);
+    count = $fgets(header, fd);
+    line = 1;
+    while (!$feof(fd)) begin
+      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
+                      i[0], i[1], i[2], i[3], i[4], i[5], i[6], i[7], i[8],
+                      t[0], t[1], t[2], t[3], t[4], step_size, revision, result);
+      line++;
+      if (count <= 0)
+        continue;
+      if (count != 17)
+        $fatal(1, "osrad_rounding_tb: FAIL, %s line %0d has %0d fields", path, line, count);
+      if (!revision) begin
+        skipped++;
+        continue;
+      end
+      for (int k = 0; k < 9; k++)
+        full[k] = 30'(next_random());
+      full[1] = t[0][29:0];
+      full[3] = t[1][29:0];
+      full[4] = t[2][29:0];
+      full[5] = t[3][29:0];
+      full[7] = t[4][29:0];
+      add_stencil(i, full, step_size, result, $sformatf("model vector line %0d", line));
+      applied++;
+    end
+    $fclose(fd);
+  endtask
+
+  initial begin
+    string path;
+    int total;
+    int checked;
+    if (!$value$plusargs("vectors=%s", path))
+      path = "build/units/update.hex";
+
+    add_table();
+    add_half_neighbours();
+    read_vectors(path);
+    if (applied < 100)
+      $fatal(1, "osrad_rounding_tb: FAIL, only %0d model vectors of the rounding revision in %s", applied, path);
+    add_random(4000);
+
+    top = 1'b0;
+    bottom = 1'b0;
+    first = 1'b0;
+    last = 1'b0;
+    checked = 0;
+    total = step_b2.size();
+    for (int n = 0; n < total + LAT_UPDATE; n++) begin
+      if (n >= LAT_UPDATE && step_check[n - LAT_UPDATE]) begin
+        checked++;
+        if (value !== step_expected[n - LAT_UPDATE]) begin
+          errors++;
+          if (errors <= 20)
+            $error("%s: got %0d, expected %0d", step_origin[n - LAT_UPDATE], value, step_expected[n - LAT_UPDATE]);
+        end
+      end
+      if (n < total) begin
+        img_b2 = step_b2[n];
+        img_b3 = step_b3[n];
+        img_b4 = step_b4[n];
+        tensor_b2 = step_t2[n];
+        tensor_b3 = step_t3[n];
+        tensor_b4 = step_t4[n];
+        time_step = step_time[n];
+      end
+      @(posedge clk);
+      #1;
+    end
+
+    if (errors != 0)
+      $fatal(1, "osrad_rounding_tb: FAIL, %0d errors in %0d stencils", errors, checked);
+    $display("osrad_rounding_tb: %0d model vectors of the truncating revision skipped", skipped);
+    $display("osrad_rounding_tb: PASS, %0d stencils checked, %0d of them model vectors", checked, applied);
+    $finish;
+  end
+
+endmodule
--- a/tb/osrad_tb.sv
+++ b/tb/osrad_tb.sv
@@ -6,7 +6,7 @@
 
   localparam logic [7:0] NODE = 8'h10;
   localparam int POOL = 1 << 19;
-  localparam int MAX_CASES = 64;
+  localparam int MAX_CASES = 128;
   localparam int MAX_TAGS = 1024;
 
   // register offsets
@@ -169,12 +169,13 @@
   int case_count;
   int pool_used;
   string revision;
+  string case_folder;
 
   logic [16:0] in_pool [POOL];
   logic [16:0] out_pool [POOL];
   logic [64:0] stats_pool [MAX_CASES * 4];
 
-  task automatic read_case_list();
+  task automatic read_case_list(input string path);
     int fd;
     string line;
     string name;
@@ -183,12 +184,11 @@
     int values [12];
     int count;
     int cut;
-    fd = $fopen("tests/cases/cases.txt", "r");
+    fd = $fopen(path, "r");
     if (fd == 0) begin
-      fail("tests/cases/cases.txt cannot be opened");
+      fail($sformatf("%s cannot be opened", path));
       return;
     end
-    case_count = 0;
     while (!$feof(fd)) begin
       line = "";
       void'($fgets(line, fd));
@@ -239,7 +239,7 @@
         id = i;
     end
     if (id < 0) begin
-      fail($sformatf("case %s is not in tests/cases/cases.txt", name));
+      fail($sformatf("case %s is in neither case list", name));
       return 0;
     end
     if (case_loaded[id])
@@ -258,7 +258,7 @@
     end
     for (int i = 0; i < 4; i++)
       stats_pool[id * 4 + i] = {1'b1, 64'd0};
-    base = {"tests/cases/", name};
+    base = {case_folder, "/", name};
     $readmemh({base, ".in.hex"}, in_pool, pool_used, pool_used + size - 1);
     $readmemh({base, ".out1.hex"}, out_pool, pool_used, pool_used + size - 1);
     $readmemh({base, ".stats"}, stats_pool, id * 4, id * 4 + 3);
@@ -1231,7 +1231,7 @@
     int size;
     string file;
     size = case_beams[id] * case_samples[id];
-    file = {"tests/cases/", case_name[id], ".out0.hex"};
+    file = {case_folder, "/", case_name[id], ".out0.hex"};
     for (int i = 0; i < size; i++)
       out_pool[case_offset[id] + i] = 17'h10000;
     $readmemh(file, out_pool, case_offset[id], case_offset[id] + size - 1);
@@ -1608,6 +1608,7 @@
     int c;
     int d;
     int e;
+    int b_round;
     int empty;
     int outside;
     int tags [$];
@@ -1623,10 +1624,21 @@
     real commit_ns;
     a = load_case("stats_a");
     b = load_case("stats_b");
+    b_round = load_case("stats_b_round");
     c = load_case("stats_c");
     d = load_case("stats_d");
     e = load_case("stats_e");
     empty = load_case("empty_rect");
+
+    // the next scale follows from stats_a's stage 1 sums, which the rounding changes, so the frame after the
+    // bound is the case that carries the scale of the expected sums
+    first.sum = stats_pool[a * 4 + 2][32:0];
+    first.squares = stats_pool[a * 4 + 3][48:0];
+    scale = next_scale(first, a);
+    if (scale == case_q0[b_round] && scale != case_q0[b])
+      b = b_round;
+    else if (scale != case_q0[b])
+      fail($sformatf("bench: the scale from the expected sums of stats_a is %0d, carried by no case", scale));
     power_up(1'b0);
     start(a);
     stats_base();
@@ -2091,6 +2103,111 @@
     settle();
   endtask
 
+  // the other revision's expected output and sums of a case, to show that a frame tells the revisions apart
+  logic [16:0] contrast_out [POOL];
+  logic [64:0] contrast_stats [MAX_CASES * 4];
+  int contrast_offset [MAX_CASES];
+  bit contrast_loaded [MAX_CASES];
+  int contrast_used;
+
+  function automatic void load_contrast(input int id);
+    int size;
+    string base;
+    if (contrast_loaded[id])
+      return;
+    size = case_beams[id] * case_samples[id];
+    if (contrast_used + size > POOL) begin
+      fail($sformatf("case %s does not fit the contrast pool", case_name[id]));
+      return;
+    end
+    contrast_offset[id] = contrast_used;
+    for (int i = 0; i < size; i++)
+      contrast_out[contrast_used + i] = 17'h10000;
+    for (int i = 0; i < 4; i++)
+      contrast_stats[id * 4 + i] = {1'b1, 64'd0};
+    base = {case_folder, "/contrast/", case_name[id]};
+    $readmemh({base, ".out1.hex"}, contrast_out, contrast_used, contrast_used + size - 1);
+    $readmemh({base, ".stats"}, contrast_stats, id * 4, id * 4 + 3);
+    if (contrast_out[contrast_used + size - 1][16])
+      fail($sformatf("%s.out1.hex holds fewer than %0d samples", base, size));
+    for (int i = 0; i < 4; i++) begin
+      if (contrast_stats[id * 4 + i][64])
+        fail($sformatf("%s.stats lacks line %0d", base, i + 1));
+    end
+    contrast_used = contrast_used + size;
+    contrast_loaded[id] = 1'b1;
+  endfunction
+
+  function automatic int rect_count(input int id);
+    int beams;
+    int samples;
+    beams = (case_y1[id] < case_beams[id] - 1 ? case_y1[id] : case_beams[id] - 1) - case_y0[id] + 1;
+    samples = (case_x1[id] < case_samples[id] - 1 ? case_x1[id] : case_samples[id] - 1) - case_x0[id] + 1;
+    return beams > 0 && samples > 0 ? beams * samples : 0;
+  endfunction
+
+  // rounding: whole frames whose output and mean must follow this revision's model and differ from the
+  // other revision's, including frames that saturate at zero and full scale
+  task automatic test_rounding();
+    string names [$];
+    int ids [$];
+    int id;
+    int size;
+    int differ;
+    int count;
+    real mean;
+    real other;
+    stats_read_t result;
+    logic [15:0] earlier [2];
+    names = '{"round_phantom", "round_random", "round_checker"};
+    foreach (names[k]) begin
+      ids.push_back(load_case(names[k]));
+      load_contrast(ids[k]);
+    end
+    power_up(1'b0);
+    start(ids[0]);
+    for (int stage = 0; stage < 2; stage++) begin
+      read_stats(stage, result);
+      earlier[stage] = result.sequence_number;
+    end
+
+    foreach (ids[k]) begin
+      id = ids[k];
+      size = case_beams[id] * case_samples[id];
+      count = rect_count(id);
+      differ = 0;
+      for (int i = 0; i < size; i++) begin
+        if (out_pool[case_offset[id] + i][15:0] != contrast_out[contrast_offset[id] + i][15:0])
+          differ++;
+      end
+      if (differ == 0 || count == 0)
+        fail($sformatf("bench: %s does not tell the revisions apart (%0d samples differ, rectangle of %0d)",
+                       case_name[id], differ, count));
+      for (int stage = 0; stage < 2; stage++) begin
+        if (stats_pool[id * 4 + stage * 2][63:0] == contrast_stats[id * 4 + stage * 2][63:0])
+          fail($sformatf("bench: %s has the same stage %0d sum in both revisions", case_name[id], stage));
+      end
+
+      play('{id}, 1'b0);
+      wait_ring(16);
+      for (int stage = 0; stage < 2; stage++) begin
+        read_stats(stage, result);
+        if (result.sequence_number != 16'(earlier[stage] + 1))
+          fail($sformatf("%s: STATS_SEQUENCE%0d went from %0d to %0d over one frame", case_name[id], stage,
+                         earlier[stage], result.sequence_number));
+        earlier[stage] = result.sequence_number;
+        check_stats(result, id, stage, "rounding");
+        mean = real'(result.sum) / count;
+        other = real'(contrast_stats[id * 4 + stage * 2][63:0]) / count;
+        note($sformatf("%s stage %0d: mean %0.3f, other revision's model %0.3f, shift %0.3f codes", case_name[id],
+                       stage, mean, other, mean - other));
+      end
+      note($sformatf("%s: %0d of %0d output samples differ from the other revision's model", case_name[id], differ, size));
+    end
+    settle();
+    check_no_drops();
+  endtask
+
   // four-state rule: no control output is unknown once its domain's reset has acted
   task automatic test_unknown();
     int a;
@@ -2136,6 +2253,8 @@
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 10.0;
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
     if (!$value$plusargs("revision=%s", revision))
       revision = "A";
     rng_test = 32'h9e3779b9 ^ (seed * 32'h01000193);
@@ -2182,6 +2301,7 @@
     scrambling = 1'b0;
     current_set = -1;
     pool_used = 0;
+    contrast_used = 0;
     for (int side = 0; side < 2; side++) begin
       stall_beats[side] = 0;
       stall_toggle[side] = 1'b0;
@@ -2203,7 +2323,9 @@
     test_mode = 1'b0;
     scan_in = 16'd0;
     start_clocks();
-    read_case_list();
+    case_count = 0;
+    read_case_list({case_folder, "/cases.txt"});
+    read_case_list({case_folder, "/eco_cases.txt"});
     $display("bench: test %s, seed %0d, pixel clock %0.3f ns, ring clock %0.4f ns", test_name, seed, period_ns, ring_period_ns);
     case (test_name)
       "workload": test_workload();
@@ -2214,6 +2336,7 @@
       "statistics": test_statistics();
       "registers": test_registers();
       "resets": test_resets();
+      "rounding": test_rounding();
       "unknown": test_unknown();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
