module osrad_ring
  import osrad_pkg::*;
#(
  parameter int         STAGES = 2,
  parameter logic [7:0] RING_NODE = 8'h10
) (
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ring_in_valid,
  input  logic                    ring_in_write,
  input  logic                    ring_in_done,
  input  logic [15:0]             ring_in_addr,
  input  logic [31:0]             ring_in_data,
  output logic                    ring_in_ready,
  output logic                    ring_out_valid,
  output logic                    ring_out_write,
  output logic                    ring_out_done,
  output logic [15:0]             ring_out_addr,
  output logic [31:0]             ring_out_data,
  output config_t                 set,
  output logic                    commit,
  input  logic                    commit_busy,
  input  logic                    set_pending,
  input  logic [STAGES-1:0]       stats_dropped,
  input  stats_t [STAGES-1:0]     stats_bank,
  input  logic [STAGES-1:0][15:0] stats_sequence,
  input  logic [STAGES-1:0]       stats_received
);

  // register offsets
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] GEOMETRY = 8'h08;
  localparam logic [7:0] RECT_BEAMS = 8'h0c;
  localparam logic [7:0] RECT_SAMPLES = 8'h10;
  localparam logic [7:0] COHERENCE = 8'h14;
  localparam logic [7:0] TIME_STEP = 8'h20;
  localparam logic [7:0] SPECKLE_SCALE = 8'h24;
  localparam logic [7:0] STATS_SEQUENCE = 8'h28;
  localparam logic [7:0] STATS_SUM_LOW = 8'h2c;
  localparam logic [7:0] STATS_SUM_HIGH = 8'h30;
  localparam logic [7:0] STATS_SQUARES_LOW = 8'h34;
  localparam logic [7:0] STATS_SQUARES_HIGH = 8'h38;
  localparam logic [7:0] STAGE_STRIDE = 8'h20;

  // defaults after ring reset
  localparam logic [8:0] DEFAULT_BEAMS = 9'(MAX_BEAMS);
  localparam logic [9:0] DEFAULT_SAMPLES = 10'(MAX_SAMPLES);
  localparam logic [7:0] DEFAULT_LAST_BEAM = 8'(MAX_BEAMS - 1);
  localparam logic [8:0] DEFAULT_LAST_SAMPLE = 9'(MAX_SAMPLES - 1);
  localparam logic [7:0] DEFAULT_COHERENCE = 8'd64;
  localparam logic [7:0] DEFAULT_TIME_STEP = 8'd32;
  localparam logic [15:0] DEFAULT_SPECKLE_SCALE = 16'd1106;

  logic        port_in_valid;
  logic        port_in_write;
  logic        port_in_done;
  logic [15:0] port_in_addr;
  logic [31:0] port_in_data;
  logic        port_in_ready;
  logic        port_ready_delay;
  logic        port_out_valid;
  logic        port_out_write;
  logic        port_out_done;
  logic [15:0] port_out_addr;
  logic [31:0] port_out_data;

  logic        serve;
  logic [7:0]  offset;
  logic        write_enable;
  logic        read_enable;
  logic [31:0] read_data;

  logic [8:0]  beams;
  logic [9:0]  samples;
  logic [7:0]  rect_first_beam;
  logic [7:0]  rect_last_beam;
  logic [8:0]  rect_first_sample;
  logic [8:0]  rect_last_sample;
  logic [7:0]  coherence;
  logic        commit_dropped;
  logic        pending_ring;
  logic [1:0]  dropped_ring;

  logic [STAGES-1:0][7:0]  time_step;
  logic [STAGES-1:0][15:0] speckle_scale;
  logic [STAGES-1:0]       shadow_valid;
  stats_t [STAGES-1:0]     shadow;
  logic [STAGES-1:0][31:0] stage_read_data;

  // north port registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      port_in_valid <= 1'b0;
      port_ready_delay <= 1'b0;
      port_in_ready <= 1'b0;
      port_out_valid <= 1'b0;
      port_out_done <= 1'b0;
    end else begin
      port_in_valid <= ring_in_valid;
      port_ready_delay <= 1'b1;
      port_in_ready <= port_ready_delay;
      port_out_valid <= port_in_valid;
      port_out_done <= port_in_valid & (port_in_done | serve);
    end
  end

  always_ff @(posedge ring_clk) begin
    port_in_write <= ring_in_write;
    port_in_done <= ring_in_done;
    port_in_addr <= ring_in_addr;
    port_in_data <= ring_in_data;
    port_out_write <= port_in_write;
    port_out_addr <= port_in_addr;
    port_out_data <= read_enable ? read_data : port_in_data;
  end

  assign ring_in_ready = port_in_ready;
  assign ring_out_valid = port_out_valid;
  assign ring_out_write = port_out_write;
  assign ring_out_done = port_out_done;
  assign ring_out_addr = port_out_addr;
  assign ring_out_data = port_out_data;

  // request decode
  assign serve = port_in_valid & ~port_in_done & (port_in_addr[15:8] == RING_NODE);
  assign offset = port_in_addr[7:0];
  assign write_enable = serve & port_in_write;
  assign read_enable = serve & ~port_in_write;

  // global registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      beams <= DEFAULT_BEAMS;
      samples <= DEFAULT_SAMPLES;
      rect_first_beam <= '0;
      rect_last_beam <= DEFAULT_LAST_BEAM;
      rect_first_sample <= '0;
      rect_last_sample <= DEFAULT_LAST_SAMPLE;
      coherence <= DEFAULT_COHERENCE;
    end else if (write_enable) begin
      case (offset)
        GEOMETRY: begin
          beams <= port_in_data[8:0];
          samples <= port_in_data[25:16];
        end
        RECT_BEAMS: begin
          rect_first_beam <= port_in_data[7:0];
          rect_last_beam <= port_in_data[23:16];
        end
        RECT_SAMPLES: begin
          rect_first_sample <= port_in_data[8:0];
          rect_last_sample <= port_in_data[24:16];
        end
        COHERENCE: begin
          coherence <= port_in_data[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // commit
  assign commit = write_enable & (offset == CONTROL) & port_in_data[0];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit_dropped <= 1'b0;
    end else if (commit && commit_busy) begin
      commit_dropped <= 1'b1;
    end else if (write_enable && offset == STATUS && port_in_data[1]) begin
      commit_dropped <= 1'b0;
    end
  end

  // status from the pixel domain
  osrad_sync u_sync_pending (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (set_pending),
    .data_out (pending_ring)
  );

  for (genvar n = 0; n < 2; n++) begin : g_dropped
    if (n < STAGES) begin : g_sync
      osrad_sync u_sync_dropped (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .data_in  (stats_dropped[n]),
        .data_out (dropped_ring[n])
      );
    end else begin : g_absent
      assign dropped_ring[n] = 1'b0;
    end
  end

  // stage banks
  for (genvar n = 0; n < STAGES; n++) begin : g_stage
    localparam logic [7:0] BASE = 8'(n * STAGE_STRIDE);

    logic sequence_read;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        time_step[n] <= DEFAULT_TIME_STEP;
        speckle_scale[n] <= DEFAULT_SPECKLE_SCALE;
      end else if (write_enable) begin
        if (offset == BASE + TIME_STEP) begin
          time_step[n] <= port_in_data[7:0];
        end
        if (offset == BASE + SPECKLE_SCALE) begin
          speckle_scale[n] <= port_in_data[15:0];
        end
      end
    end

    // a sequence read freezes the sums that the next four reads return
    assign sequence_read = read_enable & (offset == BASE + STATS_SEQUENCE);

    always_ff @(posedge ring_clk) begin
      if (sequence_read) begin
        shadow[n] <= stats_bank[n];
      end
    end

    // the shadow has no reset, so its words read zero until it holds a received set
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        shadow_valid[n] <= 1'b0;
      end else if (sequence_read && stats_received[n]) begin
        shadow_valid[n] <= 1'b1;
      end
    end

    always_comb begin
      stage_read_data[n] = '0;
      case (offset)
        BASE + TIME_STEP: begin
          stage_read_data[n][7:0] = time_step[n];
        end
        BASE + SPECKLE_SCALE: begin
          stage_read_data[n][15:0] = speckle_scale[n];
        end
        BASE + STATS_SEQUENCE: begin
          stage_read_data[n][15:0] = stats_sequence[n];
        end
        BASE + STATS_SUM_LOW: begin
          stage_read_data[n] = shadow[n].sum[31:0] & {32{shadow_valid[n]}};
        end
        BASE + STATS_SUM_HIGH: begin
          stage_read_data[n][0] = shadow[n].sum[32] & shadow_valid[n];
        end
        BASE + STATS_SQUARES_LOW: begin
          stage_read_data[n] = shadow[n].squares[31:0] & {32{shadow_valid[n]}};
        end
        BASE + STATS_SQUARES_HIGH: begin
          stage_read_data[n][16:0] = shadow[n].squares[48:32] & {17{shadow_valid[n]}};
        end
        default: begin
        end
      endcase
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    case (offset)
      STATUS: begin
        read_data[0] = commit_busy;
        read_data[1] = commit_dropped;
        read_data[2] = pending_ring;
        read_data[3] = dropped_ring[0];
        read_data[4] = dropped_ring[1];
      end
      GEOMETRY: begin
        read_data[8:0] = beams;
        read_data[25:16] = samples;
      end
      RECT_BEAMS: begin
        read_data[7:0] = rect_first_beam;
        read_data[23:16] = rect_last_beam;
      end
      RECT_SAMPLES: begin
        read_data[8:0] = rect_first_sample;
        read_data[24:16] = rect_last_sample;
      end
      COHERENCE: begin
        read_data[7:0] = coherence;
      end
      default: begin
      end
    endcase
    for (int n = 0; n < STAGES; n++) begin
      read_data = read_data | stage_read_data[n];
    end
  end

  // configuration set
  always_comb begin
    set.beams = beams;
    set.samples = samples;
    set.rect_first_beam = rect_first_beam;
    set.rect_last_beam = rect_last_beam;
    set.rect_first_sample = rect_first_sample;
    set.rect_last_sample = rect_last_sample;
    set.coherence = coherence;
    set.stage0.time_step = time_step[0];
    set.stage0.speckle_scale = speckle_scale[0];
    set.stage1 = '0;
    if (STAGES > 1) begin
      set.stage1.time_step = time_step[STAGES-1];
      set.stage1.speckle_scale = speckle_scale[STAGES-1];
    end
  end

endmodule
