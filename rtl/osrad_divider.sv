module osrad_divider #(
  parameter int DIVISOR_WIDTH = 16,
  parameter int QUOTIENT_WIDTH = 16,
  parameter int STEPS_PER_STAGE = 2
) (
  input  logic                      clk,
  input  logic [DIVISOR_WIDTH:0]    remainder,
  input  logic [QUOTIENT_WIDTH-2:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  // quotient = floor((remainder * 2^(QUOTIENT_WIDTH-1) + dividend) / divisor) for remainder < 2 * divisor.
  // a short first stage takes the steps left over, so that logic in front of it can share its period.
  localparam int STAGES = (QUOTIENT_WIDTH + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;
  localparam int FIRST_STEPS = QUOTIENT_WIDTH - STEPS_PER_STAGE * (STAGES - 1);

  logic [DIVISOR_WIDTH:0]    partial_reg [STAGES];
  logic [QUOTIENT_WIDTH-1:0] word_reg [STAGES];
  logic [DIVISOR_WIDTH-1:0]  divisor_reg [STAGES];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int STEPS = (stage == 0) ? FIRST_STEPS : STEPS_PER_STAGE;

    logic [DIVISOR_WIDTH:0]    partial_in;
    logic [QUOTIENT_WIDTH-1:0] word_in;
    logic [DIVISOR_WIDTH-1:0]  divisor_in;
    logic [DIVISOR_WIDTH:0]    partial;
    logic [QUOTIENT_WIDTH-1:0] word;
    logic [DIVISOR_WIDTH+1:0]  difference;

    // stage input
    if (stage == 0) begin : g_first
      assign partial_in = remainder;
      assign word_in = {dividend, 1'b0};
      assign divisor_in = divisor;
    end else begin : g_next
      assign partial_in = partial_reg[stage-1];
      assign word_in = word_reg[stage-1];
      assign divisor_in = divisor_reg[stage-1];
    end

    // restoring steps
    // word holds the dividend bits still to enter, followed by the quotient bits made so far
    always_comb begin
      partial = partial_in;
      word = word_in;
      difference = '0;
      for (int step = 0; step < STEPS; step++) begin
        difference = {1'b0, partial} - {2'b00, divisor_in};
        if (!difference[DIVISOR_WIDTH+1]) begin
          partial = difference[DIVISOR_WIDTH:0];
        end
        partial = {partial[DIVISOR_WIDTH-1:0], word[QUOTIENT_WIDTH-1]};
        word = {word[QUOTIENT_WIDTH-2:0], ~difference[DIVISOR_WIDTH+1]};
      end
    end

    always_ff @(posedge clk) begin
      partial_reg[stage] <= partial;
      word_reg[stage] <= word;
      divisor_reg[stage] <= divisor_in;
    end
  end

  assign quotient = word_reg[STAGES-1];

endmodule
