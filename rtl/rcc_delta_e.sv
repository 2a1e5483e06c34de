// Delta-E of a reference and camera Lab pair, with the defect flag

module rcc_delta_e (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic [7:0]         threshold,

  input  logic               in_valid,
  input  logic               in_camera,
  input  logic [8:0]         in_l,
  input  logic signed [11:0] in_a,
  input  logic signed [10:0] in_b,

  output logic               busy,
  output logic               out_valid,
  output logic [7:0]         out_delta,
  output logic               out_flag
);

  // One step of the digit-by-digit square root: {root, new bit, remainder}
  function automatic logic [16:0] root_step(input logic [7:0] remainder, input logic [6:0] root, input logic [1:0] pair);
    logic [9:0] widened;
    logic [9:0] trial;
    widened = {remainder, pair};
    trial = {1'b0, root, 2'b01};
    if (widened >= trial) begin
      return {root, 1'b1, widened[8:0] - trial[8:0]};
    end
    return {root, 1'b0, widened[8:0]};
  endfunction

  function automatic logic [8:0] clipped_magnitude(input logic signed [13:0] difference);
    logic [13:0] magnitude;
    magnitude = difference[13] ? 14'(-difference) : 14'(difference);
    return {magnitude[13:8] != '0, magnitude[7:0]};
  endfunction

  // Reference Lab, held for its camera partner
  logic [8:0]         reference_l;
  logic signed [11:0] reference_a;
  logic signed [10:0] reference_b;
  logic               reference_clk;

  rcc_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      ((advance && in_valid && !in_camera) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    if (!rst_n) begin
      reference_l <= '0;
      reference_a <= '0;
      reference_b <= '0;
    end else begin
      reference_l <= in_l;
      reference_a <= in_a;
      reference_b <= in_b;
    end
  end

  // Stage 1: clipped differences. Any difference of 256 or more makes the
  // squared sum at least 65536, which saturates dE4.
  logic       pair_valid;
  logic [8:0] l_clip;
  logic [8:0] a_clip;
  logic [8:0] b_clip;
  logic       difference_large;
  logic [7:0] l_magnitude;
  logic [7:0] a_magnitude;
  logic [7:0] b_magnitude;
  logic       difference_clk;

  assign l_clip = clipped_magnitude(14'($signed({1'b0, reference_l})) - 14'($signed({1'b0, in_l})));
  assign a_clip = clipped_magnitude(14'(reference_a) - 14'(in_a));
  assign b_clip = clipped_magnitude(14'(reference_b) - 14'(in_b));

  rcc_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      ((advance && in_valid && in_camera) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    if (!rst_n) begin
      difference_large <= 1'b0;
      l_magnitude <= '0;
      a_magnitude <= '0;
      b_magnitude <= '0;
    end else begin
      difference_large <= l_clip[8] || a_clip[8] || b_clip[8];
      l_magnitude <= l_clip[7:0];
      a_magnitude <= a_clip[7:0];
      b_magnitude <= b_clip[7:0];
    end
  end

  // Stage 2: squared sum
  logic        square_valid;
  logic        square_large;
  logic [15:0] square_sum;
  logic [17:0] full_sum;
  logic        square_clk;

  assign full_sum = 18'(l_magnitude) * 18'(l_magnitude) + 18'(a_magnitude) * 18'(a_magnitude) + 18'(b_magnitude) * 18'(b_magnitude);

  rcc_clock_gate u_square_gate (
    .clk         (clk),
    .enable      ((advance && pair_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    if (!rst_n) begin
      square_large <= 1'b0;
      square_sum <= '0;
    end else begin
      square_large <= difference_large || full_sum[17:16] != '0;
      square_sum <= full_sum[15:0];
    end
  end

  // Stages 3 to 5: two root bits each
  logic        root1_valid;
  logic        root1_large;
  logic [1:0]  root1;
  logic [2:0]  root1_remainder;
  logic [11:0] root1_rest;
  logic [16:0] root1_a;
  logic [16:0] root1_b;
  logic        root1_clk;

  assign root1_a = root_step(8'd0, 7'd0, square_sum[15:14]);
  assign root1_b = root_step(8'(root1_a), 7'(root1_a >> 9), square_sum[13:12]);

  rcc_clock_gate u_root1_gate (
    .clk         (clk),
    .enable      ((advance && square_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (root1_clk)
  );

  always_ff @(posedge root1_clk) begin
    if (!rst_n) begin
      root1_large <= 1'b0;
      root1 <= '0;
      root1_remainder <= '0;
      root1_rest <= '0;
    end else begin
      root1_large <= square_large;
      root1 <= 2'(root1_b >> 9);
      root1_remainder <= 3'(root1_b);
      root1_rest <= square_sum[11:0];
    end
  end

  logic        root2_valid;
  logic        root2_large;
  logic [3:0]  root2;
  logic [4:0]  root2_remainder;
  logic [7:0]  root2_rest;
  logic [16:0] root2_a;
  logic [16:0] root2_b;
  logic        root2_clk;

  assign root2_a = root_step(8'(root1_remainder), 7'(root1), root1_rest[11:10]);
  assign root2_b = root_step(8'(root2_a), 7'(root2_a >> 9), root1_rest[9:8]);

  rcc_clock_gate u_root2_gate (
    .clk         (clk),
    .enable      ((advance && root1_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (root2_clk)
  );

  always_ff @(posedge root2_clk) begin
    if (!rst_n) begin
      root2_large <= 1'b0;
      root2 <= '0;
      root2_remainder <= '0;
      root2_rest <= '0;
    end else begin
      root2_large <= root1_large;
      root2 <= 4'(root2_b >> 9);
      root2_remainder <= 5'(root2_b);
      root2_rest <= root1_rest[7:0];
    end
  end

  logic        root3_valid;
  logic        root3_large;
  logic [5:0]  root3;
  logic [6:0]  root3_remainder;
  logic [3:0]  root3_rest;
  logic [16:0] root3_a;
  logic [16:0] root3_b;
  logic        root3_clk;

  assign root3_a = root_step(8'(root2_remainder), 7'(root2), root2_rest[7:6]);
  assign root3_b = root_step(8'(root3_a), 7'(root3_a >> 9), root2_rest[5:4]);

  rcc_clock_gate u_root3_gate (
    .clk         (clk),
    .enable      ((advance && root2_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (root3_clk)
  );

  always_ff @(posedge root3_clk) begin
    if (!rst_n) begin
      root3_large <= 1'b0;
      root3 <= '0;
      root3_remainder <= '0;
      root3_rest <= '0;
    end else begin
      root3_large <= root2_large;
      root3 <= 6'(root3_b >> 9);
      root3_remainder <= 7'(root3_b);
      root3_rest <= root2_rest[3:0];
    end
  end

  // Stage 6: last root bits, saturation and flag
  logic [16:0] root4_a;
  logic [16:0] root4_b;
  logic [7:0]  delta;
  logic        result_clk;

  assign root4_a = root_step(8'(root3_remainder), 7'(root3), root3_rest[3:2]);
  assign root4_b = root_step(8'(root4_a), 7'(root4_a >> 9), root3_rest[1:0]);
  assign delta = root3_large ? 8'd255 : 8'(root4_b >> 9);

  rcc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((advance && root3_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      out_delta <= '0;
      out_flag <= 1'b0;
    end else begin
      out_delta <= delta;
      out_flag <= delta > threshold;
    end
  end

  // Valid chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      square_valid <= 1'b0;
      root1_valid <= 1'b0;
      root2_valid <= 1'b0;
      root3_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      pair_valid <= in_valid && in_camera;
      square_valid <= pair_valid;
      root1_valid <= square_valid;
      root2_valid <= root1_valid;
      root3_valid <= root2_valid;
      out_valid <= root3_valid;
    end
  end

  assign busy = pair_valid || square_valid || root1_valid || root2_valid || root3_valid || out_valid;

endmodule
