// Weighted sum of the five table nodes, then the spot transmittance.
// The vertex weights are routed to the six bank ports when they are loaded, so the
// node words can go from the capture registers straight into the multipliers. Each
// bank adds its two port products in one stage, the three bank sums and the spot
// transmittance meet in the next, and the converted pixel is registered after the
// spot multiply.
module rcc_interpolator
  import rcc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         weight_load,
  input  logic [5*WEIGHT_BITS-1:0]     weights,
  input  logic [1:0]                   first_bank,
  input  logic                         spot_load,
  input  logic [INK_BITS-1:0]          spot,
  input  logic                         product_load,
  input  logic [191:0]                 node_words,
  input  logic                         sum_load,
  input  logic                         convert_load,
  input  logic [12*9-1:0]              spot_points,

  output logic [RGB_BITS-1:0]          converted
);

  // Weights per bank port
  // Vertex k sits in bank (first_bank + k) mod 3, on port A below 3 and port B above.
  // Port B of the third bank carries no vertex and gets weight 0.
  logic [WEIGHT_BITS-1:0] weight_a [3];
  logic [WEIGHT_BITS-1:0] weight_b [3];
  logic [WEIGHT_BITS-1:0] vertex_weight [5];

  // Vertex 0 is rebuilt from the other four, so its nine locator output flops are removed.
  always_comb begin
    for (int k = 1; k < 5; k++) begin
      vertex_weight[k] = weights[WEIGHT_BITS*k +: WEIGHT_BITS];
    end
    vertex_weight[0] = 9'd256 - vertex_weight[1] - vertex_weight[2] - vertex_weight[3] - vertex_weight[4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 3; b++) begin
        weight_a[b] <= '0;
        weight_b[b] <= '0;
      end
    end else if (weight_load) begin
      for (int b = 0; b < 3; b++) begin
        logic [1:0] vertex;
        vertex = (2'(b) >= first_bank) ? 2'(b) - first_bank : 2'(b) + 2'd3 - first_bank;
        weight_a[b] <= vertex_weight[3'(vertex)];
        weight_b[b] <= (vertex == 2'd2) ? '0 : vertex_weight[3'(vertex) + 3'd3];
      end
    end
  end

  // Spot segment
  logic [8:0] point [3][5];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      point[c][0] = 9'd256;
      for (int j = 1; j < 5; j++) begin
        point[c][j] = spot_points[9*(4*c + j - 1) +: 9];
      end
    end
  end

  // The segment start is picked again from the frame registers in the next stage,
  // which is cheaper than holding it.
  logic [1:0]        spot_segment;
  logic signed [9:0] spot_rise [3];
  logic [5:0]        spot_fraction;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spot_segment <= '0;
      spot_fraction <= '0;
      for (int c = 0; c < 3; c++) begin
        spot_rise[c] <= '0;
      end
    end else if (spot_load) begin
      spot_segment <= spot[7:6];
      spot_fraction <= spot[5:0];
      for (int c = 0; c < 3; c++) begin
        spot_rise[c] <= signed'({1'b0, point[c][3'(spot[7:6]) + 3'd1]}) - signed'({1'b0, point[c][3'(spot[7:6])]});
      end
    end
  end

  // Bank sums
  // The weights add up to 256, so every partial sum fits in 18 bits.
  logic [17:0] bank_sum [3][3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 3; b++) begin
        for (int c = 0; c < 3; c++) begin
          bank_sum[b][c] <= '0;
        end
      end
    end else if (product_load) begin
      for (int b = 0; b < 3; b++) begin
        for (int c = 0; c < 3; c++) begin
          bank_sum[b][c] <= 18'(weight_a[b]) * 18'(node_words[64*b + 10*c +: 10])
                          + 18'(weight_b[b]) * 18'(node_words[64*b + 32 + 10*c +: 10]);
        end
      end
    end
  end

  // Rounded channel and transmittance
  logic [9:0] channel [3];
  logic [8:0] transmittance [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        channel[c] <= '0;
        transmittance[c] <= '0;
      end
    end else if (sum_load) begin
      for (int c = 0; c < 3; c++) begin
        logic [17:0]        total;
        logic signed [16:0] step;
        total = bank_sum[0][c] + bank_sum[1][c] + bank_sum[2][c] + 18'd128;
        channel[c] <= total[17:8];
        step = 17'(spot_rise[c]) * signed'(17'({1'b0, spot_fraction}));
        transmittance[c] <= point[c][3'(spot_segment)] + 9'(step >>> 6);
      end
    end
  end

  // Spot ink
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      converted <= '0;
    end else if (convert_load) begin
      for (int c = 0; c < 3; c++) begin
        logic [19:0] product;
        product = 20'(channel[c]) * 20'(transmittance[c]) + 20'd128;
        converted[10*c +: 10] <= (product[19:8] > 12'd1023) ? 10'd1023 : product[17:8];
      end
    end
  end

endmodule
