module osrad_update (
  input  logic        clk,
  input  logic [15:0] img_b2,
  input  logic [15:0] img_b3,
  input  logic [15:0] img_b4,
  input  logic [29:0] tensor_b2,
  input  logic [29:0] tensor_b3,
  input  logic [29:0] tensor_b4,
  input  logic        top,
  input  logic        bottom,
  input  logic        first,
  input  logic        last,
  input  logic [7:0]  time_step,
  output logic [15:0] value
);

  // image rows of a column: [0] line b-4, [1] line b-3, [2] line b-2
  logic [2:0][15:0] image_newest;
  logic [2:0][15:0] image_centre;
  logic [2:0][15:0] image_left;

  // tensor entries that the stencil reads from a column
  logic [9:0] d11_newest;
  logic [9:0] d12_newest;
  logic [9:0] d22_newest;
  logic [9:0] d12_minus_newest;
  logic [9:0] d22_minus_newest;
  logic [9:0] d12_plus_newest;
  logic [9:0] d22_plus_newest;
  logic [9:0] d11_centre;
  logic [9:0] d12_centre;
  logic [9:0] d22_centre;
  logic [9:0] d12_minus_centre;
  logic [9:0] d22_minus_centre;
  logic [9:0] d12_plus_centre;
  logic [9:0] d22_plus_centre;
  logic [9:0] d11_left;
  logic [9:0] d12_left;
  logic       centre_first;
  logic       centre_last;

  // stencil neighbourhood after the column rules, named by row and column offset (m, 0, p)
  logic [15:0] i_mm;
  logic [15:0] i_m0;
  logic [15:0] i_mp;
  logic [15:0] i_0m;
  logic [15:0] i_00;
  logic [15:0] i_0p;
  logic [15:0] i_pm;
  logic [15:0] i_p0;
  logic [15:0] i_pp;
  logic [9:0]  a_0m;
  logic [9:0]  a_0p;
  logic [9:0]  e_0m;
  logic [9:0]  e_0p;

  // pipeline registers
  logic [10:0]        factor [4];
  logic signed [9:0]  coupling [4];
  logic signed [16:0] difference [8];
  logic signed [27:0] normal_product [4];
  logic signed [25:0] shear_product [4];
  logic signed [31:0] normal_flux;
  logic signed [31:0] shear_flux;
  logic signed [31:0] flux;
  logic signed [39:0] scaled_flux;
  logic [15:0]        centre_image [4];
  logic signed [39:0] final_sum;

  // beam edge rows, no flux across the first and last beam
  // d22 of the outer row and d11 of the outer column meet a zero difference there, but they are still
  // cleared or replaced so that unwritten memory words stay out of the products in four-state simulation
  always_comb begin
    image_newest[0] = img_b4;
    image_newest[1] = img_b3;
    image_newest[2] = img_b2;
    d11_newest = tensor_b3[9:0];
    d22_newest = tensor_b3[19:10];
    d12_newest = tensor_b3[29:20];
    d22_minus_newest = tensor_b4[19:10];
    d12_minus_newest = tensor_b4[29:20];
    d22_plus_newest = tensor_b2[19:10];
    d12_plus_newest = tensor_b2[29:20];
    if (top) begin
      image_newest[0] = img_b3;
      d22_minus_newest = '0;
      d12_minus_newest = '0;
    end
    if (bottom) begin
      image_newest[2] = img_b3;
      d22_plus_newest = '0;
      d12_plus_newest = '0;
    end
  end

  // column shift
  always_ff @(posedge clk) begin
    image_centre <= image_newest;
    image_left <= image_centre;
    d11_centre <= d11_newest;
    d12_centre <= d12_newest;
    d22_centre <= d22_newest;
    d12_minus_centre <= d12_minus_newest;
    d22_minus_centre <= d22_minus_newest;
    d12_plus_centre <= d12_plus_newest;
    d22_plus_centre <= d22_plus_newest;
    d11_left <= d11_centre;
    d12_left <= d12_centre;
    centre_first <= first;
    centre_last <= last;
  end

  // beam start and end columns
  always_comb begin
    i_mm = centre_first ? image_centre[0] : image_left[0];
    i_0m = centre_first ? image_centre[1] : image_left[1];
    i_pm = centre_first ? image_centre[2] : image_left[2];
    a_0m = centre_first ? d11_centre : d11_left;
    e_0m = centre_first ? d12_centre : d12_left;
    i_m0 = image_centre[0];
    i_00 = image_centre[1];
    i_p0 = image_centre[2];
    i_mp = centre_last ? image_centre[0] : image_newest[0];
    i_0p = centre_last ? image_centre[1] : image_newest[1];
    i_pp = centre_last ? image_centre[2] : image_newest[2];
    a_0p = centre_last ? d11_centre : d11_newest;
    e_0p = centre_last ? d12_centre : d12_newest;
  end

  // coefficient sums and image differences
  always_ff @(posedge clk) begin
    factor[0] <= 11'(a_0p) + 11'(d11_centre);
    factor[1] <= 11'(d11_centre) + 11'(a_0m);
    factor[2] <= 11'(d22_plus_centre) + 11'(d22_centre);
    factor[3] <= 11'(d22_centre) + 11'(d22_minus_centre);
    coupling[0] <= e_0p;
    coupling[1] <= e_0m;
    coupling[2] <= d12_plus_centre;
    coupling[3] <= d12_minus_centre;
    difference[0] <= 17'(i_0p) - 17'(i_00);
    difference[1] <= 17'(i_00) - 17'(i_0m);
    difference[2] <= 17'(i_p0) - 17'(i_00);
    difference[3] <= 17'(i_00) - 17'(i_m0);
    difference[4] <= 17'(i_pp) - 17'(i_mp);
    difference[5] <= 17'(i_pm) - 17'(i_mm);
    difference[6] <= 17'(i_pp) - 17'(i_pm);
    difference[7] <= 17'(i_mp) - 17'(i_mm);
    centre_image[0] <= i_00;
  end

  // fluxes
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      normal_product[k] <= $signed({1'b0, factor[k]}) * difference[k];
      shear_product[k] <= coupling[k] * difference[k+4];
    end
    centre_image[1] <= centre_image[0];
  end

  // divergence
  always_comb begin
    normal_flux = 32'(normal_product[0]) - 32'(normal_product[1]) + 32'(normal_product[2]) - 32'(normal_product[3]);
    shear_flux = 32'(shear_product[0]) - 32'(shear_product[1]) + 32'(shear_product[2]) - 32'(shear_product[3]);
  end

  always_ff @(posedge clk) begin
    flux <= (normal_flux <<< 1) + shear_flux;
    centre_image[2] <= centre_image[1];
  end

  // time step, copied next to its multiplier because the applied set is far away
  logic [7:0] step;

  always_ff @(posedge clk) begin
    step <= time_step;
  end

  always_ff @(posedge clk) begin
    scaled_flux <= flux * $signed({1'b0, step});
    centre_image[3] <= centre_image[2];
  end

  // final adder
  always_comb begin
    final_sum = $signed({4'b0, centre_image[3], 20'b0}) + scaled_flux;
  end

  // truncate and saturate
  always_ff @(posedge clk) begin
    if (final_sum[39]) begin
      value <= '0;
    end else if (final_sum[38:36] != 3'b0) begin
      value <= '1;
    end else begin
      value <= final_sum[35:20];
    end
  end

endmodule
