module osrad_axis_out #(
  parameter int DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [15:0]            push_data,
  input  logic                   push_last,
  input  logic                   push_user,
  output logic                   room,
  output logic [$clog2(DEPTH):0] level,
  output logic [15:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tuser,
  input  logic                   m_axis_tready
);

  logic        buffer_valid;
  logic [17:0] buffer_word;
  logic        load;
  logic [15:0] port_tdata;
  logic        port_tvalid;
  logic        port_tlast;
  logic        port_tuser;

  // buffer, whose registered level holds stage 1
  osrad_fifo #(
    .WIDTH (18),
    .DEPTH (DEPTH)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data ({push_user, push_last, push_data}),
    .room      (room),
    .level     (level),
    .pop       (load),
    .valid     (buffer_valid),
    .pop_data  (buffer_word)
  );

  // east port registers
  // m_axis_tready is not registered and drives only this load and the buffer pop, which must fit in
  // the 5 ns that its input budget leaves
  assign load = buffer_valid & (~port_tvalid | m_axis_tready);

  always_ff @(posedge clk) begin
    if (load) begin
      port_tdata <= buffer_word[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_tvalid <= 1'b0;
      port_tlast <= 1'b0;
      port_tuser <= 1'b0;
    end else begin
      port_tvalid <= buffer_valid | (port_tvalid & ~m_axis_tready);
      if (load) begin
        port_tlast <= buffer_word[16];
        port_tuser <= buffer_word[17];
      end
    end
  end

  assign m_axis_tdata = port_tdata;
  assign m_axis_tvalid = port_tvalid;
  assign m_axis_tlast = port_tlast;
  assign m_axis_tuser = port_tuser;

endmodule
