module osrad_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] value,
  input  logic        in_rect,
  input  logic        first,
  input  logic        complete,
  input  logic        valid,
  output logic [32:0] sum,
  output logic [48:0] squares,
  output logic        done
);

  logic [15:0] sample;
  logic [31:0] square;
  logic        take;
  logic        clear;
  logic        closing;
  logic [32:0] sum_base;
  logic [48:0] squares_base;

  // square of the sample
  always_ff @(posedge clk) begin
    sample <= value;
    square <= value * value;
    take <= valid & in_rect;
    clear <= valid & first;
  end

  // accumulate, restarting at the frame's first sample
  always_comb begin
    sum_base = clear ? '0 : sum;
    squares_base = clear ? '0 : squares;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sum <= sum_base + 33'(sample);
      squares <= squares_base + 49'(square);
    end else begin
      sum <= sum_base;
      squares <= squares_base;
    end
  end

  // a power-up value must not start a transfer, so the completion tags are reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
      done <= 1'b0;
    end else begin
      closing <= valid & complete;
      done <= closing;
    end
  end

endmodule
