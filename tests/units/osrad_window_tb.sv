module osrad_window_tb;
  import osrad_pkg::*;

  logic             clk = 1'b0;
  logic [15:0]      row0;
  logic [15:0]      row1;
  logic [15:0]      row2;
  logic             top;
  logic             bottom;
  logic             first;
  logic             last;
  logic [8:0][15:0] window;

  osrad_window dut (.*);

  always #5 clk = ~clk;

  // random source, the same in every simulator
  int unsigned state = 32'h9e3779b9;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int below(int n);
    return int'(next_random() % n);
  endfunction

  function automatic logic [15:0] random_sample(int pattern);
    case (pattern)
      0: return 16'(next_random());
      1: return (below(2) != 0) ? 16'hffff : 16'h0000;
      2: return 16'(below(16));
      default: return 16'(16'hfff0 + below(16));
    endcase
  endfunction

  // frames: images are kept flat, one after the other
  logic [15:0] image [$];
  int          frame_height [$];
  int          frame_width [$];
  int          frame_base [$];

  // one entry per step
  logic [15:0] step_row0 [$];
  logic [15:0] step_row1 [$];
  logic [15:0] step_row2 [$];
  logic [3:0]  step_flags [$];
  int          step_frame [$];
  int          step_r [$];
  int          step_c [$];

  function automatic logic [15:0] pixel(int f, int r, int c);
    return image[frame_base[f] + r * frame_width[f] + c];
  endfunction

  function automatic logic [8:0][15:0] reference(int f, int r, int c);
    logic [8:0][15:0] w;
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
        w[3 * (dy + 1) + dx + 1] = pixel(f, rr, cc);
      end
    end
    return w;
  endfunction

  task automatic add_step(logic [15:0] r0, logic [15:0] r1, logic [15:0] r2, logic [3:0] flags,
                          int f, int r, int c);
    step_row0.push_back(r0);
    step_row1.push_back(r1);
    step_row2.push_back(r2);
    step_flags.push_back(flags);
    step_frame.push_back(f);
    step_r.push_back(r);
    step_c.push_back(c);
  endtask

  // one frame: centre row r = b-1 for r = 0..H-1, rows outside the frame are random
  task automatic add_frame(int height, int width, int pattern);
    int f;
    f = frame_height.size();
    frame_height.push_back(height);
    frame_width.push_back(width);
    frame_base.push_back(image.size());
    for (int k = 0; k < height * width; k++) begin
      image.push_back(random_sample(pattern));
    end
    for (int r = 0; r < height; r++) begin
      for (int s = 0; s < width; s++) begin
        logic [15:0] r0;
        logic [15:0] r2;
        r0 = (r + 1 < height) ? pixel(f, r + 1, s) : 16'(next_random());
        r2 = (r > 0) ? pixel(f, r - 1, s) : 16'(next_random());
        add_step(r0, pixel(f, r, s), r2, {r == 0, r == height - 1, s == 0, s == width - 1}, f, r, s);
      end
    end
  endtask

  // steps outside any frame: random data and flags, nothing checked
  task automatic add_gap(int count);
    for (int k = 0; k < count; k++) begin
      logic [15:0] r0;
      logic [15:0] r1;
      logic [15:0] r2;
      logic [3:0]  flags;
      r0 = 16'(next_random());
      r1 = 16'(next_random());
      r2 = 16'(next_random());
      flags = 4'(next_random());
      add_step(r0, r1, r2, flags, -1, 0, 0);
    end
  endtask

  task automatic drive(int n);
    row0 = step_row0[n];
    row1 = step_row1[n];
    row2 = step_row2[n];
    {top, bottom, first, last} = step_flags[n];
  endtask

  int errors = 0;
  int checked = 0;
  int seen [3][3];

  task automatic compare(int n);
    int f;
    int r;
    int c;
    logic [8:0][15:0] expected;
    // the window centre is the column presented one step before
    if (n < 1 || step_frame[n-1] < 0) begin
      return;
    end
    f = step_frame[n-1];
    r = step_r[n-1];
    c = step_c[n-1];
    expected = reference(f, r, c);
    checked++;
    seen[(r == 0) ? 0 : (r == frame_height[f] - 1) ? 2 : 1][(c == 0) ? 0 : (c == frame_width[f] - 1) ? 2 : 1]++;
    for (int k = 0; k < 9; k++) begin
      if (window[k] !== expected[k]) begin
        errors++;
        if (errors <= 10) begin
          $error("frame %0d centre (%0d, %0d) window[%0d]: got %h, expected %h", f, r, c, k, window[k], expected[k]);
        end
      end
    end
  endtask

  initial begin
    int seed;
    int total;
    if ($value$plusargs("seed=%d", seed)) begin
      state = 32'(seed) ^ 32'h9e3779b9;
    end

    // the smallest frame, then random sizes and sample patterns
    add_gap(3);
    add_frame(MIN_BEAMS, MIN_SAMPLES, 0);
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
    add_frame(6, MIN_SAMPLES + 3, 1);
    add_gap(2);

    total = step_row0.size();
    drive(0);
    for (int n = 1; n < total + LAT_WINDOW; n++) begin
      @(posedge clk);
      #1;
      if (n - LAT_WINDOW >= 0 && n - LAT_WINDOW < total) begin
        compare(n - LAT_WINDOW);
      end
      if (n < total) begin
        drive(n);
      end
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
      $fatal(1, "osrad_window_tb: FAIL, %0d errors in %0d windows", errors, checked);
    end
    $display("osrad_window_tb: PASS, %0d windows checked", checked);
    $finish;
  end

endmodule
