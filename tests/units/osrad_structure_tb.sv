module osrad_structure_tb;
  import osrad_pkg::*;

  logic               clk = 1'b0;
  logic signed [15:0] gx;
  logic signed [15:0] gy;
  logic [31:0]        grad_b2;
  logic [31:0]        grad_b3;
  logic               top;
  logic               bottom;
  logic               first;
  logic               last;
  logic [33:0]        j11;
  logic signed [34:0] j12;
  logic [33:0]        j22;

  osrad_structure dut (.*);

  always #5 clk = ~clk;

  // random source, the same in every simulator
  int unsigned state = 32'h6a09e667;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int below(int n);
    return int'(next_random() % n);
  endfunction

  function automatic logic [15:0] random_gradient(int pattern);
    case (pattern)
      0: return 16'(next_random());
      1: return (below(2) != 0) ? 16'h8000 : 16'h7fff;
      2: return 16'(below(16) - 8);
      default: return (below(3) == 0) ? 16'h8000 : 16'(next_random());
    endcase
  endfunction

  function automatic logic [31:0] random_pair(int pattern);
    logic [15:0] x;
    logic [15:0] y;
    x = random_gradient(pattern);
    y = random_gradient(pattern);
    return {y, x};
  endfunction

  // frames of gradient pairs, kept flat one after the other
  logic [31:0] pairs [$];
  int          frame_height [$];
  int          frame_width [$];
  int          frame_base [$];

  // one entry per step; an expected value belongs to the step after its centre
  logic [31:0]  step_fresh [$];
  logic [31:0]  step_b2 [$];
  logic [31:0]  step_b3 [$];
  logic [3:0]   step_flags [$];
  int           step_frame [$];
  int           step_r [$];
  int           step_c [$];
  logic         step_check [$];
  logic [102:0] step_expected [$];
  int           step_line [$];

  function automatic logic [31:0] pair_at(int f, int r, int c);
    return pairs[frame_base[f] + r * frame_width[f] + c];
  endfunction

  function automatic logic [102:0] tensor_sums(logic [31:0] g [9]);
    longint s11;
    longint s12;
    longint s22;
    s11 = 0;
    s12 = 0;
    s22 = 0;
    for (int k = 0; k < 9; k++) begin
      longint x;
      longint y;
      x = longint'($signed(g[k][15:0]));
      y = longint'($signed(g[k][31:16]));
      s11 += x * x;
      s12 += x * y;
      s22 += y * y;
    end
    return {34'(s11), 35'(s12), 34'(s22)};
  endfunction

  function automatic logic [102:0] reference(int f, int r, int c);
    logic [31:0] g [9];
    for (int dy = -1; dy <= 1; dy++) begin
      for (int dx = -1; dx <= 1; dx++) begin
        int rr;
        int cc;
        rr = r + dy;
        cc = c + dx;
        if (r == 0 && dy < 0) begin
          rr = r + 1;
        end
        if (r == frame_height[f] - 1 && dy > 0) begin
          rr = r - 1;
        end
        if (c == 0 && dx < 0) begin
          cc = c;
        end
        if (c == frame_width[f] - 1 && dx > 0) begin
          cc = c;
        end
        g[3 * (dy + 1) + dx + 1] = pair_at(f, rr, cc);
      end
    end
    return tensor_sums(g);
  endfunction

  task automatic add_step(logic [31:0] fresh, logic [31:0] b2, logic [31:0] b3, logic [3:0] flags,
                          int f, int r, int c, int line);
    step_fresh.push_back(fresh);
    step_b2.push_back(b2);
    step_b3.push_back(b3);
    step_flags.push_back(flags);
    step_frame.push_back(f);
    step_r.push_back(r);
    step_c.push_back(c);
    step_check.push_back(1'b0);
    step_expected.push_back('0);
    step_line.push_back(line);
  endtask

  // one frame: centre row r = b-2 for r = 0..H-1, rows outside the frame are random
  task automatic add_frame(int height, int width, int pattern);
    int f;
    f = frame_height.size();
    frame_height.push_back(height);
    frame_width.push_back(width);
    frame_base.push_back(pairs.size());
    for (int k = 0; k < height * width; k++) begin
      pairs.push_back(random_pair(pattern));
    end
    for (int r = 0; r < height; r++) begin
      for (int s = 0; s < width; s++) begin
        logic [31:0] fresh;
        logic [31:0] b3;
        fresh = (r + 1 < height) ? pair_at(f, r + 1, s) : next_random();
        b3 = (r > 0) ? pair_at(f, r - 1, s) : next_random();
        add_step(fresh, pair_at(f, r, s), b3, {r == 0, r == height - 1, s == 0, s == width - 1}, f, r, s, 0);
      end
    end
  endtask

  task automatic add_gap(int count);
    for (int k = 0; k < count; k++) begin
      logic [31:0] fresh;
      logic [31:0] b2;
      logic [31:0] b3;
      logic [3:0]  flags;
      fresh = next_random();
      b2 = next_random();
      b3 = next_random();
      flags = 4'(next_random());
      add_step(fresh, b2, b3, flags, -1, 0, 0, 0);
    end
  endtask

  // model vectors: nine pairs g[dy][dx], then J11, J12 and J22, fed as three columns
  task automatic read_vectors(string path);
    int fd;
    int line;
    int count;
    string header;
    logic [31:0] g [9];
    logic [33:0] e11;
    logic [34:0] e12;
    logic [33:0] e22;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "osrad_structure_tb: FAIL, cannot open %s", path);
    end
    count = $fgets(header, fd);
    line = 1;
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h\n",
                      g[0], g[1], g[2], g[3], g[4], g[5], g[6], g[7], g[8], e11, e12, e22);
      line++;
      if (count <= 0) begin
        continue;
      end
      if (count != 12) begin
        $fatal(1, "osrad_structure_tb: FAIL, %s line %0d has %0d fields", path, line, count);
      end
      for (int dx = 0; dx < 3; dx++) begin
        add_step(g[6 + dx], g[3 + dx], g[dx], 4'b0000, -1, 0, 0, line);
      end
      step_check[step_check.size() - 1] = 1'b1;
      step_expected[step_expected.size() - 1] = {e11, e12, e22};
    end
    $fclose(fd);
  endtask

  function automatic string origin(int n);
    if (step_line[n] > 0) begin
      return $sformatf("model vector line %0d", step_line[n]);
    end
    if (n >= 1 && step_frame[n-1] >= 0) begin
      return $sformatf("frame %0d centre (%0d, %0d)", step_frame[n-1], step_r[n-1], step_c[n-1]);
    end
    return "own stencil";
  endfunction

  int errors = 0;
  int checked = 0;
  int seen [3][3];

  task automatic compare(int n);
    logic [102:0] expected;
    int f;
    int r;
    int c;
    if (step_check[n]) begin
      expected = step_expected[n];
    end else if (n >= 1 && step_frame[n-1] >= 0) begin
      f = step_frame[n-1];
      r = step_r[n-1];
      c = step_c[n-1];
      expected = reference(f, r, c);
      seen[(r == 0) ? 0 : (r == frame_height[f] - 1) ? 2 : 1][(c == 0) ? 0 : (c == frame_width[f] - 1) ? 2 : 1]++;
    end else begin
      return;
    end
    checked++;
    if ({j11, j12, j22} !== expected) begin
      errors++;
      if (errors <= 10) begin
        $error("step %0d, %s: got %h %h %h, expected %h %h %h", n, origin(n),
               j11, j12, j22, expected[102:69], expected[68:34], expected[33:0]);
      end
    end
  endtask

  initial begin
    string path;
    int seed;
    int total;
    int vectors;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/units/structure.hex";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      state = 32'(seed) ^ 32'h6a09e667;
    end

    read_vectors(path);
    vectors = step_fresh.size() / 3;
    if (vectors == 0) begin
      $fatal(1, "osrad_structure_tb: FAIL, no vectors in %s", path);
    end

    // frames at every edge, with random gaps between them
    add_gap(2);
    add_frame(MIN_BEAMS, MIN_SAMPLES, 1);
    for (int k = 0; k < 40; k++) begin
      int height;
      int width;
      int pattern;
      add_gap(below(4));
      height = MIN_BEAMS + below(4);
      width = 3 + below(14);
      pattern = below(4);
      add_frame(height, width, pattern);
    end
    add_gap(2);

    total = step_fresh.size();
    for (int n = 0; n < total + LAT_STRUCTURE; n++) begin
      if (n >= LAT_STRUCTURE) begin
        compare(n - LAT_STRUCTURE);
      end
      if (n < total) begin
        {gy, gx} = step_fresh[n];
        grad_b2 = step_b2[n];
        grad_b3 = step_b3[n];
        {top, bottom, first, last} = step_flags[n];
      end
      @(posedge clk);
      #1;
    end

    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        if (seen[i][j] == 0) begin
          errors++;
          $error("edge class row %0d column %0d never checked", i, j);
        end
      end
    end
    if (errors != 0 || checked == 0) begin
      $fatal(1, "osrad_structure_tb: FAIL, %0d errors in %0d windows", errors, checked);
    end
    $display("osrad_structure_tb: PASS, %0d windows checked, %0d of them model vectors", checked, vectors);
    $finish;
  end

endmodule
