module osrad_divider_tb #(
  parameter int DIVISOR_WIDTH = 16,
  parameter int QUOTIENT_WIDTH = 16,
  parameter int STEPS_PER_STAGE = 3
);

  localparam int LATENCY = (QUOTIENT_WIDTH + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;
  localparam int COUNT = 20000;

  logic                      clk = 1'b0;
  logic [DIVISOR_WIDTH:0]    remainder = '0;
  logic [QUOTIENT_WIDTH-2:0] dividend = '0;
  logic [DIVISOR_WIDTH-1:0]  divisor = '1;
  logic [QUOTIENT_WIDTH-1:0] quotient;

  osrad_divider #(
    .DIVISOR_WIDTH(DIVISOR_WIDTH),
    .QUOTIENT_WIDTH(QUOTIENT_WIDTH),
    .STEPS_PER_STAGE(STEPS_PER_STAGE)
  ) dut (
    .clk(clk),
    .remainder(remainder),
    .dividend(dividend),
    .divisor(divisor),
    .quotient(quotient)
  );

  always #5 clk = ~clk;

  // stimulus with remainder < 2 * divisor, edge values first
  logic [DIVISOR_WIDTH:0]    stimulus_remainder [COUNT];
  logic [QUOTIENT_WIDTH-2:0] stimulus_dividend [COUNT];
  logic [DIVISOR_WIDTH-1:0]  stimulus_divisor [COUNT];
  logic [QUOTIENT_WIDTH-1:0] expected [COUNT];
  int                        errors = 0;

  function automatic longint unsigned pick(input int width);
    return {$urandom, $urandom} & ((64'd1 << width) - 1);
  endfunction

  task automatic prepare();
    longint unsigned top;
    longint unsigned value;

    top = (64'd1 << DIVISOR_WIDTH) - 1;
    for (int i = 0; i < COUNT; i++) begin
      case (i % 8)
        0: value = 1;
        1: value = top;
        2: value = (64'd1 << (DIVISOR_WIDTH - 1)) + pick(DIVISOR_WIDTH - 1);
        default: value = pick(DIVISOR_WIDTH - (i % 5));
      endcase
      if (value == 0) begin
        value = 1;
      end
      stimulus_divisor[i] = DIVISOR_WIDTH'(value);
      case ((i / 8) % 6)
        0: stimulus_remainder[i] = (DIVISOR_WIDTH + 1)'(2 * value - 1);
        1: stimulus_remainder[i] = '0;
        2: stimulus_remainder[i] = (DIVISOR_WIDTH + 1)'(value);
        default: stimulus_remainder[i] = (DIVISOR_WIDTH + 1)'(pick(DIVISOR_WIDTH + 1) % (2 * value));
      endcase
      stimulus_dividend[i] = ((i / 48) % 3 == 0) ? '1 : (QUOTIENT_WIDTH - 1)'(pick(QUOTIENT_WIDTH - 1));
      expected[i] = QUOTIENT_WIDTH'(((longint'(stimulus_remainder[i]) << (QUOTIENT_WIDTH - 1))
                                     + longint'(stimulus_dividend[i])) / value);
    end
  endtask

  logic running = 1'b0;
  int   step = 0;

  always @(posedge clk) begin
    if (running) begin
      if (step < COUNT) begin
        remainder <= stimulus_remainder[step];
        dividend <= stimulus_dividend[step];
        divisor <= stimulus_divisor[step];
      end
      if (step > LATENCY && quotient !== expected[step - 1 - LATENCY]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH %0d: (%h << %0d + %h) / %h gives %h, expected %h", step - 1 - LATENCY,
                   stimulus_remainder[step - 1 - LATENCY], QUOTIENT_WIDTH - 1, stimulus_dividend[step - 1 - LATENCY],
                   stimulus_divisor[step - 1 - LATENCY], quotient, expected[step - 1 - LATENCY]);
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
    $display("divider %0d / %0d bits, %0d steps a stage: %0d cases, %0d mismatches", QUOTIENT_WIDTH, DIVISOR_WIDTH,
             STEPS_PER_STAGE, COUNT, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("divider: %0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
