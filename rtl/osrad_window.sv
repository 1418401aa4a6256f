module osrad_window (
  input  logic             clk,
  input  logic [15:0]      row0,
  input  logic [15:0]      row1,
  input  logic [15:0]      row2,
  input  logic             top,
  input  logic             bottom,
  input  logic             first,
  input  logic             last,
  output logic [8:0][15:0] window
);

  // rows of a column: [0] line b-2, [1] line b-1, [2] line b
  logic [2:0][15:0] newest;
  logic [2:0][15:0] centre;
  logic [2:0][15:0] left;
  logic             centre_first;
  logic             centre_last;
  logic [8:0][15:0] window_next;

  // beam edge rows, mirror
  always_comb begin
    newest[0] = row2;
    newest[1] = row1;
    newest[2] = row0;
    if (top) begin
      newest[0] = row0;
    end
    if (bottom) begin
      newest[2] = row2;
    end
  end

  // column shift
  always_ff @(posedge clk) begin
    centre <= newest;
    left <= centre;
    centre_first <= first;
    centre_last <= last;
  end

  // beam start and end columns
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      window_next[3*r] = centre_first ? centre[r] : left[r];
      window_next[3*r+1] = centre[r];
      window_next[3*r+2] = centre_last ? centre[r] : newest[r];
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
  end

endmodule
