module osrad_sqrt_tb #(
  parameter int ROOT_WIDTH = 13,
  parameter int STEPS_PER_STAGE = 4
);

  localparam int LATENCY = (ROOT_WIDTH + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;
  localparam int COUNT = 20000;

  logic                    clk = 1'b0;
  logic [2*ROOT_WIDTH-1:0] radicand = '0;
  logic [ROOT_WIDTH-1:0]   root;

  osrad_sqrt #(
    .ROOT_WIDTH(ROOT_WIDTH),
    .STEPS_PER_STAGE(STEPS_PER_STAGE)
  ) dut (
    .clk(clk),
    .radicand(radicand),
    .root(root)
  );

  always #5 clk = ~clk;

  // squares, their neighbours and the extremes first, then random values
  logic [2*ROOT_WIDTH-1:0] stimulus [COUNT];
  logic [ROOT_WIDTH-1:0]   expected [COUNT];
  int                      errors = 0;

  task automatic prepare();
    longint unsigned value;
    longint unsigned base;
    longint unsigned top;

    top = (64'd1 << (2 * ROOT_WIDTH)) - 1;
    for (int i = 0; i < COUNT; i++) begin
      base = {$urandom, $urandom} % (64'd1 << ROOT_WIDTH);
      case (i % 6)
        0: value = base * base;
        1: value = base * base - 1;
        2: value = base * base + 2 * base;
        3: value = (i < 6) ? top : {$urandom, $urandom} & top;
        default: value = {$urandom, $urandom} & (top >> (i % 2 * ($urandom % (2 * ROOT_WIDTH))));
      endcase
      value = value & top;
      stimulus[i] = (2 * ROOT_WIDTH)'(value);
      base = 0;
      for (int bit_index = ROOT_WIDTH - 1; bit_index >= 0; bit_index--) begin
        if ((base + (64'd1 << bit_index)) * (base + (64'd1 << bit_index)) <= value) begin
          base = base + (64'd1 << bit_index);
        end
      end
      expected[i] = ROOT_WIDTH'(base);
    end
  endtask

  logic running = 1'b0;
  int   step = 0;

  always @(posedge clk) begin
    if (running) begin
      if (step < COUNT) begin
        radicand <= stimulus[step];
      end
      if (step > LATENCY && root !== expected[step - 1 - LATENCY]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH %0d: sqrt(%h) gives %h, expected %h", step - 1 - LATENCY, stimulus[step - 1 - LATENCY],
                   root, expected[step - 1 - LATENCY]);
        end
      end
      if (step == COUNT + LATENCY) begin
        running <= 1'b0;
      end
      step <= step + 1;
    end
  end

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    prepare();
    running = 1'b1;
    wait (step == COUNT + LATENCY + 1);
    $display("square root of %0d bits, %0d steps a stage: %0d cases, %0d mismatches", 2 * ROOT_WIDTH, STEPS_PER_STAGE,
             COUNT, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("square root: %0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
