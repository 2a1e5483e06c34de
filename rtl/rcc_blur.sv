// Line buffer, seam exchange and 3x3 blur of the converted reference.
// Each converted column is joined with rows r-1 and r-2 from the line buffer (read in
// slot 0, written back in slot 1) into a 90-bit column, which is also the seam column.
// Two cycles after column x+1 arrives, column x is blurred from the window. At local 0
// and 999 the outer neighbour comes from a seam register, and if the neighbour lane has
// not sent it yet, the pixel is finished later into an output entry reserved in order.
module rcc_blur
  import rcc_pkg::*;
#(
  parameter int BLUR_INDEX_BITS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  // Line buffer read, one per column
  input  logic                   read_load,
  input  logic                   read_skip,
  input  logic                   read_first,

  // Column arrival
  input  logic                   column_load,
  input  logic [RGB_BITS-1:0]    converted,
  input  logic                   column_first,
  input  logic                   column_last,
  input  logic                   column_top_row,
  input  logic                   column_closing,
  input  logic                   column_produce,
  input  logic                   column_blur_sof,

  // Line buffer write, rows 0 to H-1 only
  input  logic                   write_load,
  input  logic                   write_enable,
  input  logic                   write_first,

  input  logic                   blur_load,

  // Line buffer macro
  output logic                   line_enable,
  output logic                   line_write,
  output logic [9:0]             line_address,
  output logic [63:0]            line_wdata,
  input  logic [63:0]            line_rdata,

  // Seam columns
  output logic                   seam_lo_out_valid,
  output logic [COLUMN_BITS-1:0] seam_lo_out_data,
  output logic                   seam_hi_out_valid,
  output logic [COLUMN_BITS-1:0] seam_hi_out_data,
  input  logic                   seam_lo_in_valid,
  input  logic [COLUMN_BITS-1:0] seam_lo_in_data,
  input  logic                   seam_hi_in_valid,
  input  logic [COLUMN_BITS-1:0] seam_hi_in_data,

  // Kernel
  input  logic [8:0]             centre_weight,
  input  logic [7:0]             edge_weight,
  input  logic [7:0]             corner_weight,

  // Blurred pixel, written in order or into an entry reserved earlier
  output logic                   blur_valid,
  output logic                   blur_reserve,
  output logic                   blur_fill,
  output logic [BLUR_INDEX_BITS-1:0] blur_fill_slot,
  input  logic [BLUR_INDEX_BITS-1:0] blur_write_index,
  output logic                   blur_sof,
  output logic [RGB_BITS-1:0]    blur_data
);

  // Line buffer command
  logic [9:0] read_column;
  logic [9:0] write_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_enable <= 1'b0;
      line_write <= 1'b0;
      line_address <= '0;
      read_column <= '0;
      write_column <= '0;
    end else if (read_load && !read_skip) begin
      line_enable <= 1'b1;
      line_write <= 1'b0;
      line_address <= read_first ? 10'd0 : read_column;
      read_column <= (read_first ? 10'd0 : read_column) + 10'd1;
    end else if (write_load && write_enable) begin
      line_enable <= 1'b1;
      line_write <= 1'b1;
      line_address <= write_first ? 10'd0 : write_column;
      write_column <= (write_first ? 10'd0 : write_column) + 10'd1;
    end else begin
      line_enable <= 1'b0;
      line_write <= 1'b0;
    end
  end

  // No reset, to keep the capture flop at the macro pins
  logic [2*RGB_BITS-1:0] line_capture;

  always_ff @(posedge clk) begin
    line_capture <= line_rdata[2*RGB_BITS-1:0];
  end

  // Column assembly
  logic [RGB_BITS-1:0]    row_above;
  logic [RGB_BITS-1:0]    row_middle;
  logic [RGB_BITS-1:0]    row_below;
  logic [COLUMN_BITS-1:0] column_new;

  // Row 0 stands in for row -1, and the closing pass repeats row H-1 as row H.
  always_comb begin
    row_below = column_closing ? line_capture[RGB_BITS-1:0] : converted;
    row_middle = column_top_row ? converted : line_capture[RGB_BITS-1:0];
    row_above = column_top_row ? converted : line_capture[2*RGB_BITS-1:RGB_BITS];
  end

  assign line_wdata = {4'b0000, column_new[2*RGB_BITS-1:0]};
  assign seam_lo_out_data = column_new;
  assign seam_hi_out_data = column_new;

  // Window
  logic [9:0]  new_middle [3];
  logic [10:0] new_vertical [3];
  logic [9:0]  centre_middle [3];
  logic [10:0] centre_vertical [3];
  logic [9:0]  left_middle [3];
  logic [10:0] left_vertical [3];
  logic        new_first;
  logic        new_last;
  logic        new_produce;
  logic        new_blur_sof;
  logic        centre_first;
  logic        centre_last;
  logic        centre_produce;
  logic        centre_blur_sof;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      new_middle[c] = column_new[RGB_BITS + 10*c +: 10];
      new_vertical[c] = 11'(column_new[10*c +: 10]) + 11'(column_new[2*RGB_BITS + 10*c +: 10]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_new <= '0;
      seam_lo_out_valid <= 1'b0;
      seam_hi_out_valid <= 1'b0;
      new_first <= 1'b0;
      new_last <= 1'b0;
      new_produce <= 1'b0;
      new_blur_sof <= 1'b0;
      centre_first <= 1'b0;
      centre_last <= 1'b0;
      centre_produce <= 1'b0;
      centre_blur_sof <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        centre_middle[c] <= '0;
        centre_vertical[c] <= '0;
        left_middle[c] <= '0;
        left_vertical[c] <= '0;
      end
    end else begin
      seam_lo_out_valid <= column_load && column_first && column_produce;
      seam_hi_out_valid <= column_load && column_last && column_produce;
      if (column_load) begin
        column_new <= {row_above, row_middle, row_below};
        new_first <= column_first;
        new_last <= column_last;
        new_produce <= column_produce;
        new_blur_sof <= column_blur_sof;
        centre_first <= new_first;
        centre_last <= new_last;
        centre_produce <= new_produce;
        centre_blur_sof <= new_blur_sof;
        centre_middle <= new_middle;
        centre_vertical <= new_vertical;
        left_middle <= centre_middle;
        left_vertical <= centre_vertical;
      end
    end
  end

  // Seam columns from the neighbours
  // Each side has its own register, because with the lanes out of step the two columns
  // can arrive in the same cycle and either one can come before or after we need it.
  logic                   seam_lo_clk;
  logic                   seam_hi_clk;
  logic [COLUMN_BITS-1:0] seam_lo_column;
  logic [COLUMN_BITS-1:0] seam_hi_column;
  logic                   seam_lo_ready;
  logic                   seam_hi_ready;
  logic [9:0]             seam_lo_middle [3];
  logic [10:0]            seam_lo_vertical [3];
  logic [9:0]             seam_hi_middle [3];
  logic [10:0]            seam_hi_vertical [3];

  rcc_clock_gate u_seam_lo_gate (
    .clk         (clk),
    .enable      (seam_lo_in_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (seam_lo_clk)
  );

  rcc_clock_gate u_seam_hi_gate (
    .clk         (clk),
    .enable      (seam_hi_in_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (seam_hi_clk)
  );

  always_ff @(posedge seam_lo_clk) begin
    if (!rst_n) begin
      seam_lo_column <= '0;
    end else begin
      seam_lo_column <= seam_lo_in_data;
    end
  end

  always_ff @(posedge seam_hi_clk) begin
    if (!rst_n) begin
      seam_hi_column <= '0;
    end else begin
      seam_hi_column <= seam_hi_in_data;
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      seam_lo_middle[c] = seam_lo_column[RGB_BITS + 10*c +: 10];
      seam_lo_vertical[c] = 11'(seam_lo_column[10*c +: 10]) + 11'(seam_lo_column[2*RGB_BITS + 10*c +: 10]);
      seam_hi_middle[c] = seam_hi_column[RGB_BITS + 10*c +: 10];
      seam_hi_vertical[c] = 11'(seam_hi_column[10*c +: 10]) + 11'(seam_hi_column[2*RGB_BITS + 10*c +: 10]);
    end
  end

  // Blur, hold or completion
  // A seam column whose neighbour has not arrived yet is blurred without the neighbour,
  // and its unrounded sum waits in held_lo or held_hi with a reserved buffer entry. The
  // neighbour term is added later in a cycle that the window leaves free.
  logic        blur_now;
  logic        seam_missing;
  logic        held_lo;
  logic        held_hi;
  logic        fill_lo_start;
  logic        fill_hi_start;
  logic        use_seam_lo;
  logic        use_seam_hi;

  assign blur_now = blur_load && centre_produce;
  assign use_seam_lo = centre_first && seam_lo_ready;
  assign use_seam_hi = centre_last && seam_hi_ready;
  assign seam_missing = (centre_first && !seam_lo_ready) || (centre_last && !seam_hi_ready);
  assign fill_lo_start = !blur_now && held_lo && seam_lo_ready;
  assign fill_hi_start = !blur_now && !fill_lo_start && held_hi && seam_hi_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seam_lo_ready <= 1'b0;
      seam_hi_ready <= 1'b0;
    end else begin
      if (seam_lo_in_valid) begin
        seam_lo_ready <= 1'b1;
      end else if ((blur_now && use_seam_lo) || fill_lo_start) begin
        seam_lo_ready <= 1'b0;
      end
      if (seam_hi_in_valid) begin
        seam_hi_ready <= 1'b1;
      end else if ((blur_now && use_seam_hi) || fill_hi_start) begin
        seam_hi_ready <= 1'b0;
      end
    end
  end

  // Kernel sums
  logic        sum_write;
  logic        sum_hold;
  logic        sum_fill;
  logic        sum_high_side;
  logic        sum_sof;
  logic [18:0] sum_centre [3];
  logic [11:0] sum_edge [3];
  logic [11:0] sum_corner [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_write <= 1'b0;
      sum_hold <= 1'b0;
      sum_fill <= 1'b0;
      sum_high_side <= 1'b0;
      sum_sof <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        sum_centre[c] <= '0;
        sum_edge[c] <= '0;
        sum_corner[c] <= '0;
      end
    end else begin
      sum_write <= blur_now && !seam_missing;
      sum_hold <= blur_now && seam_missing;
      sum_fill <= fill_lo_start || fill_hi_start;
      if (blur_now) begin
        sum_high_side <= centre_last;
        sum_sof <= centre_blur_sof;
        for (int c = 0; c < 3; c++) begin
          logic [9:0]  outer_middle_left;
          logic [10:0] outer_vertical_left;
          logic [9:0]  outer_middle_right;
          logic [10:0] outer_vertical_right;
          outer_middle_left = centre_first ? (use_seam_lo ? seam_lo_middle[c] : 10'd0) : left_middle[c];
          outer_vertical_left = centre_first ? (use_seam_lo ? seam_lo_vertical[c] : 11'd0) : left_vertical[c];
          outer_middle_right = centre_last ? (use_seam_hi ? seam_hi_middle[c] : 10'd0) : new_middle[c];
          outer_vertical_right = centre_last ? (use_seam_hi ? seam_hi_vertical[c] : 11'd0) : new_vertical[c];
          sum_centre[c] <= 19'(centre_weight) * 19'(centre_middle[c]);
          sum_edge[c] <= 12'(outer_middle_left) + 12'(outer_middle_right) + 12'(centre_vertical[c]);
          sum_corner[c] <= 12'(outer_vertical_left) + 12'(outer_vertical_right);
        end
      end else if (fill_lo_start || fill_hi_start) begin
        sum_high_side <= fill_hi_start;
        for (int c = 0; c < 3; c++) begin
          sum_centre[c] <= '0;
          sum_edge[c] <= fill_hi_start ? 12'(seam_hi_middle[c]) : 12'(seam_lo_middle[c]);
          sum_corner[c] <= fill_hi_start ? 12'(seam_hi_vertical[c]) : 12'(seam_lo_vertical[c]);
        end
      end
    end
  end

  // Kernel products
  // The centre product is formed one stage earlier, and the corner product and the
  // rounding term are added in the next cycle, so no stage has more than one multiply
  // and one add.
  logic        product_write;
  logic        product_hold;
  logic        product_fill;
  logic        product_high_side;
  logic        product_sof;
  logic [20:0] product_inner [3];
  logic [19:0] product_corner [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_write <= 1'b0;
      product_hold <= 1'b0;
      product_fill <= 1'b0;
      product_high_side <= 1'b0;
      product_sof <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        product_inner[c] <= '0;
        product_corner[c] <= '0;
      end
    end else begin
      product_write <= sum_write;
      product_hold <= sum_hold;
      product_fill <= sum_fill;
      if (sum_write || sum_hold || sum_fill) begin
        product_high_side <= sum_high_side;
        product_sof <= sum_sof;
        for (int c = 0; c < 3; c++) begin
          product_inner[c] <= 21'(sum_centre[c]) + 21'(edge_weight) * 21'(sum_edge[c]);
          product_corner[c] <= 20'(corner_weight) * 20'(sum_corner[c]);
        end
      end
    end
  end

  // Weighted sum, rounded and clipped
  // A held sum is kept saturated at 2^18 - 1, which still clips to 1023 whatever the
  // neighbour adds.
  logic [17:0] held_lo_sum [3];
  logic [17:0] held_hi_sum [3];
  logic [17:0] partial_sum [3];
  logic [BLUR_INDEX_BITS-1:0] held_lo_slot;
  logic [BLUR_INDEX_BITS-1:0] held_hi_slot;
  logic        held_lo_sof;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [21:0] total;
      logic [21:0] rounding;
      rounding = !product_fill ? 22'd128 : (product_high_side ? 22'(held_hi_sum[c]) : 22'(held_lo_sum[c]));
      total = 22'(product_inner[c]) + 22'(product_corner[c]) + rounding;
      blur_data[10*c +: 10] = (total[21:8] > 14'd1023) ? 10'd1023 : total[17:8];
      partial_sum[c] = (total[21:18] != 4'd0) ? 18'h3ffff : total[17:0];
    end
  end

  assign blur_valid = product_write;
  assign blur_reserve = product_hold;
  assign blur_fill = product_fill;
  assign blur_fill_slot = product_high_side ? held_hi_slot : held_lo_slot;
  assign blur_sof = product_fill ? (held_lo_sof && !product_high_side) : product_sof;

  // Held sums
  logic held_lo_clk;
  logic held_hi_clk;

  rcc_clock_gate u_held_lo_gate (
    .clk         (clk),
    .enable      ((product_hold && !product_high_side) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_lo_clk)
  );

  rcc_clock_gate u_held_hi_gate (
    .clk         (clk),
    .enable      ((product_hold && product_high_side) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_hi_clk)
  );

  always_ff @(posedge held_lo_clk) begin
    if (!rst_n) begin
      held_lo_slot <= '0;
      held_lo_sof <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        held_lo_sum[c] <= '0;
      end
    end else begin
      held_lo_slot <= blur_write_index;
      held_lo_sof <= product_sof;
      held_lo_sum <= partial_sum;
    end
  end

  always_ff @(posedge held_hi_clk) begin
    if (!rst_n) begin
      held_hi_slot <= '0;
      for (int c = 0; c < 3; c++) begin
        held_hi_sum[c] <= '0;
      end
    end else begin
      held_hi_slot <= blur_write_index;
      held_hi_sum <= partial_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_lo <= 1'b0;
      held_hi <= 1'b0;
    end else begin
      if (product_hold && !product_high_side) begin
        held_lo <= 1'b1;
      end else if (fill_lo_start) begin
        held_lo <= 1'b0;
      end
      if (product_hold && product_high_side) begin
        held_hi <= 1'b1;
      end else if (fill_hi_start) begin
        held_hi <= 1'b0;
      end
    end
  end

  // The assertions count from the first whole reset, since the state before it
  // is arbitrary. At the top the pixel reset reaches the lanes through a
  // three-stage synchronizer and a register stage, which start at random in a
  // netlist, so the lane's rst_n may fall and rise again in the first four
  // cycles before it stays low: a reset counts once rst_n has been low for four
  // cycles in a row. Nothing but the assertions reads these flops.
  //
  // Every check also passes while test_mode is 1, since shift and capture leave
  // the flops arbitrary. The test procedure leaves test mode with the resets
  // low, so the checks resume once that reset ends. The term sits in each
  // assertion and not in the guard, because synthesis builds the guard and
  // these flops before it purges them, and any change there renames and
  // reorders the netlist.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (!rst_n && reset_cycles >= 3'd3) begin
      reset_seen <= 1'b1;
    end
  end

  // A side sees at most one column per row, and the lanes are never a row apart.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (test_mode || !(seam_lo_in_valid && seam_lo_ready));
      assert (test_mode || !(seam_hi_in_valid && seam_hi_ready));
      if (blur_now && centre_first) begin
        assert (test_mode || (!held_lo && !(sum_hold && !sum_high_side) && !(product_hold && !product_high_side)));
      end
      if (blur_now && centre_last) begin
        assert (test_mode || (!held_hi && !(sum_hold && sum_high_side) && !(product_hold && product_high_side)));
      end
    end
  end

endmodule
