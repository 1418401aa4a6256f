module osrad_stage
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

  input  logic                   in_valid,
  input  logic [15:0]            in_data,
  input  logic                   in_user,
  output logic                   in_pop,
  output logic [2:0]             in_remaining,

  input  logic [LEVEL_WIDTH-1:0] out_level,
  output logic                   out_push,
  output logic [15:0]            out_data,
  output logic                   out_user,
  output logic                   out_last,

  output stats_t                 stats,
  output logic                   stats_done,
  output logic                   stepped
);

  logic        advance_west;
  logic        advance_east;

  logic [7:0]  coherence;
  logic [7:0]  time_step;
  logic [31:0] scale_square;
  logic [32:0] scale_constant;

  logic [8:0]  image_read_address;
  logic [8:0]  image_write_address;
  logic        image_write_enable;
  logic [8:0]  gradient_read_address;
  logic [8:0]  gradient_write_address;
  logic        gradient_write_enable;
  logic [8:0]  tensor_read_address;
  logic [8:0]  tensor_write_address;
  logic        tensor_write_enable;

  logic        window_top;
  logic        window_bottom;
  logic        window_first;
  logic        window_last;
  logic        structure_top;
  logic        structure_bottom;
  logic        structure_first;
  logic        structure_last;
  logic        update_top;
  logic        update_bottom;
  logic        update_first;
  logic        update_last;

  logic        stats_valid;
  logic        stats_in_rect;
  logic        stats_first;
  logic        stats_complete;

  // gated clocks, one per register group
  logic        front_clock;
  logic        img0_clock;
  logic        window_clock;
  logic        gradient_clock;
  logic        grad_a_clock;
  logic        grad_b_clock;
  logic        structure_clock;
  logic        image_delay_clock;
  logic        speckle_clock;
  logic        eigen_clock;
  logic        diffusion_clock;
  logic        tensor_a_clock;
  logic        tensor_b_clock;
  logic        img1_clock;
  logic        update_clock;
  logic        output_clock;
  logic        stats_clock;

  // datapath
  logic [15:0]       sample_front;
  logic [15:0]       sample_delay;
  logic [15:0]       sample_newest;
  logic [31:0]       img0_read_data;
  logic [31:0]       img0_capture;
  logic [8:0][15:0]  window;
  logic signed [15:0] gx;
  logic signed [15:0] gy;
  logic [31:0]       grad_a_read_data;
  logic [31:0]       grad_a_capture;
  logic [31:0]       grad_b_read_data;
  logic [31:0]       grad_b_capture;
  logic [33:0]       j11;
  logic signed [34:0] j12;
  logic [33:0]       j22;
  logic [15:0]       image_centre;
  logic [15:0]       image_b2;
  logic [9:0]        c1;
  logic [9:0]        kappa;
  logic signed [9:0] cosq;
  logic signed [9:0] sinq;
  logic [29:0]       tensor;
  logic [31:0]       tensor_a_read_data;
  logic [31:0]       tensor_a_capture;
  logic [31:0]       tensor_b_read_data;
  logic [31:0]       tensor_b_capture;
  logic [31:0]       img1_read_data;
  logic [31:0]       img1_capture;
  logic [15:0]       value;

  osrad_stage_control #(
    .STAGE_INDEX      (STAGE_INDEX),
    .DOWNSTREAM_DEPTH (DOWNSTREAM_DEPTH),
    .LEVEL_WIDTH      (LEVEL_WIDTH)
  ) u_control (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_enable            (test_enable),
    .delivered              (delivered),
    .source_set             (source_set),
    .applied_set            (applied_set),
    .set_pending            (set_pending),
    .coherence              (coherence),
    .time_step              (time_step),
    .scale_square           (scale_square),
    .scale_constant         (scale_constant),
    .in_valid               (in_valid),
    .in_user                (in_user),
    .in_pop                 (in_pop),
    .in_remaining           (in_remaining),
    .out_level              (out_level),
    .out_push               (out_push),
    .out_user               (out_user),
    .out_last               (out_last),
    .advance_west           (advance_west),
    .advance_east           (advance_east),
    .stepped                (stepped),
    .image_read_address     (image_read_address),
    .image_write_address    (image_write_address),
    .image_write_enable     (image_write_enable),
    .gradient_read_address  (gradient_read_address),
    .gradient_write_address (gradient_write_address),
    .gradient_write_enable  (gradient_write_enable),
    .tensor_read_address    (tensor_read_address),
    .tensor_write_address   (tensor_write_address),
    .tensor_write_enable    (tensor_write_enable),
    .window_top             (window_top),
    .window_bottom          (window_bottom),
    .window_first           (window_first),
    .window_last            (window_last),
    .structure_top          (structure_top),
    .structure_bottom       (structure_bottom),
    .structure_first        (structure_first),
    .structure_last         (structure_last),
    .update_top             (update_top),
    .update_bottom          (update_bottom),
    .update_first           (update_first),
    .update_last            (update_last),
    .stats_valid            (stats_valid),
    .stats_in_rect          (stats_in_rect),
    .stats_first            (stats_first),
    .stats_complete         (stats_complete)
  );

  // west clock gates
  osrad_clock_gate u_gate_front (
    .clk         (clk),
    .enable      (advance_west),
    .test_enable (test_enable),
    .gated_clock (front_clock)
  );

  osrad_clock_gate u_gate_img0 (
    .clk         (clk),
    .enable      (advance_west),
    .test_enable (test_enable),
    .gated_clock (img0_clock)
  );

  osrad_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (advance_west),
    .test_enable (test_enable),
    .gated_clock (window_clock)
  );

  osrad_clock_gate u_gate_gradient (
    .clk         (clk),
    .enable      (advance_west),
    .test_enable (test_enable),
    .gated_clock (gradient_clock)
  );

  osrad_clock_gate u_gate_grad_a (
    .clk         (clk),
    .enable      (advance_west),
    .test_enable (test_enable),
    .gated_clock (grad_a_clock)
  );

  osrad_clock_gate u_gate_grad_b (
    .clk         (clk),
    .enable      (advance_west),
    .test_enable (test_enable),
    .gated_clock (grad_b_clock)
  );

  osrad_clock_gate u_gate_structure (
    .clk         (clk),
    .enable      (advance_west),
    .test_enable (test_enable),
    .gated_clock (structure_clock)
  );

  osrad_clock_gate u_gate_image_delay (
    .clk         (clk),
    .enable      (advance_west),
    .test_enable (test_enable),
    .gated_clock (image_delay_clock)
  );

  // east clock gates
  osrad_clock_gate u_gate_speckle (
    .clk         (clk),
    .enable      (advance_east),
    .test_enable (test_enable),
    .gated_clock (speckle_clock)
  );

  osrad_clock_gate u_gate_eigen (
    .clk         (clk),
    .enable      (advance_east),
    .test_enable (test_enable),
    .gated_clock (eigen_clock)
  );

  osrad_clock_gate u_gate_diffusion (
    .clk         (clk),
    .enable      (advance_east),
    .test_enable (test_enable),
    .gated_clock (diffusion_clock)
  );

  osrad_clock_gate u_gate_tensor_a (
    .clk         (clk),
    .enable      (advance_east),
    .test_enable (test_enable),
    .gated_clock (tensor_a_clock)
  );

  osrad_clock_gate u_gate_tensor_b (
    .clk         (clk),
    .enable      (advance_east),
    .test_enable (test_enable),
    .gated_clock (tensor_b_clock)
  );

  osrad_clock_gate u_gate_img1 (
    .clk         (clk),
    .enable      (advance_east),
    .test_enable (test_enable),
    .gated_clock (img1_clock)
  );

  osrad_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (advance_east),
    .test_enable (test_enable),
    .gated_clock (update_clock)
  );

  osrad_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (advance_east),
    .test_enable (test_enable),
    .gated_clock (output_clock)
  );

  osrad_clock_gate u_gate_stats (
    .clk         (clk),
    .enable      (advance_east),
    .test_enable (test_enable),
    .gated_clock (stats_clock)
  );

  // front register and newest sample
  always_ff @(posedge front_clock) begin
    sample_front <= in_data;
    sample_delay <= sample_front;
    sample_newest <= sample_delay;
  end

  // image lines b-1 and b-2
  osrad_sram u_img0 (
    .clk           (img0_clock),
    .write_enable  (image_write_enable),
    .write_address (image_write_address),
    .write_data    ({img0_capture[15:0], sample_newest}),
    .read_address  (image_read_address),
    .read_data     (img0_read_data)
  );

  always_ff @(posedge img0_clock) begin
    img0_capture <= img0_read_data;
  end

  // image window and gradients, centre line b-1
  osrad_window u_window (
    .clk    (window_clock),
    .row0   (sample_newest),
    .row1   (img0_capture[15:0]),
    .row2   (img0_capture[31:16]),
    .top    (window_top),
    .bottom (window_bottom),
    .first  (window_first),
    .last   (window_last),
    .window (window)
  );

  osrad_gradient u_gradient (
    .clk    (gradient_clock),
    .window (window),
    .gx     (gx),
    .gy     (gy)
  );

  // gradient lines b-2 and b-3
  osrad_sram u_grad_a (
    .clk           (grad_a_clock),
    .write_enable  (gradient_write_enable),
    .write_address (gradient_write_address),
    .write_data    ({gy, gx}),
    .read_address  (gradient_read_address),
    .read_data     (grad_a_read_data)
  );

  always_ff @(posedge grad_a_clock) begin
    grad_a_capture <= grad_a_read_data;
  end

  osrad_sram u_grad_b (
    .clk           (grad_b_clock),
    .write_enable  (gradient_write_enable),
    .write_address (gradient_write_address),
    .write_data    (grad_a_capture),
    .read_address  (gradient_read_address),
    .read_data     (grad_b_read_data)
  );

  always_ff @(posedge grad_b_clock) begin
    grad_b_capture <= grad_b_read_data;
  end

  // structure tensor, centre line b-2
  osrad_structure u_structure (
    .clk     (structure_clock),
    .gx      (gx),
    .gy      (gy),
    .grad_b2 (grad_a_capture),
    .grad_b3 (grad_b_capture),
    .top     (structure_top),
    .bottom  (structure_bottom),
    .first   (structure_first),
    .last    (structure_last),
    .j11     (j11),
    .j12     (j12),
    .j22     (j22)
  );

  // line b-2 from capture to the speckle centre and on to the update
  osrad_delay #(
    .WIDTH (16),
    .DEPTH (LAT_WINDOW + LAT_GRADIENT + LAT_STRUCTURE + 2)
  ) u_image_delay_centre (
    .clk   (image_delay_clock),
    .rst_n (1'b1),
    .in    (img0_capture[31:16]),
    .out   (image_centre)
  );

  osrad_delay #(
    .WIDTH (16),
    .DEPTH (LAT_SPECKLE + LAT_DIFFUSION)
  ) u_image_delay_update (
    .clk   (image_delay_clock),
    .rst_n (1'b1),
    .in    (image_centre),
    .out   (image_b2)
  );

  // speckle statistic and eigen-decomposition in parallel, then the diffusion tensor
  osrad_speckle u_speckle (
    .clk    (speckle_clock),
    .j11    (j11),
    .j22    (j22),
    .centre (image_centre),
    .q4     (scale_square),
    .k      (scale_constant),
    .c1     (c1)
  );

  osrad_eigen u_eigen (
    .clk   (eigen_clock),
    .j11   (j11),
    .j12   (j12),
    .j22   (j22),
    .kappa (kappa),
    .cosq  (cosq),
    .sinq  (sinq)
  );

  osrad_diffusion u_diffusion (
    .clk       (diffusion_clock),
    .c1        (c1),
    .kappa     (kappa),
    .cosq      (cosq),
    .sinq      (sinq),
    .coherence (coherence),
    .tensor    (tensor)
  );

  // tensor lines b-3 and b-4, image lines b-3 and b-4
  osrad_sram u_tensor_a (
    .clk           (tensor_a_clock),
    .write_enable  (tensor_write_enable),
    .write_address (tensor_write_address),
    .write_data    ({2'b00, tensor}),
    .read_address  (tensor_read_address),
    .read_data     (tensor_a_read_data)
  );

  always_ff @(posedge tensor_a_clock) begin
    tensor_a_capture <= tensor_a_read_data;
  end

  osrad_sram u_tensor_b (
    .clk           (tensor_b_clock),
    .write_enable  (tensor_write_enable),
    .write_address (tensor_write_address),
    .write_data    (tensor_a_capture),
    .read_address  (tensor_read_address),
    .read_data     (tensor_b_read_data)
  );

  always_ff @(posedge tensor_b_clock) begin
    tensor_b_capture <= tensor_b_read_data;
  end

  osrad_sram u_img1 (
    .clk           (img1_clock),
    .write_enable  (tensor_write_enable),
    .write_address (tensor_write_address),
    .write_data    ({img1_capture[15:0], image_b2}),
    .read_address  (tensor_read_address),
    .read_data     (img1_read_data)
  );

  always_ff @(posedge img1_clock) begin
    img1_capture <= img1_read_data;
  end

  // divergence and update, centre line b-3
  osrad_update u_update (
    .clk       (update_clock),
    .img_b2    (image_b2),
    .img_b3    (img1_capture[15:0]),
    .img_b4    (img1_capture[31:16]),
    .tensor_b2 (tensor),
    .tensor_b3 (tensor_a_capture[29:0]),
    .tensor_b4 (tensor_b_capture[29:0]),
    .top       (update_top),
    .bottom    (update_bottom),
    .first     (update_first),
    .last      (update_last),
    .time_step (time_step),
    .value     (value)
  );

  // output register
  always_ff @(posedge output_clock) begin
    out_data <= value;
  end

  // statistics over the rectangle
  osrad_stats u_stats (
    .clk      (stats_clock),
    .rst_n    (rst_n),
    .value    (value),
    .in_rect  (stats_in_rect),
    .first    (stats_first),
    .complete (stats_complete),
    .valid    (stats_valid),
    .sum      (stats.sum),
    .squares  (stats.squares),
    .done     (stats_done)
  );

endmodule
