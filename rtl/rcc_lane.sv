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

endmodule
