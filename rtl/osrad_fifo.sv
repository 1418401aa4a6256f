module osrad_fifo #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  output logic                   room,
  output logic [$clog2(DEPTH):0] level,
  input  logic                   pop,
  output logic                   valid,
  output logic [WIDTH-1:0]       pop_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_WIDTH-1:0]    write_pointer;
  logic [POINTER_WIDTH-1:0]    read_pointer;
  logic [POINTER_WIDTH:0]      level_next;

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  assign pop_data = entries[read_pointer];

  // pointers and level
  assign level_next = level + (POINTER_WIDTH+1)'(push) - (POINTER_WIDTH+1)'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      room <= 1'b1;
      valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      level <= level_next;
      room <= level_next < (POINTER_WIDTH+1)'(DEPTH);
      valid <= level_next != '0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) push |-> room);
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> valid);

endmodule
