// Splits a CMYK value into the five simplex vertices of the table and their weights.
// Stage 1 turns each ink into a node coordinate and a fraction, stage 2 sorts the
// fractions (ties kept in the order C, M, Y, K) and forms the base node, and
// stage 3 steps the base node along the sorted axes and takes the weight differences.
module rcc_simplex_locator
  import rcc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic [31:0]                  in_cmyk,
  output logic                         out_valid,
  output logic [5*NODE_BITS-1:0]       out_nodes,
  output logic [5*WEIGHT_BITS-1:0]     out_weights
);

  localparam logic [NODE_BITS-1:0] AXIS_STEP [4] = '{12'd1, 12'd7, 12'd49, 12'd343};

  // Input register, C in 31:24
  logic        input_valid;
  logic [7:0]  ink [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      for (int a = 0; a < 4; a++) begin
        ink[a] <= '0;
      end
    end else begin
      input_valid <= in_valid;
      if (in_valid) begin
        for (int a = 0; a < 4; a++) begin
          ink[a] <= in_cmyk[31-8*a -: 8];
        end
      end
    end
  end

  // Node coordinate and fraction
  logic [2:0] coordinate_next [4];
  logic [8:0] fraction_next [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      logic [20:0] scaled;
      logic [10:0] position;
      scaled = 21'(ink[a]) * 21'd6168 + 21'd512;
      position = scaled[20:10];
      if (position[10:8] == 3'd6) begin
        coordinate_next[a] = 3'd5;
        fraction_next[a] = 9'd256;
      end else begin
        coordinate_next[a] = position[10:8];
        fraction_next[a] = {1'b0, position[7:0]};
      end
    end
  end

  logic       split_valid;
  logic [2:0] coordinate [4];
  logic [8:0] fraction [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      for (int a = 0; a < 4; a++) begin
        coordinate[a] <= '0;
        fraction[a] <= '0;
      end
    end else begin
      split_valid <= input_valid;
      if (input_valid) begin
        coordinate <= coordinate_next;
        fraction <= fraction_next;
      end
    end
  end

  // Sort, ties in axis order
  logic [1:0]           rank [4];
  logic [8:0]           sorted_fraction_next [4];
  logic [1:0]           sorted_axis_next [4];
  logic [NODE_BITS-1:0] base_node_next;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      rank[a] = 2'd0;
      for (int b = 0; b < 4; b++) begin
        if (b < a && fraction[b] >= fraction[a]) begin
          rank[a] = rank[a] + 2'd1;
        end
        if (b > a && fraction[b] > fraction[a]) begin
          rank[a] = rank[a] + 2'd1;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      sorted_fraction_next[p] = '0;
      sorted_axis_next[p] = '0;
      for (int a = 0; a < 4; a++) begin
        if (rank[a] == 2'(p)) begin
          sorted_fraction_next[p] = sorted_fraction_next[p] | fraction[a];
          sorted_axis_next[p] = sorted_axis_next[p] | 2'(a);
        end
      end
    end
    base_node_next = NODE_BITS'(coordinate[0])
                   + NODE_BITS'(coordinate[1]) * 12'd7
                   + NODE_BITS'(coordinate[2]) * 12'd49
                   + NODE_BITS'(coordinate[3]) * 12'd343;
  end

  logic                 sorted_valid;
  logic [8:0]           sorted_fraction [4];
  logic [1:0]           sorted_axis [4];
  logic [NODE_BITS-1:0] base_node;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sorted_valid <= 1'b0;
      base_node <= '0;
      for (int p = 0; p < 4; p++) begin
        sorted_fraction[p] <= '0;
        sorted_axis[p] <= '0;
      end
    end else begin
      sorted_valid <= split_valid;
      if (split_valid) begin
        sorted_fraction <= sorted_fraction_next;
        sorted_axis <= sorted_axis_next;
        base_node <= base_node_next;
      end
    end
  end

  // Vertices and weights
  logic [NODE_BITS-1:0]   vertex [5];
  logic [WEIGHT_BITS-1:0] weight [5];

  // The last vertex has stepped along every axis (1 + 7 + 49 + 343 = 400), so the
  // upper vertices are formed from it by subtraction to keep each sum two terms deep.
  always_comb begin
    vertex[0] = base_node;
    vertex[1] = base_node + AXIS_STEP[sorted_axis[0]];
    vertex[2] = base_node + AXIS_STEP[sorted_axis[0]] + AXIS_STEP[sorted_axis[1]];
    vertex[3] = base_node + 12'd400 - AXIS_STEP[sorted_axis[3]];
    vertex[4] = base_node + 12'd400;
    weight[0] = 9'd256 - sorted_fraction[0];
    weight[1] = sorted_fraction[0] - sorted_fraction[1];
    weight[2] = sorted_fraction[1] - sorted_fraction[2];
    weight[3] = sorted_fraction[2] - sorted_fraction[3];
    weight[4] = sorted_fraction[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_nodes <= '0;
      out_weights <= '0;
    end else begin
      out_valid <= sorted_valid;
      if (sorted_valid) begin
        for (int k = 0; k < 5; k++) begin
          out_nodes[NODE_BITS*k +: NODE_BITS] <= vertex[k];
          out_weights[WEIGHT_BITS*k +: WEIGHT_BITS] <= weight[k];
        end
      end
    end
  end

endmodule
