// Line buffer, seam exchange and 3x3 blur of the converted reference.
// Each converted column is joined with rows r-1 and r-2 from the line buffer (read in
// slot 0, written back in slot 1) into a 90-bit column, which is also the seam column.
// Two cycles after column x+1 arrives, column x is blurred from the window, taking
// its outer neighbour from the seam register at local 0 and 999.
module rcc_blur
  import rcc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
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

  // Blurred pixel
  output logic                   blur_valid,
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

  // Neighbour column from the seam
  logic                   seam_clk;
  logic [COLUMN_BITS-1:0] seam_column;
  logic                   seam_loaded;
  logic [9:0]             seam_middle [3];
  logic [10:0]            seam_vertical [3];

  rcc_clock_gate u_seam_gate (
    .clk         (clk),
    .enable      (seam_lo_in_valid || seam_hi_in_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (seam_clk)
  );

  always_ff @(posedge seam_clk) begin
    if (!rst_n) begin
      seam_column <= '0;
    end else begin
      seam_column <= seam_lo_in_valid ? seam_lo_in_data : seam_hi_in_data;
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      seam_middle[c] = seam_column[RGB_BITS + 10*c +: 10];
      seam_vertical[c] = 11'(seam_column[10*c +: 10]) + 11'(seam_column[2*RGB_BITS + 10*c +: 10]);
    end
  end

  // Kernel sums
  logic       sum_valid;
  logic       sum_sof;
  logic [9:0]  sum_middle [3];
  logic [11:0] sum_edge [3];
  logic [11:0] sum_corner [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_sof <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        sum_middle[c] <= '0;
        sum_edge[c] <= '0;
        sum_corner[c] <= '0;
      end
    end else begin
      sum_valid <= blur_load && centre_produce;
      if (blur_load && centre_produce) begin
        sum_sof <= centre_blur_sof;
        for (int c = 0; c < 3; c++) begin
          logic [9:0]  outer_middle_left;
          logic [10:0] outer_vertical_left;
          logic [9:0]  outer_middle_right;
          logic [10:0] outer_vertical_right;
          outer_middle_left = centre_first ? seam_middle[c] : left_middle[c];
          outer_vertical_left = centre_first ? seam_vertical[c] : left_vertical[c];
          outer_middle_right = centre_last ? seam_middle[c] : new_middle[c];
          outer_vertical_right = centre_last ? seam_vertical[c] : new_vertical[c];
          sum_middle[c] <= centre_middle[c];
          sum_edge[c] <= 12'(outer_middle_left) + 12'(outer_middle_right) + 12'(centre_vertical[c]);
          sum_corner[c] <= 12'(outer_vertical_left) + 12'(outer_vertical_right);
        end
      end
    end
  end

  // Weighted sum, rounded and clipped
  assign blur_valid = sum_valid;
  assign blur_sof = sum_sof;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [21:0] total;
      total = 22'(centre_weight) * 22'(sum_middle[c])
            + 22'(edge_weight) * 22'(sum_edge[c])
            + 22'(corner_weight) * 22'(sum_corner[c])
            + 22'd128;
      blur_data[10*c +: 10] = (total[21:8] > 14'd1023) ? 10'd1023 : total[17:8];
    end
  end

  // The seam column must be back before column 0 or 999 is blurred, which holds when
  // the top returns it exactly 2 cycles after it was sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seam_loaded <= 1'b0;
    end else if (seam_lo_in_valid || seam_hi_in_valid) begin
      seam_loaded <= 1'b1;
    end else if (blur_load && centre_produce && (centre_first || centre_last)) begin
      seam_loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(seam_lo_in_valid && seam_hi_in_valid));
      if (blur_load && centre_produce && (centre_first || centre_last)) begin
        assert (seam_loaded);
      end
    end
  end

endmodule
