module osrad_axis_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,
  input  logic        delivered,
  output logic        valid,
  output logic [15:0] data,
  output logic        last,
  output logic        user,
  input  logic        pop,
  input  logic [2:0]  remaining
);

  logic [15:0] port_tdata;
  logic        port_tvalid;
  logic        port_tlast;
  logic        port_tuser;
  logic        port_tready;
  logic        ready;
  logic        configured;
  logic        taken;
  logic [17:0] taken_word;
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_level;
  logic [1:0]  skid_level_next;
  logic        skid_valid;
  logic [17:0] skid_word;
  logic        ready_next;
  logic [2:0]  in_flight;

  // west port registers
  always_ff @(posedge clk) begin
    port_tdata <= s_axis_tdata;
    port_tlast <= s_axis_tlast;
    port_tuser <= s_axis_tuser;
  end

  // port_tready remembers whether the registered sample was transferred
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_tvalid <= 1'b0;
      port_tready <= 1'b0;
    end else begin
      port_tvalid <= s_axis_tvalid;
      port_tready <= ready;
    end
  end

  assign taken = port_tvalid & port_tready;
  assign taken_word = {port_tuser, port_tlast, port_tdata};

  // skid buffer, passed by while empty
  assign skid_push = taken & (skid_valid | ~pop);
  assign skid_pop = pop & skid_valid;

  osrad_fifo #(
    .WIDTH (18),
    .DEPTH (2)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (skid_push),
    .push_data (taken_word),
    .room      (),
    .level     (skid_level),
    .pop       (skid_pop),
    .valid     (skid_valid),
    .pop_data  (skid_word)
  );

  assign valid = skid_valid | taken;
  assign {user, last, data} = skid_valid ? skid_word : taken_word;

  // ready counts a transfer at every edge while it is high, so the skid keeps room for
  // the sample in the port registers and the one that may follow it
  assign skid_level_next = skid_level + 2'(skid_push) - 2'(skid_pop);

  // samples taken but not popped, and the one that the next edge may transfer; the frame's end
  // shuts the input while all that it still needs is in flight
  assign in_flight = 3'(skid_level) + 3'(taken) + 3'(ready);
  assign ready_next = configured & (in_flight < remaining)
                      & ((skid_level_next == 2'd0) | (skid_level_next == 2'd1 & ~ready));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configured <= 1'b0;
      ready <= 1'b0;
    end else begin
      configured <= configured | delivered;
      ready <= ready_next;
    end
  end

  assign s_axis_tready = ready;

  assert property (@(posedge clk) disable iff (!rst_n) pop |-> valid);

endmodule
