module osrad_stats_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [15:0] value = '0;
  logic        in_rect = 1'b0;
  logic        first = 1'b0;
  logic        complete = 1'b0;
  logic        valid = 1'b0;
  logic [32:0] sum;
  logic [48:0] squares;
  logic        done;

  osrad_stats dut (.*);

  always #5 clk = ~clk;

  localparam int LATENCY = 2;
  localparam int FULL_FRAME = 256 * 512;

  // random source, the same in every simulator
  int unsigned state = 32'h3c6ef372;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int below(int n);
    return int'(next_random() % n);
  endfunction

  // one entry per step: {valid, first, in_rect, complete}, the sample, and the sums after it
  logic [3:0]  step_flags [$];
  logic [15:0] step_value [$];
  logic        step_known [$];
  logic [32:0] step_sum [$];
  logic [48:0] step_squares [$];

  longint reference_sum = 0;
  longint reference_squares = 0;
  logic   reference_known = 1'b0;

  task automatic add_step(logic v, logic f, logic r, logic c, logic [15:0] sample);
    if (v && f) begin
      reference_sum = 0;
      reference_squares = 0;
      reference_known = 1'b1;
    end
    if (v && r) begin
      reference_sum += longint'(sample);
      reference_squares += longint'(sample) * longint'(sample);
    end
    step_flags.push_back({v, f, r, c});
    step_value.push_back(sample);
    step_known.push_back(reference_known);
    step_sum.push_back(33'(reference_sum));
    step_squares.push_back(49'(reference_squares));
  endtask

  // a step without a sample: random flags and value, which must change nothing
  task automatic add_idle();
    logic [2:0]  flags;
    logic [15:0] sample;
    flags = 3'(next_random());
    sample = 16'(next_random());
    add_step(1'b0, flags[2], flags[1], flags[0], sample);
  endtask

  // one frame of random samples with random gaps, the rectangle a random band of samples
  task automatic add_frame(int length, int rect_first, int rect_last, int closing, int pattern);
    for (int k = 0; k < length; k++) begin
      logic [15:0] sample;
      while (below(4) == 0) begin
        add_idle();
      end
      case (pattern)
        0: sample = 16'(next_random());
        1: sample = 16'hffff;
        default: sample = (below(2) != 0) ? 16'hffff : 16'h0000;
      endcase
      add_step(1'b1, k == 0, k >= rect_first && k <= rect_last, k == closing, sample);
    end
  endtask

  int errors = 0;
  int checked = 0;
  int pulses = 0;

  task automatic report(string text);
    errors++;
    if (errors <= 10) begin
      $error("%s", text);
    end
  endtask

  task automatic compare(int n);
    logic expected_done;
    expected_done = step_flags[n][3] && step_flags[n][0];
    if (done !== expected_done) begin
      report($sformatf("step %0d: done %b, expected %b", n, done, expected_done));
    end
    if (expected_done) begin
      pulses++;
    end
    if (step_known[n]) begin
      checked++;
      if (sum !== step_sum[n] || squares !== step_squares[n]) begin
        report($sformatf("step %0d: sums %h %h, expected %h %h", n, sum, squares, step_sum[n], step_squares[n]));
      end
    end
  endtask

  task automatic run(int from, int to);
    for (int n = from; n < to + LATENCY; n++) begin
      if (n >= from + LATENCY) begin
        compare(n - LATENCY);
      end
      if (n < to) begin
        {valid, first, in_rect, complete} = step_flags[n];
        value = step_value[n];
      end else begin
        {valid, first, in_rect, complete} = 4'b0000;
      end
      @(posedge clk);
      #1;
    end
  endtask

  initial begin
    int seed;
    int part;
    int expected_pulses;
    if ($value$plusargs("seed=%d", seed)) begin
      state = 32'(seed) ^ 32'h3c6ef372;
    end

    // no completion while in reset, whatever the power-up state
    #1;
    rst_n = 1'b0;
    #1;
    if (done !== 1'b0) begin
      report($sformatf("done is %b in reset", done));
    end
    valid = 1'b1;
    complete = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    if (done !== 1'b0) begin
      report($sformatf("done is %b in reset with a completing sample", done));
    end
    valid = 1'b0;
    complete = 1'b0;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    if (done !== 1'b0) begin
      report($sformatf("done is %b after reset", done));
    end

    // a completing sample whose pulse a reset takes back
    valid = 1'b1;
    complete = 1'b1;
    @(posedge clk);
    #1;
    valid = 1'b0;
    complete = 1'b0;
    rst_n = 1'b0;
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    if (done !== 1'b0) begin
      report($sformatf("done is %b after a reset that followed a completing sample", done));
    end

    // random frames: gaps, empty rectangles, completion at the first, inner and last sample
    for (int k = 0; k < 6; k++) begin
      add_idle();
    end
    add_frame(1, 0, 0, 0, 0);
    add_frame(20, 30, 40, 19, 0);
    add_frame(20, 0, 19, 0, 0);
    for (int k = 0; k < 150; k++) begin
      int length;
      int rect_first;
      int rect_last;
      int closing;
      int pattern;
      length = 1 + below(60);
      rect_first = below(length);
      rect_last = rect_first + below(length);
      closing = (below(3) == 0) ? length - 1 : below(length);
      pattern = below(3);
      add_frame(length, rect_first, rect_last, closing, pattern);
    end
    part = step_flags.size();
    run(0, part);

    // a full frame at full scale, the widest sums
    for (int k = 0; k < FULL_FRAME; k++) begin
      add_step(1'b1, k == 0, 1'b1, k == FULL_FRAME - 1, 16'hffff);
    end
    add_idle();
    add_idle();
    run(part, step_flags.size());
    if (sum !== 33'(longint'(FULL_FRAME) * 65535) || squares !== 49'(longint'(FULL_FRAME) * 65535 * 65535)) begin
      report($sformatf("full scale sums %h %h", sum, squares));
    end

    expected_pulses = 0;
    foreach (step_flags[n]) begin
      if (step_flags[n][3] && step_flags[n][0]) begin
        expected_pulses++;
      end
    end
    if (pulses != expected_pulses) begin
      report($sformatf("%0d done pulses, expected %0d", pulses, expected_pulses));
    end
    if (errors != 0 || checked == 0) begin
      $fatal(1, "osrad_stats_tb: FAIL, %0d errors in %0d steps", errors, checked);
    end
    $display("osrad_stats_tb: PASS, %0d steps checked, %0d completions", checked, pulses);
    $finish;
  end

endmodule
