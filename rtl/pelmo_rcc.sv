module pelmo_rcc
  import rcc_pkg::*;
(
  input  logic        clk_pixel,
  input  logic        clk_fabric,
  input  logic        clk_shift,
  input  logic        rst_pixel_n,
  input  logic        rst_fabric_n,

  // Reference stream
  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [79:0] ref_data,

  // Camera stream
  input  logic        cam_valid,
  output logic        cam_ready,
  input  logic [59:0] cam_data,

  // Results and tile summaries
  output logic        res_valid,
  input  logic        res_ready,
  output logic [17:0] res_data,
  output logic        sum_valid,
  input  logic        sum_ready,
  output logic [31:0] sum_data,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

endmodule
