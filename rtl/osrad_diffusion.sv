module osrad_diffusion
  import osrad_pkg::*;
(
  input  logic               clk,
  input  logic        [9:0]  c1,
  input  logic        [9:0]  kappa,
  input  logic signed [9:0]  cosq,
  input  logic signed [9:0]  sinq,
  input  logic        [7:0]  coherence,
  output logic        [29:0] tensor
);

  // along-edge gain h = min(1023, floor(kappa * Cc / 64))
  logic        [17:0] gain_product;
  logic        [9:0]  gain;
  logic        [9:0]  cross_1;
  logic signed [9:0]  cosq_1;
  logic signed [9:0]  sinq_1;

  assign gain_product = kappa * coherence;

  always_ff @(posedge clk) begin
    gain <= gain_product[17:16] != '0 ? 10'd1023 : gain_product[15:6];
    cross_1 <= c1;
    cosq_1 <= cosq;
    sinq_1 <= sinq;
  end

  // rise c2 - c1 = floor((1023 - c1) * h / 1024)
  logic        [9:0]  headroom;
  logic        [19:0] rise_product;
  logic        [9:0]  rise;
  logic        [9:0]  cross_2;
  logic signed [9:0]  cosq_2;
  logic signed [9:0]  sinq_2;

  assign headroom = 10'd1023 - cross_1;
  assign rise_product = headroom * gain;

  always_ff @(posedge clk) begin
    rise <= rise_product[19:10];
    cross_2 <= cross_1;
    cosq_2 <= cosq_1;
    sinq_2 <= sinq_1;
  end

  // tensor entries, with c1 - c2 taken as the negated rise
  // d11 and d22 lie between c1 and c2 and d12 within 511 of zero for all inputs, so no clamp is needed
  logic        [9:0]  along;
  logic        [10:0] rate_sum;
  logic signed [10:0] rate_difference;
  logic signed [20:0] cos_term;
  logic signed [20:0] sin_term;
  logic signed [21:0] d11_sum;
  logic signed [21:0] d22_sum;

  always_comb begin
    along = cross_2 + rise;
    rate_sum = cross_2 + along;
    rate_difference = -$signed({1'b0, rise});
    cos_term = rate_difference * cosq_2;
    sin_term = rate_difference * sinq_2;
    d11_sum = $signed({2'b00, rate_sum, 9'd0}) + cos_term;
    d22_sum = $signed({2'b00, rate_sum, 9'd0}) - cos_term;
  end

  always_ff @(posedge clk) begin
    tensor <= {sin_term[19:10], d22_sum[19:10], d11_sum[19:10]};
  end

endmodule
