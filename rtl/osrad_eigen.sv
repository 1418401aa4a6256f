module osrad_eigen
  import osrad_pkg::*;
(
  input  logic               clk,
  input  logic        [33:0] j11,
  input  logic signed [34:0] j12,
  input  logic        [33:0] j22,
  output logic        [9:0]  kappa,
  output logic signed [9:0]  cosq,
  output logic signed [9:0]  sinq
);

  // the three quotients take equally many stages only for 3, 4 or 6 divide steps
  localparam int ROOT_STEPS = 4;
  localparam int DIVIDE_STEPS = 3;
  localparam int ROOT_STAGES = (13 + ROOT_STEPS - 1) / ROOT_STEPS;
  localparam int DIVIDE_STAGES = (11 + DIVIDE_STEPS - 1) / DIVIDE_STEPS;
  localparam int PAD = LAT_EIGEN - 2 - ROOT_STAGES - DIVIDE_STAGES - 1;

  // trace and difference of the diagonal
  logic        [34:0] trace;
  logic signed [34:0] difference;
  logic signed [34:0] off_diagonal;

  always_ff @(posedge clk) begin
    trace <= j11 + j22;
    difference <= $signed({1'b0, j11}) - $signed({1'b0, j22});
    off_diagonal <= j12;
  end

  // normalize the trace to [2048, 4096)
  logic        [5:0]  trace_msb;
  logic        [45:0] trace_scaled;
  logic signed [45:0] difference_scaled;
  logic signed [46:0] off_diagonal_scaled;

  always_comb begin
    trace_msb = '0;
    for (int i = 0; i < 35; i++) begin
      if (trace[i]) begin
        trace_msb = 6'(i);
      end
    end
    trace_scaled = {trace, 11'd0} >> trace_msb;
    difference_scaled = $signed({difference, 11'd0}) >>> trace_msb;
    off_diagonal_scaled = $signed({off_diagonal, 12'd0}) >>> trace_msb;
  end

  // trace_norm drops the leading one, which the divisor restores as a constant.
  // that also keeps the divisor nonzero for a zero trace.
  logic        [10:0] trace_norm;
  logic signed [12:0] a_norm;
  logic signed [12:0] b_norm;

  always_ff @(posedge clk) begin
    trace_norm <= trace_scaled[10:0];
    a_norm <= difference_scaled[12:0];
    b_norm <= off_diagonal_scaled[12:0];
  end

  // radius r = floor(sqrt(An^2 + Bn^2)), the squares in the period of the first root step
  logic signed [25:0] a_square;
  logic signed [25:0] b_square;
  logic        [25:0] radius_square;
  logic        [12:0] radius;
  logic        [10:0] trace_pipe [ROOT_STAGES];
  logic        [12:0] a_pipe [ROOT_STAGES];
  logic        [12:0] b_pipe [ROOT_STAGES];
  logic        [1:0]  sign_pipe [ROOT_STAGES + DIVIDE_STAGES];

  always_comb begin
    a_square = a_norm * a_norm;
    b_square = b_norm * b_norm;
    radius_square = a_square + b_square;
  end

  osrad_sqrt #(
    .ROOT_WIDTH(13),
    .STEPS_PER_STAGE(ROOT_STEPS)
  ) u_radius (
    .clk(clk),
    .radicand(radius_square),
    .root(radius)
  );

  always_ff @(posedge clk) begin
    trace_pipe[0] <= trace_norm;
    a_pipe[0] <= a_norm[12] ? -a_norm : a_norm;
    b_pipe[0] <= b_norm[12] ? -b_norm : b_norm;
    sign_pipe[0] <= {b_norm[12], a_norm[12]};
    for (int i = 1; i < ROOT_STAGES; i++) begin
      trace_pipe[i] <= trace_pipe[i-1];
      a_pipe[i] <= a_pipe[i-1];
      b_pipe[i] <= b_pipe[i-1];
    end
    for (int i = 1; i < ROOT_STAGES + DIVIDE_STAGES; i++) begin
      sign_pipe[i] <= sign_pipe[i-1];
    end
  end

  // coherence floor(1024 * r / Sn) and direction floor(512 * |An| / r), floor(512 * |Bn| / r)
  // J12^2 <= J11 * J22 holds for every structure tensor, so r is at most Sn + 2, below 2 * Sn.
  // a zero radius comes with An = Bn = 0, so dividing by one instead gives the zero that is wanted.
  logic [12:0] radius_divisor;
  logic [10:0] coherence_quotient;
  logic [9:0]  cosine_quotient;
  logic [9:0]  sine_quotient;

  assign radius_divisor = {radius[12:1], radius[0] || radius == '0};

  osrad_divider #(
    .DIVISOR_WIDTH(12),
    .QUOTIENT_WIDTH(11),
    .STEPS_PER_STAGE(DIVIDE_STEPS)
  ) u_coherence (
    .clk(clk),
    .remainder(radius),
    .dividend(10'd0),
    .divisor({1'b1, trace_pipe[ROOT_STAGES-1]}),
    .quotient(coherence_quotient)
  );

  osrad_divider #(
    .DIVISOR_WIDTH(13),
    .QUOTIENT_WIDTH(10),
    .STEPS_PER_STAGE(DIVIDE_STEPS)
  ) u_cosine (
    .clk(clk),
    .remainder({1'b0, a_pipe[ROOT_STAGES-1]}),
    .dividend(9'd0),
    .divisor(radius_divisor),
    .quotient(cosine_quotient)
  );

  osrad_divider #(
    .DIVISOR_WIDTH(13),
    .QUOTIENT_WIDTH(10),
    .STEPS_PER_STAGE(DIVIDE_STEPS)
  ) u_sine (
    .clk(clk),
    .remainder({1'b0, b_pipe[ROOT_STAGES-1]}),
    .dividend(9'd0),
    .divisor(radius_divisor),
    .quotient(sine_quotient)
  );

  // limit, sign and align to the unit latency
  logic [8:0]  cosine_size;
  logic [8:0]  sine_size;
  logic [29:0] result;
  logic [29:0] result_pipe [PAD+1];

  always_comb begin
    cosine_size = cosine_quotient[9] ? 9'd511 : cosine_quotient[8:0];
    sine_size = sine_quotient[9] ? 9'd511 : sine_quotient[8:0];
    result[9:0] = coherence_quotient[10] ? 10'd1023 : coherence_quotient[9:0];
    result[19:10] = sign_pipe[ROOT_STAGES+DIVIDE_STAGES-1][0] ? -{1'b0, cosine_size} : {1'b0, cosine_size};
    result[29:20] = sign_pipe[ROOT_STAGES+DIVIDE_STAGES-1][1] ? -{1'b0, sine_size} : {1'b0, sine_size};
  end

  always_ff @(posedge clk) begin
    result_pipe[0] <= result;
    for (int i = 1; i <= PAD; i++) begin
      result_pipe[i] <= result_pipe[i-1];
    end
  end

  assign kappa = result_pipe[PAD][9:0];
  assign cosq = result_pipe[PAD][19:10];
  assign sinq = result_pipe[PAD][29:20];

endmodule
