module osrad_stage_control
  import osrad_pkg::*;
#(
  parameter int STAGE_INDEX = 0,
  parameter int DOWNSTREAM_DEPTH = 8,
  parameter int LEVEL_WIDTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   delivered,
  input  config_t                source_set,
  output config_t                applied_set,
  output logic                   set_pending,

  output logic [7:0]             coherence,
  output logic [7:0]             time_step,
  output logic [31:0]            scale_square,
  output logic [32:0]            scale_constant,

  input  logic                   in_valid,
  input  logic                   in_user,
  output logic                   in_pop,
  output logic [2:0]             in_remaining,

  input  logic [LEVEL_WIDTH-1:0] out_level,
  output logic                   out_push,
  output logic                   out_user,
  output logic                   out_last,

  output logic                   advance_west,
  output logic                   advance_east,
  output logic                   stepped,

  output logic [8:0]             image_read_address,
  output logic [8:0]             image_write_address,
  output logic                   image_write_enable,
  output logic [8:0]             gradient_read_address,
  output logic [8:0]             gradient_write_address,
  output logic                   gradient_write_enable,
  output logic [8:0]             tensor_read_address,
  output logic [8:0]             tensor_write_address,
  output logic                   tensor_write_enable,

  output logic                   window_top,
  output logic                   window_bottom,
  output logic                   window_first,
  output logic                   window_last,
  output logic                   structure_top,
  output logic                   structure_bottom,
  output logic                   structure_first,
  output logic                   structure_last,
  output logic                   update_top,
  output logic                   update_bottom,
  output logic                   update_first,
  output logic                   update_last,

  output logic                   stats_valid,
  output logic                   stats_in_rect,
  output logic                   stats_first,
  output logic                   stats_complete
);

  // osrad_stats completes its sums two steps after the output sample reaches it, which is one
  // step after that sample reaches the output register, so the drain runs one step longer than
  // the column latency to finish the statistics of a rectangle that ends at the last sample
  localparam int DRAIN_STEPS = STAGE_LATENCY + 1;

  // steps after entry at which each window's newest column is presented; a tag of the position
  // k behind the entering one, presented at step t, leaves a delay line of depth t + k + 1
  localparam int GRADIENT_STEP = LAT_CAPTURE + LAT_WINDOW + LAT_GRADIENT;
  localparam int TENSOR_STEP = GRADIENT_STEP + LAT_STRUCTURE + LAT_EIGEN + LAT_DIFFUSION;
  localparam int UPDATE_STEP = TENSOR_STEP + LAT_UPDATE;
  localparam int WINDOW_DEPTH = LAT_CAPTURE + 1;
  localparam int GRADIENT_READ_DEPTH = GRADIENT_STEP - LAT_CAPTURE + 1;
  localparam int STRUCTURE_DEPTH = GRADIENT_STEP + 2;
  localparam int TENSOR_READ_DEPTH = TENSOR_STEP - LAT_CAPTURE + 2;
  localparam int UPDATE_DEPTH = TENSOR_STEP + 3;
  localparam int STATS_DEPTH = UPDATE_STEP + 1;

  // enable copies: control, west datapath gates, east datapath gates
  localparam int COPIES = 3;
  localparam int CONTROL = 0;
  localparam int WEST = 1;
  localparam int EAST = 2;

  typedef enum logic [2:0] {
    IDLE,
    START,
    RUN,
    FLUSH,
    DRAIN
  } state_t;

  state_t             state;
  state_t             state_next;
  logic [COPIES-1:0]  run_copy;
  logic [COPIES-1:0]  free_copy;
  logic [COPIES-1:0]  room_copy;
  logic [COPIES-1:0]  advance;
  logic               room_next;
  logic               apply;
  logic               start;
  logic               drop;
  logic               tag_enable;
  logic               tag_clock;
  logic               open_early;
  logic               last_few;

  // entry counters, for the position that enters at the next step
  logic [8:0]         beam;
  logic [8:0]         sample;
  logic [5:0]         drain;
  logic               beam_end;
  logic               frame_end;
  logic               flush_end;
  logic               drain_end;

  // output pixel of the entering position, three beams and three samples behind it
  logic               output_run;
  logic [7:0]         output_beam;
  logic [8:0]         output_sample;
  logic               output_active;
  logic               output_end;

  // per-frame constants
  config_t            applied;
  logic [8:0]         last_sample;
  logic [7:0]         last_beam;
  logic [8:0]         beams_plus_one;
  logic [8:0]         beams_plus_two;
  logic [7:0]         rect_end_beam;
  logic [8:0]         rect_end_sample;
  logic [15:0]        scale;

  // entry tags
  logic               live;
  logic               column_first;
  logic               column_last;
  logic [4:0]         output_tags;

  // delayed tags
  logic [2:0]         column_window;
  logic               first_gradient_read;
  logic [2:0]         column_structure;
  logic [2:0]         column_tensor_read;
  logic [2:0]         column_update;
  logic [4:0]         output_tags_stats;
  logic [1:0]         output_tags_port;

  // configuration
  if (STAGE_INDEX == 0) begin : g_apply_delivered
    logic pending;

    assign apply = (state == IDLE) & pending;
    assign start = (state == IDLE) & ~pending & in_valid & in_user;
    assign drop = (state == IDLE) & ~pending & in_valid & ~in_user;

    // a delivery in the cycle of an apply keeps the set pending, so the newest set is applied again
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= 1'b0;
      end else begin
        pending <= delivered | (pending & ~apply);
      end
    end

    always_ff @(posedge clk) begin
      if (apply) begin
        applied <= source_set;
      end
    end

    assign set_pending = pending;
    assign open_early = ~(pending | delivered);
    assign scale = applied.stage0.speckle_scale;
    assign time_step = applied.stage0.time_step;
  end else begin : g_apply_upstream
    // the upstream stage sends whole frames from TUSER on, so an idle stage finds TUSER at the head
    assign apply = start;
    assign start = (state == IDLE) & in_valid;
    assign drop = 1'b0;

    assert property (@(posedge clk) disable iff (!rst_n)
                     ((state == IDLE) && in_valid) |-> in_user);

    // the upstream stage cannot apply its next set before this stage starts the frame
    always_ff @(posedge clk) begin
      if (apply) begin
        applied <= source_set;
      end
    end

    assign set_pending = 1'b0;
    assign open_early = 1'b1;
    assign scale = applied.stage1.speckle_scale;
    assign time_step = applied.stage1.time_step;
  end

  assign applied_set = applied;
  assign coherence = applied.coherence;

  // per-frame constants, settled in the start cycle
  always_ff @(posedge clk) begin
    last_sample <= 9'(applied.samples - 10'd1);
    last_beam <= 8'(applied.beams - 9'd1);
    beams_plus_one <= applied.beams + 9'd1;
    beams_plus_two <= applied.beams + 9'd2;
    if (9'(applied.rect_last_beam) < applied.beams) begin
      rect_end_beam <= applied.rect_last_beam;
    end else begin
      rect_end_beam <= 8'(applied.beams - 9'd1);
    end
    if (10'(applied.rect_last_sample) < applied.samples) begin
      rect_end_sample <= applied.rect_last_sample;
    end else begin
      rect_end_sample <= 9'(applied.samples - 10'd1);
    end
    scale_square <= scale * scale;
    scale_constant <= 33'({scale, 12'd0}) + 33'(scale_square);
  end

  // frame sequence
  assign beam_end = sample == last_sample;
  assign frame_end = beam_end & (beam == 9'(last_beam));
  assign flush_end = beam_end & (beam == beams_plus_two);
  assign drain_end = drain == 6'(DRAIN_STEPS - 1);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = START;
        end
      end
      START: begin
        state_next = RUN;
      end
      RUN: begin
        if (advance[CONTROL] && frame_end) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (advance[CONTROL] && flush_end) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (advance[CONTROL] && drain_end) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // room for this step's sample, the one pushed by the step before and the push now pending
  assign room_next = ((LEVEL_WIDTH+1)'(out_level) + (LEVEL_WIDTH+1)'(out_push)
                      + (LEVEL_WIDTH+1)'(advance[CONTROL] & output_tags_stats[4]))
                     < (LEVEL_WIDTH+1)'(DOWNSTREAM_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      run_copy <= '0;
      free_copy <= '0;
      room_copy <= '0;
    end else begin
      state <= state_next;
      for (int i = 0; i < COPIES; i++) begin
        run_copy[i] <= state_next == RUN;
        free_copy[i] <= (state_next == FLUSH) | (state_next == DRAIN);
        room_copy[i] <= room_next;
      end
    end
  end

  // stage enable, one copy for each group of loads
  always_comb begin
    for (int i = 0; i < COPIES; i++) begin
      advance[i] = room_copy[i] & (free_copy[i] | (run_copy[i] & in_valid));
    end
  end

  // the gates stay open in reset so that every register behind them takes its reset at a clock
  // edge too; a simulation that starts with the synchronized reset already low sees no falling
  // edge and would otherwise keep the power-up tags
  assign advance_west = advance[WEST] | ~rst_n;
  assign advance_east = advance[EAST] | ~rst_n;
  assign tag_enable = advance[CONTROL] | ~rst_n;
  assign in_pop = (run_copy[CONTROL] & advance[CONTROL]) | drop;

  // samples the input may still take for this frame beyond those popped, saturated at 7; the
  // input stays shut from the frame's last sample until the drain's last cycle, or the one before
  // it when no set is to be applied, so the next frame's first sample arrives as the stage goes idle
  assign last_few = (beam == 9'(last_beam)) & ((last_sample - sample) < 9'd6);

  always_comb begin
    case (state)
      RUN: in_remaining = last_few ? 3'(last_sample - sample) + 3'd1 : 3'd7;
      FLUSH: in_remaining = 3'd0;
      DRAIN: in_remaining = (drain_end || (drain == 6'(DRAIN_STEPS - 2) && open_early)) ? 3'd7 : 3'd0;
      default: in_remaining = 3'd7;
    endcase
  end

  // entry counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam <= '0;
      sample <= '0;
      drain <= '0;
    end else if (start) begin
      beam <= '0;
      sample <= '0;
    end else if (advance[CONTROL]) begin
      if (beam_end) begin
        sample <= '0;
        beam <= beam + 9'd1;
      end else begin
        sample <= sample + 9'd1;
      end
      if (state == DRAIN) begin
        drain <= drain + 6'd1;
      end else begin
        drain <= '0;
      end
    end
  end

  // output counters
  assign output_active = output_run | ((beam == 9'd3) & (sample == 9'd3));
  assign output_end = (output_beam == last_beam) & (output_sample == last_sample);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_run <= 1'b0;
      output_beam <= '0;
      output_sample <= '0;
    end else if (start) begin
      output_run <= 1'b0;
      output_beam <= '0;
      output_sample <= '0;
    end else if (advance[CONTROL] && output_active) begin
      output_run <= ~output_end;
      if (output_sample == last_sample) begin
        output_sample <= '0;
        output_beam <= output_beam + 8'd1;
      end else begin
        output_sample <= output_sample + 9'd1;
      end
    end
  end

  // entry tags
  assign live = run_copy[CONTROL] | (state == FLUSH);
  assign column_first = sample == '0;
  assign column_last = beam_end;

  assign output_tags[4] = output_active;
  assign output_tags[3] = output_active & (output_beam == '0) & (output_sample == '0);
  assign output_tags[2] = output_active & (output_sample == last_sample);
  assign output_tags[1] = output_active
                          & (output_beam >= applied.rect_first_beam)
                          & (output_beam <= applied.rect_last_beam)
                          & (output_sample >= applied.rect_first_sample)
                          & (output_sample <= applied.rect_last_sample);
  assign output_tags[0] = output_active & (output_beam == rect_end_beam) & (output_sample == rect_end_sample);

  // tag registers advance with the stage
  osrad_clock_gate u_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (test_enable),
    .gated_clock (tag_clock)
  );

  // image memory and window, newest column at capture
  always_ff @(posedge tag_clock or negedge rst_n) begin
    if (!rst_n) begin
      image_read_address <= '0;
    end else begin
      image_read_address <= sample;
    end
  end

  osrad_delay #(.WIDTH(9), .DEPTH(LAT_CAPTURE), .RESET(1'b1)) u_image_write_address (
    .clk   (tag_clock),
    .rst_n (rst_n),
    .in    (image_read_address),
    .out   (image_write_address)
  );

  osrad_delay #(.WIDTH(3), .DEPTH(WINDOW_DEPTH), .RESET(1'b1)) u_column_window (
    .clk   (tag_clock),
    .rst_n (rst_n),
    .in    ({live, column_first, column_last}),
    .out   (column_window)
  );

  osrad_delay #(.WIDTH(2), .DEPTH(WINDOW_DEPTH), .RESET(1'b1)) u_row_window (
    .clk   (tag_clock),
    .rst_n (rst_n),
    .in    ({beam == 9'd1, beam == applied.beams}),
    .out   ({window_top, window_bottom})
  );

  assign image_write_enable = column_window[2];
  assign window_first = column_window[1];
  assign window_last = column_window[0];

  // gradient memories and structure window, newest column one position behind
  osrad_delay #(
    .WIDTH (1),
    .DEPTH (GRADIENT_READ_DEPTH - WINDOW_DEPTH),
    .RESET (1'b1)
  ) u_first_gradient_read (
    .clk   (tag_clock),
    .rst_n (rst_n),
    .in    (column_window[1]),
    .out   (first_gradient_read)
  );

  always_ff @(posedge tag_clock or negedge rst_n) begin
    if (!rst_n) begin
      gradient_read_address <= '0;
    end else if (first_gradient_read) begin
      gradient_read_address <= '0;
    end else begin
      gradient_read_address <= gradient_read_address + 9'd1;
    end
  end

  osrad_delay #(.WIDTH(9), .DEPTH(LAT_CAPTURE), .RESET(1'b1)) u_gradient_write_address (
    .clk   (tag_clock),
    .rst_n (rst_n),
    .in    (gradient_read_address),
    .out   (gradient_write_address)
  );

  osrad_delay #(
    .WIDTH (3),
    .DEPTH (STRUCTURE_DEPTH - WINDOW_DEPTH),
    .RESET (1'b1)
  ) u_column_structure (
    .clk   (tag_clock),
    .rst_n (rst_n),
    .in    (column_window),
    .out   (column_structure)
  );

  osrad_delay #(.WIDTH(2), .DEPTH(STRUCTURE_DEPTH), .RESET(1'b1)) u_row_structure (
    .clk   (tag_clock),
    .rst_n (rst_n),
    .in    ({beam == 9'd2, beam == beams_plus_one}),
    .out   ({structure_top, structure_bottom})
  );

  assign gradient_write_enable = column_structure[2];
  assign structure_first = column_structure[1];
  assign structure_last = column_structure[0];

  // tensor and second image memory, update window, newest column two positions behind
  osrad_delay #(
    .WIDTH (3),
    .DEPTH (TENSOR_READ_DEPTH - STRUCTURE_DEPTH),
    .RESET (1'b1)
  ) u_column_tensor_read (
    .clk   (tag_clock),
    .rst_n (rst_n),
    .in    (column_structure),
    .out   (column_tensor_read)
  );

  always_ff @(posedge tag_clock or negedge rst_n) begin
    if (!rst_n) begin
      tensor_read_address <= '0;
    end else if (column_tensor_read[1]) begin
      tensor_read_address <= '0;
    end else begin
      tensor_read_address <= tensor_read_address + 9'd1;
    end
  end

  osrad_delay #(.WIDTH(9), .DEPTH(LAT_CAPTURE), .RESET(1'b1)) u_tensor_write_address (
    .clk   (tag_clock),
    .rst_n (rst_n),
    .in    (tensor_read_address),
    .out   (tensor_write_address)
  );

  osrad_delay #(
    .WIDTH (3),
    .DEPTH (UPDATE_DEPTH - TENSOR_READ_DEPTH),
    .RESET (1'b1)
  ) u_column_update (
    .clk   (tag_clock),
    .rst_n (rst_n),
    .in    (column_tensor_read),
    .out   (column_update)
  );

  osrad_delay #(.WIDTH(2), .DEPTH(UPDATE_DEPTH), .RESET(1'b1)) u_row_update (
    .clk   (tag_clock),
    .rst_n (rst_n),
    .in    ({beam == 9'd3, beam == beams_plus_two}),
    .out   ({update_top, update_bottom})
  );

  assign tensor_write_enable = column_update[2];
  assign update_first = column_update[1];
  assign update_last = column_update[0];

  // statistics and output register
  osrad_delay #(.WIDTH(5), .DEPTH(STATS_DEPTH), .RESET(1'b1)) u_output_stats (
    .clk   (tag_clock),
    .rst_n (rst_n),
    .in    (output_tags),
    .out   (output_tags_stats)
  );

  assign stats_valid = output_tags_stats[4];
  assign stats_first = output_tags_stats[3];
  assign stats_in_rect = output_tags_stats[1];
  assign stats_complete = output_tags_stats[0];

  osrad_delay #(.WIDTH(2), .DEPTH(1), .RESET(1'b1)) u_output_port (
    .clk   (tag_clock),
    .rst_n (rst_n),
    .in    (output_tags_stats[3:2]),
    .out   (output_tags_port)
  );

  assign out_user = output_tags_port[1];
  assign out_last = output_tags_port[0];

  // a push follows the step that loads the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_push <= 1'b0;
      stepped <= 1'b0;
    end else begin
      out_push <= advance[CONTROL] & output_tags_stats[4];
      stepped <= advance[CONTROL];
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
                   (advance[CONTROL] && image_write_enable)
                   |-> (image_write_address != image_read_address));
  assert property (@(posedge clk) disable iff (!rst_n)
                   (advance[CONTROL] && gradient_write_enable)
                   |-> (gradient_write_address != gradient_read_address));
  assert property (@(posedge clk) disable iff (!rst_n)
                   (advance[CONTROL] && tensor_write_enable)
                   |-> (tensor_write_address != tensor_read_address));
  assert property (@(posedge clk) disable iff (!rst_n)
                   out_push |-> (out_level < LEVEL_WIDTH'(DOWNSTREAM_DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n)
                   (in_pop && state != IDLE) |-> (state == RUN));
  assert property (@(posedge clk) disable iff (!rst_n)
                   in_pop |-> in_valid);
  assert property (@(posedge clk) disable iff (!rst_n)
                   advance[CONTROL] |-> (advance[WEST] && advance[EAST]));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !advance[CONTROL] |-> !(advance[WEST] || advance[EAST]));

endmodule
