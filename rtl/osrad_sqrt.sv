module osrad_sqrt #(
  parameter int ROOT_WIDTH = 13,
  parameter int STEPS_PER_STAGE = 4
) (
  input  logic                      clk,
  input  logic [2*ROOT_WIDTH-1:0]   radicand,
  output logic [ROOT_WIDTH-1:0]     root
);

  // root = floor(sqrt(radicand)), one root bit a step from the top.
  // a short first stage takes the steps left over, so that logic in front of it can share its period.
  localparam int STAGES = (ROOT_WIDTH + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;
  localparam int FIRST_STEPS = ROOT_WIDTH - STEPS_PER_STAGE * (STAGES - 1);

  logic [ROOT_WIDTH+1:0]   partial_reg [STAGES];
  logic [2*ROOT_WIDTH-1:0] pending_reg [STAGES];
  logic [ROOT_WIDTH-1:0]   root_reg [STAGES];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int STEPS = (stage == 0) ? FIRST_STEPS : STEPS_PER_STAGE;

    logic [ROOT_WIDTH+1:0]   partial_in;
    logic [2*ROOT_WIDTH-1:0] pending_in;
    logic [ROOT_WIDTH-1:0]   root_in;
    logic [ROOT_WIDTH+1:0]   partial;
    logic [2*ROOT_WIDTH-1:0] pending;
    logic [ROOT_WIDTH-1:0]   root_bits;
    logic [ROOT_WIDTH+1:0]   trial;
    logic [ROOT_WIDTH+2:0]   difference;

    // stage input
    if (stage == 0) begin : g_first
      assign partial_in = '0;
      assign pending_in = radicand;
      assign root_in = '0;
    end else begin : g_next
      assign partial_in = partial_reg[stage-1];
      assign pending_in = pending_reg[stage-1];
      assign root_in = root_reg[stage-1];
    end

    // restoring steps
    // pending holds the radicand bit pairs still to enter, the highest pair at the top
    always_comb begin
      partial = partial_in;
      pending = pending_in;
      root_bits = root_in;
      trial = '0;
      difference = '0;
      for (int step = 0; step < STEPS; step++) begin
        partial = {partial[ROOT_WIDTH-1:0], pending[2*ROOT_WIDTH-1 -: 2]};
        pending = {pending[2*ROOT_WIDTH-3:0], 2'b00};
        trial = {root_bits, 2'b01};
        difference = {1'b0, partial} - {1'b0, trial};
        if (!difference[ROOT_WIDTH+2]) begin
          partial = difference[ROOT_WIDTH+1:0];
        end
        root_bits = {root_bits[ROOT_WIDTH-2:0], ~difference[ROOT_WIDTH+2]};
      end
    end

    always_ff @(posedge clk) begin
      partial_reg[stage] <= partial;
      pending_reg[stage] <= pending;
      root_reg[stage] <= root_bits;
    end
  end

  assign root = root_reg[STAGES-1];

endmodule
