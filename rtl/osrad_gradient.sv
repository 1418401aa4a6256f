module osrad_gradient (
  input  logic               clk,
  input  logic [8:0][15:0]   window,
  output logic signed [15:0] gx,
  output logic signed [15:0] gy
);

  logic [17:0]        column_minus;
  logic [17:0]        column_plus;
  logic [17:0]        row_minus;
  logic [17:0]        row_plus;
  logic signed [18:0] gx_full;
  logic signed [18:0] gy_full;

  // weighted outer columns and rows
  always_ff @(posedge clk) begin
    column_minus <= 18'(window[0]) + 18'({window[3], 1'b0}) + 18'(window[6]);
    column_plus <= 18'(window[2]) + 18'({window[5], 1'b0}) + 18'(window[8]);
    row_minus <= 18'(window[0]) + 18'({window[1], 1'b0}) + 18'(window[2]);
    row_plus <= 18'(window[6]) + 18'({window[7], 1'b0}) + 18'(window[8]);
  end

  // differences, divided by 8 toward minus infinity
  always_comb begin
    gx_full = $signed({1'b0, column_plus}) - $signed({1'b0, column_minus});
    gy_full = $signed({1'b0, row_plus}) - $signed({1'b0, row_minus});
  end

  always_ff @(posedge clk) begin
    gx <= gx_full[18:3];
    gy <= gy_full[18:3];
  end

endmodule
