// Weighted sum of the five table nodes, then the spot transmittance.
// The weights and the bank of vertex 0 are held from the SRAM read edge, the node
// words are taken from the capture registers in the cycle after it, and the converted
// pixel leaves combinationally from the last register stage.
module rcc_interpolator
  import rcc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         weight_load,
  input  logic [5*WEIGHT_BITS-1:0]     weights,
  input  logic [1:0]                   first_bank,
  input  logic                         product_load,
  input  logic [191:0]                 node_words,
  input  logic                         sum_load,
  input  logic [INK_BITS-1:0]          spot,
  input  logic [12*9-1:0]              spot_points,

  output logic [RGB_BITS-1:0]          converted
);

  // Held weights, vertex 0 follows from the others
  logic [WEIGHT_BITS-1:0] weight [1:4];
  logic [1:0]             bank_of_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_of_first <= '0;
      for (int k = 1; k < 5; k++) begin
        weight[k] <= '0;
      end
    end else if (weight_load) begin
      bank_of_first <= first_bank;
      for (int k = 1; k < 5; k++) begin
        weight[k] <= weights[WEIGHT_BITS*k +: WEIGHT_BITS];
      end
    end
  end

  // Node words in vertex order
  logic [RGB_BITS-1:0] node [5];

  always_comb begin
    logic [1:0] second_bank;
    logic [1:0] third_bank;
    second_bank = (bank_of_first == 2'd2) ? 2'd0 : bank_of_first + 2'd1;
    third_bank = (second_bank == 2'd2) ? 2'd0 : second_bank + 2'd1;
    node[0] = node_words[64*bank_of_first +: RGB_BITS];
    node[1] = node_words[64*second_bank +: RGB_BITS];
    node[2] = node_words[64*third_bank +: RGB_BITS];
    node[3] = node_words[64*bank_of_first + 32 +: RGB_BITS];
    node[4] = node_words[64*second_bank + 32 +: RGB_BITS];
  end

  // Two partial sums per channel
  // The weights add up to 256, so the sum is taken as 256 * N0 plus the weighted
  // differences to N0, which saves one multiplier per channel.
  logic signed [19:0] low_sum [3];
  logic signed [19:0] high_sum [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        low_sum[c] <= '0;
        high_sum[c] <= '0;
      end
    end else if (product_load) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [10:0] difference [1:4];
        logic signed [9:0]  signed_weight [1:4];
        for (int k = 1; k < 5; k++) begin
          difference[k] = signed'({1'b0, node[k][10*c +: 10]}) - signed'({1'b0, node[0][10*c +: 10]});
          signed_weight[k] = signed'({1'b0, weight[k]});
        end
        low_sum[c] <= signed'(20'({node[0][10*c +: 10], 8'd0}))
                    + 20'(signed_weight[1]) * 20'(difference[1])
                    + 20'(signed_weight[2]) * 20'(difference[2]);
        high_sum[c] <= 20'(signed_weight[3]) * 20'(difference[3])
                     + 20'(signed_weight[4]) * 20'(difference[4]);
      end
    end
  end

  // Rounded channel and transmittance
  logic [8:0] point [3][5];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      point[c][0] = 9'd256;
      for (int j = 1; j < 5; j++) begin
        point[c][j] = spot_points[9*(4*c + j - 1) +: 9];
      end
    end
  end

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
        logic signed [19:0] total;
        logic signed [9:0]  rise;
        logic signed [16:0] step;
        total = low_sum[c] + high_sum[c] + 20'sd128;
        channel[c] <= total[17:8];
        rise = signed'({1'b0, point[c][3'(spot[7:6]) + 3'd1]}) - signed'({1'b0, point[c][3'(spot[7:6])]});
        step = 17'(rise) * signed'(17'({1'b0, spot[5:0]}));
        transmittance[c] <= point[c][3'(spot[7:6])] + 9'(step >>> 6);
      end
    end
  end

  // Spot ink
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [19:0] product;
      product = 20'(channel[c]) * 20'(transmittance[c]) + 20'd128;
      converted[10*c +: 10] = (product[19:8] > 12'd1023) ? 10'd1023 : product[17:8];
    end
  end

endmodule
