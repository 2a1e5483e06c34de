// Shared RGB to Lab converter, four stages, one conversion per cycle

module rcc_lab_converter
  import rcc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                advance,

  input  logic                in_valid,
  input  logic                in_camera,
  input  logic [RGB_BITS-1:0] in_rgb,

  output logic                busy,
  output logic                out_valid,
  output logic                out_camera,
  output logic [8:0]          out_l,
  output logic signed [11:0]  out_a,
  output logic signed [10:0]  out_b
);

  // Lab function table, round(4096 * f(16k / 1023))
  localparam logic [12:0] LAB_TABLE [65] = '{
    13'd565,  13'd1024, 13'd1291, 13'd1477, 13'd1626, 13'd1752, 13'd1861, 13'd1959,
    13'd2049, 13'd2131, 13'd2207, 13'd2278, 13'd2345, 13'd2409, 13'd2469, 13'd2526,
    13'd2581, 13'd2634, 13'd2685, 13'd2733, 13'd2780, 13'd2826, 13'd2870, 13'd2913,
    13'd2955, 13'd2995, 13'd3035, 13'd3073, 13'd3110, 13'd3147, 13'd3183, 13'd3218,
    13'd3252, 13'd3286, 13'd3318, 13'd3351, 13'd3382, 13'd3413, 13'd3444, 13'd3474,
    13'd3503, 13'd3532, 13'd3561, 13'd3589, 13'd3616, 13'd3643, 13'd3670, 13'd3697,
    13'd3723, 13'd3748, 13'd3774, 13'd3799, 13'd3823, 13'd3848, 13'd3872, 13'd3895,
    13'd3919, 13'd3942, 13'd3965, 13'd3988, 13'd4010, 13'd4032, 13'd4054, 13'd4076,
    13'd4097
  };

  function automatic logic [11:0] table_base(input logic [5:0] index);
    return 12'(LAB_TABLE[7'(index)]);
  endfunction

  function automatic logic [8:0] table_step(input logic [5:0] index);
    return 9'(LAB_TABLE[7'(index) + 7'd1] - LAB_TABLE[7'(index)]);
  endfunction

  // Stage 1: XYZ
  logic       xyz_valid;
  logic       xyz_camera;
  logic [9:0] x;
  logic [9:0] y;
  logic [9:0] z;
  logic       xyz_clk;

  logic [22:0] in_r;
  logic [22:0] in_g;
  logic [22:0] in_b;
  logic [22:0] x_sum;
  logic [22:0] y_sum;
  logic [22:0] z_sum;

  assign in_r = 23'(in_rgb[3*CHANNEL_BITS-1:2*CHANNEL_BITS]);
  assign in_g = 23'(in_rgb[2*CHANNEL_BITS-1:CHANNEL_BITS]);
  assign in_b = 23'(in_rgb[CHANNEL_BITS-1:0]);

  // Coefficients in signed-digit form, which synthesizes to about a third
  // fewer cells than plain constant products. Every sum ends in range, so
  // the wrap of the negative terms cancels.
  assign x_sum = (in_r << 11) - (in_r << 8) - (in_r << 4) + in_r
               + (in_g << 10) + (in_g << 9) + (in_g << 2) + in_g
               + (in_b << 9) + (in_b << 8) + (in_b << 3) + (in_b << 1)
               + 23'd2048;
  assign y_sum = (in_r << 10) - (in_r << 7) - (in_r << 4) - (in_r << 3) - in_r
               + (in_g << 11) + (in_g << 10) - (in_g << 7) - (in_g << 4) + in_g
               + (in_b << 8) + (in_b << 5) + (in_b << 3)
               + 23'd2048;
  assign z_sum = (in_r << 6) + (in_r << 3) + in_r
               + (in_g << 9) - (in_g << 6)
               + (in_b << 12) - (in_b << 9) - (in_b << 3) - in_b
               + 23'd2048;

  rcc_clock_gate u_xyz_gate (
    .clk         (clk),
    .enable      ((advance && in_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (xyz_clk)
  );

  always_ff @(posedge xyz_clk) begin
    if (!rst_n) begin
      xyz_camera <= 1'b0;
      x <= '0;
      y <= '0;
      z <= '0;
    end else begin
      xyz_camera <= in_camera;
      x <= 10'(x_sum >> 12);
      y <= 10'(y_sum >> 12);
      z <= 10'(z_sum >> 12);
    end
  end

  // Stage 2: table segment of each coordinate
  logic       segment_valid;
  logic       segment_camera;
  logic [11:0] x_base;
  logic [11:0] y_base;
  logic [11:0] z_base;
  logic [8:0] x_step;
  logic [8:0] y_step;
  logic [8:0] z_step;
  logic [3:0] x_fraction;
  logic [3:0] y_fraction;
  logic [3:0] z_fraction;
  logic       segment_clk;

  rcc_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      ((advance && xyz_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (!rst_n) begin
      segment_camera <= 1'b0;
      x_base <= '0;
      y_base <= '0;
      z_base <= '0;
      x_step <= '0;
      y_step <= '0;
      z_step <= '0;
      x_fraction <= '0;
      y_fraction <= '0;
      z_fraction <= '0;
    end else begin
      segment_camera <= xyz_camera;
      x_base <= table_base(x[9:4]);
      y_base <= table_base(y[9:4]);
      z_base <= table_base(z[9:4]);
      x_step <= table_step(x[9:4]);
      y_step <= table_step(y[9:4]);
      z_step <= table_step(z[9:4]);
      x_fraction <= x[3:0];
      y_fraction <= y[3:0];
      z_fraction <= z[3:0];
    end
  end

  // Stage 3: interpolation, F stays within 565 to 4095
  logic        f_valid;
  logic        f_camera;
  logic [11:0] fx;
  logic [11:0] fy;
  logic [11:0] fz;
  logic        f_clk;

  logic [12:0] x_product;
  logic [12:0] y_product;
  logic [12:0] z_product;

  assign x_product = 13'(x_step) * 13'(x_fraction);
  assign y_product = 13'(y_step) * 13'(y_fraction);
  assign z_product = 13'(z_step) * 13'(z_fraction);

  rcc_clock_gate u_f_gate (
    .clk         (clk),
    .enable      ((advance && segment_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (f_clk)
  );

  always_ff @(posedge f_clk) begin
    if (!rst_n) begin
      f_camera <= 1'b0;
      fx <= '0;
      fy <= '0;
      fz <= '0;
    end else begin
      f_camera <= segment_camera;
      fx <= x_base + 12'(x_product >> 4);
      fy <= y_base + 12'(y_product >> 4);
      fz <= z_base + 12'(z_product >> 4);
    end
  end

  // Stage 4: L, a and b in quarter units
  logic signed [13:0] x_minus_y;
  logic signed [13:0] y_minus_z;
  logic [20:0]        l_scaled;
  logic signed [23:0] a_scaled;
  logic signed [22:0] b_scaled;
  logic               lab_clk;

  assign x_minus_y = $signed({2'b00, fx}) - $signed({2'b00, fy});
  assign y_minus_z = $signed({2'b00, fy}) - $signed({2'b00, fz});
  assign l_scaled = (21'(fy) << 9) - (21'(fy) << 6) + (21'(fy) << 4) - 21'd262144;
  assign a_scaled = (24'(x_minus_y) <<< 11) - (24'(x_minus_y) <<< 6) + (24'(x_minus_y) <<< 4);
  assign b_scaled = (23'(y_minus_z) <<< 9) + (23'(y_minus_z) <<< 8) + (23'(y_minus_z) <<< 5);

  rcc_clock_gate u_lab_gate (
    .clk         (clk),
    .enable      ((advance && f_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lab_clk)
  );

  always_ff @(posedge lab_clk) begin
    if (!rst_n) begin
      out_camera <= 1'b0;
      out_l <= '0;
      out_a <= '0;
      out_b <= '0;
    end else begin
      out_camera <= f_camera;
      out_l <= 9'(l_scaled >> 12);
      out_a <= 12'(a_scaled >>> 12);
      out_b <= 11'(b_scaled >>> 12);
    end
  end

  // Valid chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xyz_valid <= 1'b0;
      segment_valid <= 1'b0;
      f_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      xyz_valid <= in_valid;
      segment_valid <= xyz_valid;
      f_valid <= segment_valid;
      out_valid <= f_valid;
    end
  end

  assign busy = xyz_valid || segment_valid || f_valid || out_valid;

endmodule
