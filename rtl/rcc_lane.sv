// Lane partition: converts, blurs and compares one 1,000-pixel strip.
// A column is taken every CYCLES_PER_PIXEL cycles in the slot that puts its table read
// in slot 0. The front turns it into a converted and blurred pixel at a fixed latency,
// and a credit count keeps the blurred pixels in flight within the buffer toward
// u_compare. After the frame's last row a closing pass of 1,000 columns runs with the
// row below replicated, and the next frame waits until every blurred pixel has left.
module rcc_lane
  import rcc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Reference columns
  input  logic                         ref_valid,
  output logic                         ref_ready,
  input  logic                         ref_sof,
  input  logic [REF_PIXEL_BITS-1:0]    ref_data,

  // Camera pixels
  input  logic                         cam_valid,
  output logic                         cam_ready,
  input  logic [RGB_BITS-1:0]          cam_data,

  // Results and tile summaries
  output logic                         res_valid,
  input  logic                         res_ready,
  output logic [8:0]                   res_data,
  output logic                         sum_valid,
  input  logic                         sum_ready,
  output logic [LANE_SUMMARY_BITS-1:0] sum_data,

  // Refit samples
  output logic                         smp_valid,
  input  logic                         smp_ready,
  output logic [SAMPLE_BITS-1:0]       smp_data,

  // Seam columns
  output logic                         seam_lo_out_valid,
  output logic [COLUMN_BITS-1:0]       seam_lo_out_data,
  output logic                         seam_hi_out_valid,
  output logic [COLUMN_BITS-1:0]       seam_hi_out_data,
  input  logic                         seam_lo_in_valid,
  input  logic [COLUMN_BITS-1:0]       seam_lo_in_data,
  input  logic                         seam_hi_in_valid,
  input  logic [COLUMN_BITS-1:0]       seam_hi_in_data,

  // Table port
  input  logic                         tbl_valid,
  input  logic                         tbl_write,
  input  logic [4:0]                   tbl_en,
  input  logic [9:0]                   tbl_bank,
  input  logic [5*BANK_ADDR_BITS-1:0]  tbl_addr,
  input  logic [5*RGB_BITS-1:0]        tbl_wdata,
  output logic [191:0]                 tbl_rdata,

  // Configuration write bus
  input  logic                         cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0]     cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]     cfg_data,

  // Test
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [1:0]                   scan_in,
  output logic [1:0]                   scan_out
);

  localparam int P = CYCLES_PER_PIXEL;
  // A blurred pixel is written 11 + 2P cycles after the column that completes its window
  // is taken, and its credit is back two cycles after the pop. Nine entries keep one
  // column every two cycles when u_compare pops at once. A pixel held for its seam keeps
  // its entry and credit, so the count also covers the reserved entries.
  localparam int BLUR_FIFO_DEPTH = 9;
  localparam int BLUR_INDEX_BITS = $clog2(BLUR_FIFO_DEPTH);
  localparam int LAST_COLUMN = LANE_COLUMNS - 1;

  // The table read must fall in slot 0, four edges after a column is taken.
  localparam logic [1:0] TAKE_SLOT = 2'((P - (5 % P)) % P);

  // Slot counter
  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= (slot == 2'(P - 1)) ? 2'd0 : slot + 2'd1;
    end
  end

  // Reference input
  logic                       head_valid;
  logic                       head_ready;
  logic [REF_PIXEL_BITS:0]    head_data;
  logic                       head_sof;

  rcc_skid_buffer #(
    .WIDTH (REF_PIXEL_BITS + 1)
  ) u_ref_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ref_valid),
    .in_ready  (ref_ready),
    .in_data   ({ref_sof, ref_data}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_data)
  );

  assign head_sof = head_data[REF_PIXEL_BITS];

  // Pending configuration
  logic [11:0] pending_frame_height;
  logic [9:0]  pending_tile_width;
  logic [7:0]  pending_tile_height;
  logic [7:0]  pending_threshold;
  logic [8:0]  pending_blur_centre;
  logic [7:0]  pending_blur_edge;
  logic [7:0]  pending_blur_corner;
  logic [8:0]  pending_spot [12];
  logic        config_clk;

  // Configuration input register
  logic                     config_valid;
  logic [CFG_ADDR_BITS-1:0] config_address;
  logic [CFG_DATA_BITS-1:0] config_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
      config_address <= '0;
      config_data <= '0;
    end else begin
      config_valid <= cfg_valid;
      config_address <= cfg_addr;
      config_data <= cfg_data;
    end
  end

  rcc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Spot points are held blue, green, red from index 0, four to a channel, in the
  // same order as the channel slices of a pixel word.
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      pending_frame_height <= 12'd8;
      pending_tile_width <= 10'd40;
      pending_tile_height <= 8'd40;
      pending_threshold <= 8'd16;
      pending_blur_centre <= 9'd256;
      pending_blur_edge <= 8'd0;
      pending_blur_corner <= 8'd0;
      for (int i = 0; i < 12; i++) begin
        pending_spot[i] <= 9'd256;
      end
    end else begin
      case (config_address)
        CFG_FRAME_HEIGHT: pending_frame_height <= config_data[11:0];
        CFG_TILE_WIDTH:   pending_tile_width <= config_data[9:0];
        CFG_TILE_HEIGHT:  pending_tile_height <= config_data[7:0];
        CFG_THRESHOLD:    pending_threshold <= config_data[7:0];
        CFG_BLUR_CENTRE:  pending_blur_centre <= config_data[8:0];
        CFG_BLUR_EDGE:    pending_blur_edge <= config_data[7:0];
        CFG_BLUR_CORNER:  pending_blur_corner <= config_data[7:0];
        default: begin
          for (int j = 0; j < 4; j++) begin
            if (config_address == CFG_SPOT_R1 + 5'(j)) begin
              pending_spot[8 + j] <= config_data[8:0];
            end
            if (config_address == CFG_SPOT_G1 + 5'(j)) begin
              pending_spot[4 + j] <= config_data[8:0];
            end
            if (config_address == CFG_SPOT_B1 + 5'(j)) begin
              pending_spot[j] <= config_data[8:0];
            end
          end
        end
      endcase
    end
  end

  // Front control
  typedef enum logic [1:0] {
    FRONT_RUN,
    FRONT_CLOSE,
    FRONT_END,
    FRONT_DRAIN
  } front_state_t;

  front_state_t              front_state;
  logic [9:0]                column;
  logic [11:0]               row;
  logic [3:0]                credits;
  logic                      credit_available;
  logic                      previous_produce;
  logic [8+2*P:0]            stage_valid;
  logic                      blur_pop;

  logic                      take;
  logic                      inject;
  logic                      advance;
  logic                      take_slot;
  logic [9:0]                head_column;
  logic [11:0]               head_row;
  logic                      head_last_row;

  logic [11:0] ref_frame_height_q;

  assign take_slot = (slot == TAKE_SLOT) && credit_available;
  assign take = take_slot && (front_state == FRONT_RUN) && head_valid;
  assign inject = take_slot && (front_state == FRONT_CLOSE || front_state == FRONT_END);
  assign advance = take || inject;
  assign head_ready = take;
  assign head_column = (take && head_sof) ? 10'd0 : column;
  assign head_row = (take && head_sof) ? 12'd0 : row;
  assign head_last_row = (head_row == ref_frame_height_q - 12'd1);

  // Column marks
  typedef struct packed {
    logic real_column;
    logic closing;
    logic dummy;
    logic first;
    logic last;
    logic top_row;
    logic produce;
    logic blur_sof;
  } column_flags_t;

  column_flags_t head_flags;

  // The dummy column after the closing pass only shifts the window, so that column
  // 999 of the last row is blurred without a next row.
  always_comb begin
    head_flags.real_column = take;
    head_flags.closing = (front_state == FRONT_CLOSE);
    head_flags.dummy = (front_state == FRONT_END);
    head_flags.first = (head_column == 10'd0);
    head_flags.last = (head_column == 10'(LAST_COLUMN));
    head_flags.top_row = take && (head_row == 12'd0);
    head_flags.produce = (front_state != FRONT_END) && !(take && head_row == 12'd0);
    head_flags.blur_sof = take && (head_row == 12'd1) && (head_column == 10'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_state <= FRONT_RUN;
      column <= '0;
      row <= '0;
      credits <= 4'(BLUR_FIFO_DEPTH);
      credit_available <= 1'b1;
      previous_produce <= 1'b0;
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7+2*P:0], advance};
      credits <= credits - 4'(advance && previous_produce) + 4'(blur_pop);
      credit_available <= (credits - 4'(advance && previous_produce) + 4'(blur_pop)) != 4'd0;
      if (advance) begin
        previous_produce <= head_flags.produce;
      end
      case (front_state)
        FRONT_RUN: begin
          if (take) begin
            if (head_flags.last) begin
              column <= '0;
              row <= head_row + 12'd1;
              if (head_last_row) begin
                front_state <= FRONT_CLOSE;
              end
            end else begin
              column <= head_column + 10'd1;
              row <= head_row;
            end
          end
        end
        FRONT_CLOSE: begin
          if (inject) begin
            if (head_flags.last) begin
              column <= '0;
              front_state <= FRONT_END;
            end else begin
              column <= column + 10'd1;
            end
          end
        end
        FRONT_END: begin
          if (inject) begin
            front_state <= FRONT_DRAIN;
          end
        end
        default: begin
          if (credits == 4'(BLUR_FIFO_DEPTH) && stage_valid == '0) begin
            front_state <= FRONT_RUN;
            row <= '0;
            column <= '0;
          end
        end
      endcase
    end
  end

  // Reference-side configuration, taken with the frame's first column
  logic [9:0]  ref_tile_width_q;
  logic [7:0]  ref_tile_height_q;
  logic [7:0]  ref_threshold_q;
  logic [8:0]  ref_blur_centre;
  logic [7:0]  ref_blur_edge;
  logic [7:0]  ref_blur_corner;
  logic [8:0]  ref_spot [12];
  logic [12*9-1:0] ref_spot_points;
  logic        reference_clk;

  rcc_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      ((take && head_sof) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    if (!rst_n) begin
      ref_frame_height_q <= 12'd8;
      ref_tile_width_q <= 10'd40;
      ref_tile_height_q <= 8'd40;
      ref_threshold_q <= 8'd16;
      ref_blur_centre <= 9'd256;
      ref_blur_edge <= 8'd0;
      ref_blur_corner <= 8'd0;
      for (int i = 0; i < 12; i++) begin
        ref_spot[i] <= 9'd256;
      end
    end else begin
      ref_frame_height_q <= pending_frame_height;
      ref_tile_width_q <= pending_tile_width;
      ref_tile_height_q <= pending_tile_height;
      ref_threshold_q <= pending_threshold;
      ref_blur_centre <= pending_blur_centre;
      ref_blur_edge <= pending_blur_edge;
      ref_blur_corner <= pending_blur_corner;
      ref_spot <= pending_spot;
    end
  end

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      ref_spot_points[9*i +: 9] = ref_spot[i];
    end
  end

  // Marks and spot value that travel with a column
  // u_compare registers the reference pixel itself, so it gets the taken column as it
  // leaves the skid buffer. Entry i of flags_stage loads at stage_valid[2i-1] and holds
  // for P cycles, so a unit that acts at stage_valid[q] reads entry q/2.
  localparam int FLAG_STAGES = 7;

  column_flags_t             flags_stage [FLAG_STAGES];
  logic [INK_BITS-1:0]       spot_taken;
  logic [INK_BITS-1:0]       spot_2;
  logic [INK_BITS-1:0]       spot_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spot_taken <= '0;
      spot_2 <= '0;
      spot_4 <= '0;
      for (int i = 0; i < FLAG_STAGES; i++) begin
        flags_stage[i] <= '0;
      end
    end else begin
      if (take) begin
        spot_taken <= head_data[INK_BITS-1:0];
      end
      if (advance) begin
        flags_stage[0] <= head_flags;
      end
      for (int i = 1; i < FLAG_STAGES; i++) begin
        if (stage_valid[2*i-1]) begin
          flags_stage[i] <= flags_stage[i-1];
        end
      end
      if (stage_valid[1]) begin
        spot_2 <= spot_taken;
      end
      if (stage_valid[3]) begin
        spot_4 <= spot_2;
      end
    end
  end

  // Simplex locator
  logic                         located_valid;
  logic [5*NODE_BITS-1:0]       located_nodes;
  logic [5*WEIGHT_BITS-1:0]     located_weights;

  rcc_simplex_locator u_locator (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (take),
    .in_cmyk     (head_data[REF_PIXEL_BITS-1:INK_BITS]),
    .out_valid   (located_valid),
    .out_nodes   (located_nodes),
    .out_weights (located_weights)
  );

  // Table banks
  logic [1:0]                   first_bank;
  logic [2:0]                   bank_write;
  logic [2:0]                   bank_a_enable;
  logic [3*BANK_ADDR_BITS-1:0]  bank_a_address;
  logic [3*32-1:0]              bank_a_wdata;
  logic [3*32-1:0]              bank_a_rdata;
  logic [2:0]                   bank_b_enable;
  logic [3*BANK_ADDR_BITS-1:0]  bank_b_address;
  logic [3*32-1:0]              bank_b_wdata;
  logic [3*32-1:0]              bank_b_rdata;

  rcc_table_port u_table_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .slot             (slot),
    .pixel_read       (located_valid),
    .pixel_nodes      (located_nodes),
    .pixel_first_bank (first_bank),
    .tbl_valid        (tbl_valid),
    .tbl_write        (tbl_write),
    .tbl_en           (tbl_en),
    .tbl_bank         (tbl_bank),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata        (tbl_rdata),
    .bank_write       (bank_write),
    .bank_a_enable    (bank_a_enable),
    .bank_a_address   (bank_a_address),
    .bank_a_wdata     (bank_a_wdata),
    .bank_a_rdata     (bank_a_rdata),
    .bank_b_enable    (bank_b_enable),
    .bank_b_address   (bank_b_address),
    .bank_b_wdata     (bank_b_wdata),
    .bank_b_rdata     (bank_b_rdata)
  );

  rcc_sram_2p u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .a_enable  (bank_a_enable[0]),
    .a_write   (bank_write[0]),
    .a_address (bank_a_address[0 +: BANK_ADDR_BITS]),
    .a_wdata   (bank_a_wdata[0 +: 32]),
    .a_rdata   (bank_a_rdata[0 +: 32]),
    .b_enable  (bank_b_enable[0]),
    .b_write   (bank_write[0]),
    .b_address (bank_b_address[0 +: BANK_ADDR_BITS]),
    .b_wdata   (bank_b_wdata[0 +: 32]),
    .b_rdata   (bank_b_rdata[0 +: 32])
  );

  rcc_sram_2p u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .a_enable  (bank_a_enable[1]),
    .a_write   (bank_write[1]),
    .a_address (bank_a_address[BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .a_wdata   (bank_a_wdata[32 +: 32]),
    .a_rdata   (bank_a_rdata[32 +: 32]),
    .b_enable  (bank_b_enable[1]),
    .b_write   (bank_write[1]),
    .b_address (bank_b_address[BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .b_wdata   (bank_b_wdata[32 +: 32]),
    .b_rdata   (bank_b_rdata[32 +: 32])
  );

  rcc_sram_2p u_bank2 (
    .clk       (clk),
    .test_mode (test_mode),
    .a_enable  (bank_a_enable[2]),
    .a_write   (bank_write[2]),
    .a_address (bank_a_address[2*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .a_wdata   (bank_a_wdata[64 +: 32]),
    .a_rdata   (bank_a_rdata[64 +: 32]),
    .b_enable  (bank_b_enable[2]),
    .b_write   (bank_write[2]),
    .b_address (bank_b_address[2*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .b_wdata   (bank_b_wdata[64 +: 32]),
    .b_rdata   (bank_b_rdata[64 +: 32])
  );

  // Interpolation and spot ink
  logic [RGB_BITS-1:0] converted;

  rcc_interpolator u_interpolator (
    .clk          (clk),
    .rst_n        (rst_n),
    .weight_load  (stage_valid[4]),
    .weights      (located_weights),
    .first_bank   (first_bank),
    .spot_load    (stage_valid[5]),
    .spot         (spot_4),
    .product_load (stage_valid[6]),
    .node_words   (tbl_rdata),
    .sum_load     (stage_valid[7]),
    .convert_load (stage_valid[6+P]),
    .spot_points  (ref_spot_points),
    .converted    (converted)
  );

  // Line buffer and blur
  // The converted pixel is ready P cycles later than the line buffer slots allow, so
  // every line buffer and blur step runs one pixel period later to keep the slots.
  column_flags_t read_flags;
  column_flags_t column_flags;
  column_flags_t write_flags;

  assign read_flags = flags_stage[(3+2*P)/2];
  assign column_flags = flags_stage[(6+2*P)/2];
  assign write_flags = flags_stage[(4+3*P)/2];

  logic        line_enable;
  logic        line_write;
  logic [9:0]  line_address;
  logic [63:0] line_wdata;
  logic [63:0] line_rdata;
  logic        blurred_valid;
  logic        blurred_reserve;
  logic        blurred_fill;
  logic [BLUR_INDEX_BITS-1:0] blurred_fill_slot;
  logic [BLUR_INDEX_BITS-1:0] blur_write_index;
  logic        blurred_sof;
  logic [RGB_BITS-1:0] blurred_data;

  rcc_blur #(
    .BLUR_INDEX_BITS (BLUR_INDEX_BITS)
  ) u_blur (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .read_load         (stage_valid[3+2*P]),
    .read_skip         (read_flags.dummy),
    .read_first        (read_flags.first),
    .column_load       (stage_valid[6+2*P]),
    .converted         (converted),
    .column_first      (column_flags.first),
    .column_last       (column_flags.last),
    .column_top_row    (column_flags.top_row),
    .column_closing    (column_flags.closing),
    .column_produce    (column_flags.produce),
    .column_blur_sof   (column_flags.blur_sof),
    .write_load        (stage_valid[4+3*P]),
    .write_enable      (write_flags.real_column),
    .write_first       (write_flags.first),
    .blur_load         (stage_valid[8+2*P]),
    .line_enable       (line_enable),
    .line_write        (line_write),
    .line_address      (line_address),
    .line_wdata        (line_wdata),
    .line_rdata        (line_rdata),
    .seam_lo_out_valid (seam_lo_out_valid),
    .seam_lo_out_data  (seam_lo_out_data),
    .seam_hi_out_valid (seam_hi_out_valid),
    .seam_hi_out_data  (seam_hi_out_data),
    .seam_lo_in_valid  (seam_lo_in_valid),
    .seam_lo_in_data   (seam_lo_in_data),
    .seam_hi_in_valid  (seam_hi_in_valid),
    .seam_hi_in_data   (seam_hi_in_data),
    .centre_weight     (ref_blur_centre),
    .edge_weight       (ref_blur_edge),
    .corner_weight     (ref_blur_corner),
    .blur_valid        (blurred_valid),
    .blur_reserve      (blurred_reserve),
    .blur_fill         (blurred_fill),
    .blur_fill_slot    (blurred_fill_slot),
    .blur_write_index  (blur_write_index),
    .blur_sof          (blurred_sof),
    .blur_data         (blurred_data)
  );

  rcc_sram_1p u_line_buffer (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (line_enable),
    .write     (line_write),
    .address   (line_address),
    .wdata     (line_wdata),
    .rdata     (line_rdata)
  );

  // Blurred pixels toward u_compare
  logic                compare_blur_valid;
  logic                compare_blur_ready;
  logic                compare_blur_sof;
  logic [RGB_BITS-1:0] compare_blur_data;

  rcc_blur_fifo #(
    .DEPTH (BLUR_FIFO_DEPTH),
    .WIDTH (RGB_BITS + 1)
  ) u_blur_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .write_valid   (blurred_valid),
    .write_data    ({blurred_sof, blurred_data}),
    .reserve_valid (blurred_reserve),
    .write_index   (blur_write_index),
    .fill_valid    (blurred_fill),
    .fill_index    (blurred_fill_slot),
    .read_valid    (compare_blur_valid),
    .read_ready    (compare_blur_ready),
    .read_data     ({compare_blur_sof, compare_blur_data})
  );

  assign blur_pop = compare_blur_valid && compare_blur_ready;

  // The frame's first pixel reaches u_compare in the cycle its copy is taken, so it
  // gets the pending values directly.
  logic [11:0] compare_frame_height;
  logic [9:0]  compare_tile_width;
  logic [7:0]  compare_tile_height;
  logic [7:0]  compare_threshold;

  always_comb begin
    if (take && head_sof) begin
      compare_frame_height = pending_frame_height;
      compare_tile_width = pending_tile_width;
      compare_tile_height = pending_tile_height;
      compare_threshold = pending_threshold;
    end else begin
      compare_frame_height = ref_frame_height_q;
      compare_tile_width = ref_tile_width_q;
      compare_tile_height = ref_tile_height_q;
      compare_threshold = ref_threshold_q;
    end
  end

  rcc_compare u_compare (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .ref_pixel_valid  (take),
    .ref_pixel_sof    (head_sof),
    .ref_pixel_data   (head_data[REF_PIXEL_BITS-1:0]),
    .ref_frame_height (compare_frame_height),
    .ref_tile_width   (compare_tile_width),
    .ref_tile_height  (compare_tile_height),
    .ref_threshold    (compare_threshold),
    .blur_valid       (compare_blur_valid),
    .blur_ready       (compare_blur_ready),
    .blur_sof         (compare_blur_sof),
    .blur_data        (compare_blur_data),
    .cam_valid        (cam_valid),
    .cam_ready        (cam_ready),
    .cam_data         (cam_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .sum_valid        (sum_valid),
    .sum_ready        (sum_ready),
    .sum_data         (sum_data),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_data         (smp_data)
  );

  // Chains are inserted by the flow
  assign scan_out = 2'b00;

endmodule
