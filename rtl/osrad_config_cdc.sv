module osrad_config_cdc
  import osrad_pkg::*;
(
  input  logic    ring_clk,
  input  logic    ring_rst_n,
  input  logic    commit,
  input  config_t ring_set,
  output logic    busy,
  input  logic    clk,
  input  logic    rst_n,
  output config_t set,
  output logic    delivered
);

  config_t transfer;
  logic    start;
  logic    request;
  logic    request_pixel;
  logic    acknowledge;
  logic    acknowledge_ring;
  logic    load;

  // ring side
  assign busy = request | acknowledge_ring;
  assign start = commit & ~busy;

  // the transfer register has no reset, so a ring reset cannot change it while the pixel side loads it
  always_ff @(posedge ring_clk) begin
    if (start) begin
      transfer <= ring_set;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  osrad_sync u_sync_acknowledge (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  // pixel side
  osrad_sync u_sync_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_pixel)
  );

  assign load = request_pixel & ~acknowledge;

  always_ff @(posedge clk) begin
    if (load) begin
      set <= transfer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      delivered <= 1'b0;
    end else begin
      acknowledge <= request_pixel;
      delivered <= load;
    end
  end

endmodule
