module osrad_stats_cdc
  import osrad_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        done,
  input  logic        advance,
  input  stats_t      stats,
  output logic        dropped,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output stats_t      bank,
  output logic [15:0] sequence_number,
  output logic        received
);

  stats_t hold;
  logic   complete;
  logic   busy;
  logic   start;
  logic   request;
  logic   request_ring;
  logic   acknowledge;
  logic   acknowledge_pixel;
  logic   capture;

  // pixel side
  assign complete = done & advance;
  assign busy = request | acknowledge_pixel;
  assign start = complete & ~busy;

  // the hold register has no reset, so a pixel reset cannot change it while the ring side loads it
  always_ff @(posedge clk) begin
    if (start) begin
      hold <= stats;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_pixel) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (complete && busy) begin
      dropped <= 1'b1;
    end
  end

  osrad_sync u_sync_acknowledge (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_pixel)
  );

  // ring side
  osrad_sync u_sync_request (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (request),
    .data_out (request_ring)
  );

  assign capture = request_ring & ~acknowledge;

  always_ff @(posedge ring_clk) begin
    if (capture) begin
      bank <= hold;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_ring;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sequence_number <= '0;
      received <= 1'b0;
    end else if (capture) begin
      sequence_number <= sequence_number + 16'd1;
      received <= 1'b1;
    end
  end

endmodule
