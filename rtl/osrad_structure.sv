module osrad_structure (
  input  logic               clk,
  input  logic signed [15:0] gx,
  input  logic signed [15:0] gy,
  input  logic [31:0]        grad_b2,
  input  logic [31:0]        grad_b3,
  input  logic               top,
  input  logic               bottom,
  input  logic               first,
  input  logic               last,
  output logic [33:0]        j11,
  output logic signed [34:0] j12,
  output logic [33:0]        j22
);

  // gradient pairs {gy, gx} of a column: [0] line b-3, [1] line b-2, [2] line b-1
  logic [2:0][31:0]   newest;
  logic [2:0][31:0]   pair;
  logic signed [15:0] row_gx [3];
  logic signed [15:0] row_gy [3];
  logic [2:0]         column_first;
  logic [2:0]         column_last;

  // products of each row
  logic [30:0]        p11 [3];
  logic signed [31:0] p12 [3];
  logic [30:0]        p22 [3];

  // column sums: the newest column and the two before it
  logic [31:0]        c11 [3];
  logic signed [32:0] c12 [3];
  logic [31:0]        c22 [3];
  logic               centre_first;
  logic               centre_last;

  logic [31:0]        left11;
  logic signed [32:0] left12;
  logic [31:0]        left22;
  logic [31:0]        right11;
  logic signed [32:0] right12;
  logic [31:0]        right22;

  // beam edge rows, mirror
  always_comb begin
    newest[0] = grad_b3;
    newest[1] = grad_b2;
    newest[2] = {gy, gx};
    if (top) begin
      newest[0] = {gy, gx};
    end
    if (bottom) begin
      newest[2] = grad_b3;
    end
  end

  // pairs after the row rules
  always_ff @(posedge clk) begin
    pair <= newest;
    column_first[0] <= first;
    column_last[0] <= last;
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      row_gx[r] = pair[r][15:0];
      row_gy[r] = pair[r][31:16];
    end
  end

  // gradient products
  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      p11[r] <= row_gx[r] * row_gx[r];
      p12[r] <= row_gx[r] * row_gy[r];
      p22[r] <= row_gy[r] * row_gy[r];
    end
    column_first[1] <= column_first[0];
    column_last[1] <= column_last[0];
  end

  // column sums and column shift
  always_ff @(posedge clk) begin
    c11[0] <= 32'(p11[0]) + 32'(p11[1]) + 32'(p11[2]);
    c12[0] <= 33'(p12[0]) + 33'(p12[1]) + 33'(p12[2]);
    c22[0] <= 32'(p22[0]) + 32'(p22[1]) + 32'(p22[2]);
    column_first[2] <= column_first[1];
    column_last[2] <= column_last[1];
    for (int k = 1; k < 3; k++) begin
      c11[k] <= c11[k-1];
      c12[k] <= c12[k-1];
      c22[k] <= c22[k-1];
    end
    centre_first <= column_first[2];
    centre_last <= column_last[2];
  end

  // beam start and end columns
  always_comb begin
    left11 = centre_first ? c11[1] : c11[2];
    left12 = centre_first ? c12[1] : c12[2];
    left22 = centre_first ? c22[1] : c22[2];
    right11 = centre_last ? c11[1] : c11[0];
    right12 = centre_last ? c12[1] : c12[0];
    right22 = centre_last ? c22[1] : c22[0];
  end

  // window sums
  always_ff @(posedge clk) begin
    j11 <= 34'(left11) + 34'(c11[1]) + 34'(right11);
    j12 <= 35'(left12) + 35'(c12[1]) + 35'(right12);
    j22 <= 34'(left22) + 34'(c22[1]) + 34'(right22);
  end

endmodule
