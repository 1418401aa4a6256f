module osrad_speckle
  import osrad_pkg::*;
(
  input  logic        clk,
  input  logic [33:0] j11,
  input  logic [33:0] j22,
  input  logic [15:0] centre,
  input  logic [31:0] q4,
  input  logic [32:0] k,
  output logic [9:0]  c1
);

  localparam int RATIO_STEPS = 3;
  localparam int RATE_STEPS = 3;
  localparam int RATIO_STAGES = (16 + RATIO_STEPS - 1) / RATIO_STEPS;
  localparam int RATE_STAGES = (11 + RATE_STEPS - 1) / RATE_STEPS;
  localparam int RATIO_AT = 2 + RATIO_STAGES;
  localparam int PAD = LAT_SPECKLE - RATIO_AT - 1 - RATE_STAGES - 1;

  // gradient energy and the normalized triple of the centre, T = 3 * Ic
  logic [17:0] triple;
  logic [4:0]  triple_msb;
  logic [34:0] energy;
  logic [17:0] triple_norm;
  logic [4:0]  triple_shift;
  logic        dark;

  always_comb begin
    triple = {2'b00, centre} + {1'b0, centre, 1'b0};
    triple_msb = '0;
    for (int i = 0; i < 18; i++) begin
      if (triple[i]) begin
        triple_msb = 5'(i);
      end
    end
  end

  // a nonzero triple is at least 3, so its msb is at least 1
  always_ff @(posedge clk) begin
    energy <= j11 + j22;
    triple_norm <= triple << (5'd17 - triple_msb);
    triple_shift <= triple_msb - 5'd1;
    dark <= centre == '0;
  end

  // intensity P = Tn^2
  // E = 9 * Ic^2 = T^2 equals P >> (34 - 2 * msb(T)) exactly, so E' is the top 16 bits of P.
  // G is shifted down by msb(E) - 3 = 2 * (msb(T) - 1) + msb(P) - 35 in two parts, the last place
  // once msb(P) is known.
  logic [35:0] product;
  logic [47:0] energy_scaled;
  logic [16:0] intensity_top;
  logic [20:0] energy_part;
  logic        energy_large;

  always_comb begin
    product = triple_norm * triple_norm;
    energy_scaled = {energy, 13'd0} >> {triple_shift, 1'b0};
  end

  always_ff @(posedge clk) begin
    intensity_top <= product[35:19];
    energy_part <= energy_scaled[20:0];
    energy_large <= dark ? energy != '0 : energy_scaled[47:21] != '0;
  end

  // normalized intensity E' and energy G'
  // the divisor keeps the leading one of E', so that a dark centre divides by a nonzero value and gets zero
  logic        intensity_msb;
  logic [15:0] intensity_norm;
  logic [15:0] intensity_divisor;
  logic [19:0] energy_norm;
  logic        ratio_full;

  always_comb begin
    intensity_msb = intensity_top[16];
    intensity_norm = intensity_msb ? intensity_top[16:1] : intensity_top[15:0];
    intensity_divisor = {1'b1, intensity_norm[14:0]};
    energy_norm = intensity_msb ? energy_part[20:1] : energy_part[19:0];
    ratio_full = energy_large || !intensity_msb && energy_part[20] || energy_norm >= {intensity_divisor, 4'd0};
  end

  // ratio qv = floor(4096 * G' / E'), saturated at G' >= 16 * E'
  logic [15:0] ratio_quotient;
  logic        ratio_full_pipe [RATIO_STAGES];

  osrad_divider #(
    .DIVISOR_WIDTH(16),
    .QUOTIENT_WIDTH(16),
    .STEPS_PER_STAGE(RATIO_STEPS)
  ) u_ratio (
    .clk(clk),
    .remainder(energy_norm[19:3]),
    .dividend({energy_norm[2:0], 12'd0}),
    .divisor(intensity_divisor),
    .quotient(ratio_quotient)
  );

  always_ff @(posedge clk) begin
    ratio_full_pipe[0] <= ratio_full;
    for (int i = 1; i < RATIO_STAGES; i++) begin
      ratio_full_pipe[i] <= ratio_full_pipe[i-1];
    end
  end

  // denominator Dv = qv * 4096 + Q4v against Kv
  logic [15:0] ratio;
  logic [32:0] denominator_next;
  logic [4:0]  shift_next;
  logic [32:0] denominator;
  logic [4:0]  denominator_shift;
  logic        rate_full;

  assign ratio = ratio_full_pipe[RATIO_STAGES-1] ? 16'hffff : ratio_quotient;

  always_comb begin
    denominator_next = {5'd0, ratio, 12'd0} + {1'b0, q4};
    shift_next = '0;
    for (int i = 16; i < 33; i++) begin
      if (denominator_next[i]) begin
        shift_next = 5'(i - 15);
      end
    end
  end

  always_ff @(posedge clk) begin
    denominator <= denominator_next;
    denominator_shift <= shift_next;
    rate_full <= k >= denominator_next;
  end

  // rate c1 = min(1023, floor(1024 * K'' / D''))
  logic [32:0] denominator_scaled;
  logic [32:0] scale_scaled;
  logic [10:0] rate_quotient;
  logic        rate_full_pipe [RATE_STAGES];

  always_comb begin
    denominator_scaled = denominator >> denominator_shift;
    scale_scaled = k >> denominator_shift;
  end

  // K'' <= D'' unless rate_full, so the remainder fits 16 bits
  osrad_divider #(
    .DIVISOR_WIDTH(16),
    .QUOTIENT_WIDTH(11),
    .STEPS_PER_STAGE(RATE_STEPS)
  ) u_rate (
    .clk(clk),
    .remainder({1'b0, scale_scaled[15:0]}),
    .dividend(10'd0),
    .divisor(denominator_scaled[15:0]),
    .quotient(rate_quotient)
  );

  always_ff @(posedge clk) begin
    rate_full_pipe[0] <= rate_full;
    for (int i = 1; i < RATE_STAGES; i++) begin
      rate_full_pipe[i] <= rate_full_pipe[i-1];
    end
  end

  // limit and align to the unit latency
  logic [9:0] rate;
  logic [9:0] rate_pipe [PAD+1];

  assign rate = (rate_full_pipe[RATE_STAGES-1] || rate_quotient[10]) ? 10'd1023 : rate_quotient[9:0];

  always_ff @(posedge clk) begin
    rate_pipe[0] <= rate;
    for (int i = 1; i <= PAD; i++) begin
      rate_pipe[i] <= rate_pipe[i-1];
    end
  end

  assign c1 = rate_pipe[PAD];

endmodule
