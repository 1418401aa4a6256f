module osrad
  import osrad_pkg::*;
#(
  parameter int         STAGES = 2,
  parameter logic [7:0] RING_NODE = 8'h10
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_done,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_done,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // the inter-stage FIFO is shallower than the smallest frame, so stage 0 cannot apply its next
  // set before stage 1 has started the frame
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_LEVEL_WIDTH = $clog2(FIFO_DEPTH) + 1;

  // four entries keep the last stage streaming with m_axis_tready high: one being sent, one
  // pushed, one pending and the step being decided
  localparam int OUTPUT_DEPTH = 4;
  localparam int OUTPUT_LEVEL_WIDTH = $clog2(OUTPUT_DEPTH) + 1;

  localparam int FIRST_DEPTH = (STAGES == 2) ? FIFO_DEPTH : OUTPUT_DEPTH;
  localparam int FIRST_LEVEL_WIDTH = (STAGES == 2) ? FIFO_LEVEL_WIDTH : OUTPUT_LEVEL_WIDTH;

  logic                          pixel_rst_n;
  logic                          ring_reset_n;

  config_t                       ring_set;
  logic                          commit;
  logic                          commit_busy;
  config_t                       delivered_set;
  logic                          delivered;
  logic                          set_pending;

  logic                          in_valid;
  logic [15:0]                   in_data;
  logic                          in_user;
  logic                          in_pop;
  logic [2:0]                    in_remaining;

  config_t                       first_applied_set;
  logic [FIRST_LEVEL_WIDTH-1:0]  first_level;
  logic                          first_push;
  logic [15:0]                   first_data;
  logic                          first_user;
  logic                          first_last;

  logic                          output_push;
  logic [15:0]                   output_data;
  logic                          output_user;
  logic                          output_last;
  logic [OUTPUT_LEVEL_WIDTH-1:0] output_level;

  stats_t [STAGES-1:0]           stage_stats;
  logic [STAGES-1:0]             stage_stats_done;
  logic [STAGES-1:0]             stage_stepped;
  logic [STAGES-1:0]             stats_dropped;
  stats_t [STAGES-1:0]           stats_bank;
  logic [STAGES-1:0][15:0]       stats_sequence;
  logic [STAGES-1:0]             stats_received;

  // resets
  osrad_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (pixel_rst_n)
  );

  osrad_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_reset_n)
  );

  // ring node and configuration crossing
  osrad_ring #(
    .STAGES    (STAGES),
    .RING_NODE (RING_NODE)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_done   (ring_in_done),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_done  (ring_out_done),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .set            (ring_set),
    .commit         (commit),
    .commit_busy    (commit_busy),
    .set_pending    (set_pending),
    .stats_dropped  (stats_dropped),
    .stats_bank     (stats_bank),
    .stats_sequence (stats_sequence),
    .stats_received (stats_received)
  );

  osrad_config_cdc u_config_cdc (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .commit     (commit),
    .ring_set   (ring_set),
    .busy       (commit_busy),
    .clk        (clk),
    .rst_n      (pixel_rst_n),
    .set        (delivered_set),
    .delivered  (delivered)
  );

  // west input
  osrad_axis_in u_axis_in (
    .clk           (clk),
    .rst_n         (pixel_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .delivered     (delivered),
    .valid         (in_valid),
    .data          (in_data),
    .last          (),
    .user          (in_user),
    .pop           (in_pop),
    .remaining     (in_remaining)
  );

  // pass stages
  osrad_stage #(
    .STAGE_INDEX      (0),
    .DOWNSTREAM_DEPTH (FIRST_DEPTH),
    .LEVEL_WIDTH      (FIRST_LEVEL_WIDTH)
  ) u_stage0 (
    .clk           (clk),
    .rst_n         (pixel_rst_n),
    .test_enable   (scan_en),
    .delivered     (delivered),
    .source_set    (delivered_set),
    .applied_set   (first_applied_set),
    .set_pending   (set_pending),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_user       (in_user),
    .in_pop        (in_pop),
    .in_remaining  (in_remaining),
    .out_level     (first_level),
    .out_push      (first_push),
    .out_data      (first_data),
    .out_user      (first_user),
    .out_last      (first_last),
    .stats         (stage_stats[0]),
    .stats_done    (stage_stats_done[0]),
    .stepped       (stage_stepped[0])
  );

  if (STAGES == 2) begin : g_stage1
    logic [FIFO_LEVEL_WIDTH-1:0] fifo_level;
    logic                        fifo_valid;
    logic [16:0]                 fifo_word;
    logic                        fifo_pop;

    // stage 1 makes its own TLAST from the geometry, so only TUSER travels with the sample
    osrad_fifo #(
      .WIDTH (17),
      .DEPTH (FIFO_DEPTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (pixel_rst_n),
      .push      (first_push),
      .push_data ({first_user, first_data}),
      .room      (),
      .level     (fifo_level),
      .pop       (fifo_pop),
      .valid     (fifo_valid),
      .pop_data  (fifo_word)
    );

    assign first_level = fifo_level;

    osrad_stage #(
      .STAGE_INDEX      (1),
      .DOWNSTREAM_DEPTH (OUTPUT_DEPTH),
      .LEVEL_WIDTH      (OUTPUT_LEVEL_WIDTH)
    ) u_stage1 (
      .clk           (clk),
      .rst_n         (pixel_rst_n),
      .test_enable   (scan_en),
      .delivered     (1'b0),
      .source_set    (first_applied_set),
      .applied_set   (),
      .set_pending   (),
      .in_valid      (fifo_valid),
      .in_data       (fifo_word[15:0]),
      .in_user       (fifo_word[16]),
      .in_pop        (fifo_pop),
      .in_remaining  (),
      .out_level     (output_level),
      .out_push      (output_push),
      .out_data      (output_data),
      .out_user      (output_user),
      .out_last      (output_last),
      .stats         (stage_stats[1]),
      .stats_done    (stage_stats_done[1]),
      .stepped       (stage_stepped[1])
    );
  end else begin : g_single
    assign first_level = output_level;
    assign output_push = first_push;
    assign output_data = first_data;
    assign output_user = first_user;
    assign output_last = first_last;
  end

  // east output
  osrad_axis_out #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_axis_out (
    .clk           (clk),
    .rst_n         (pixel_rst_n),
    .push          (output_push),
    .push_data     (output_data),
    .push_last     (output_last),
    .push_user     (output_user),
    .room          (),
    .level         (output_level),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

  // statistics crossings
  for (genvar n = 0; n < STAGES; n++) begin : g_stats
    osrad_stats_cdc u_stats_cdc (
      .clk             (clk),
      .rst_n           (pixel_rst_n),
      .done            (stage_stats_done[n]),
      .advance         (stage_stepped[n]),
      .stats           (stage_stats[n]),
      .dropped         (stats_dropped[n]),
      .ring_clk        (ring_clk),
      .ring_rst_n      (ring_reset_n),
      .bank            (stats_bank[n]),
      .sequence_number (stats_sequence[n]),
      .received        (stats_received[n])
    );
  end

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
