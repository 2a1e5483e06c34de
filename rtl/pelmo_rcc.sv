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

  // Clocks
  logic [4:0] group_clk;
  logic       clk_top;
  logic       clk_ahb;
  logic [3:0] clk_lane;

  rcc_shift_stagger u_stagger (
    .clk_shift(clk_shift),
    .scan_en  (scan_en),
    .group_clk(group_clk)
  );

  rcc_clock_mux u_clock_mux_pixel (
    .clk0   (clk_pixel),
    .clk1   (group_clk[0]),
    .select (test_mode),
    .clk_out(clk_top)
  );

  rcc_clock_mux u_clock_mux_fabric (
    .clk0   (clk_fabric),
    .clk1   (group_clk[0]),
    .select (test_mode),
    .clk_out(clk_ahb)
  );

  rcc_clock_mux u_clock_mux_lane0 (
    .clk0   (clk_pixel),
    .clk1   (group_clk[1]),
    .select (test_mode),
    .clk_out(clk_lane[0])
  );

  rcc_clock_mux u_clock_mux_lane1 (
    .clk0   (clk_pixel),
    .clk1   (group_clk[2]),
    .select (test_mode),
    .clk_out(clk_lane[1])
  );

  rcc_clock_mux u_clock_mux_lane2 (
    .clk0   (clk_pixel),
    .clk1   (group_clk[3]),
    .select (test_mode),
    .clk_out(clk_lane[2])
  );

  rcc_clock_mux u_clock_mux_lane3 (
    .clk0   (clk_pixel),
    .clk1   (group_clk[4]),
    .select (test_mode),
    .clk_out(clk_lane[3])
  );

  // Resets
  logic [3:0] rst_lane_n;
  logic       rst_top_n;
  logic       rst_ahb_n;

  rcc_pixel_reset u_pixel_reset (
    .clk        (clk_top),
    .rst_pixel_n(rst_pixel_n),
    .test_mode  (test_mode),
    .rst_lane_n (rst_lane_n),
    .rst_top_n  (rst_top_n)
  );

  rcc_fabric_reset u_fabric_reset (
    .clk         (clk_ahb),
    .rst_fabric_n(rst_fabric_n),
    .test_mode   (test_mode),
    .rst_n       (rst_ahb_n)
  );

  // Lane signals
  logic [3:0]                     lane_ref_valid;
  logic [3:0]                     lane_ref_ready;
  logic [3:0]                     lane_ref_sof;
  logic [4*REF_PIXEL_BITS-1:0]    lane_ref_data;
  logic [3:0]                     lane_cam_valid;
  logic [3:0]                     lane_cam_ready;
  logic [4*RGB_BITS-1:0]          lane_cam_data;
  logic [3:0]                     lane_res_valid;
  logic [3:0]                     lane_res_ready;
  logic [35:0]                    lane_res_data;
  logic [3:0]                     lane_sum_valid;
  logic [3:0]                     lane_sum_ready;
  logic [4*LANE_SUMMARY_BITS-1:0] lane_sum_data;
  logic [3:0]                     lane_smp_valid;
  logic [3:0]                     lane_smp_ready;
  logic [4*SAMPLE_BITS-1:0]       lane_smp_data;
  logic [3:0]                     seam_lo_out_valid;
  logic [4*COLUMN_BITS-1:0]       seam_lo_out_data;
  logic [3:0]                     seam_hi_out_valid;
  logic [4*COLUMN_BITS-1:0]       seam_hi_out_data;
  logic [3:0]                     seam_lo_in_valid;
  logic [4*COLUMN_BITS-1:0]       seam_lo_in_data;
  logic [3:0]                     seam_hi_in_valid;
  logic [4*COLUMN_BITS-1:0]       seam_hi_in_data;
  logic [3:0]                     tbl_valid;
  logic                           tbl_write;
  logic [4:0]                     tbl_en;
  logic [9:0]                     tbl_bank;
  logic [5*BANK_ADDR_BITS-1:0]    tbl_addr;
  logic [5*RGB_BITS-1:0]          tbl_wdata;
  logic [4*192-1:0]               tbl_rdata;
  logic                           cfg_valid;
  logic [CFG_ADDR_BITS-1:0]       cfg_addr;
  logic [CFG_DATA_BITS-1:0]       cfg_data;

  // Control and status
  logic        run;
  logic        refit_enable;
  logic [2:0]  refit_shift;
  logic [11:0] frame_height;
  logic [1:0]  table_lane;
  logic        frame_start_allowed;
  logic        ref_busy;
  logic        cam_busy;
  logic [15:0] frame_count;
  logic [31:0] sample_count;
  logic        cfg_hold;

  // Streams
  rcc_stream_distributor u_distributor (
    .clk                (clk_top),
    .rst_n              (rst_top_n),
    .test_mode          (test_mode),
    .ref_valid          (ref_valid),
    .ref_ready          (ref_ready),
    .ref_data           (ref_data),
    .cam_valid          (cam_valid),
    .cam_ready          (cam_ready),
    .cam_data           (cam_data),
    .run                (run),
    .frame_start_allowed(frame_start_allowed),
    .frame_height       (frame_height),
    .ref_busy           (ref_busy),
    .cam_busy           (cam_busy),
    .frame_count        (frame_count),
    .cfg_hold           (cfg_hold),
    .lane_ref_valid     (lane_ref_valid),
    .lane_ref_ready     (lane_ref_ready),
    .lane_ref_sof       (lane_ref_sof),
    .lane_ref_data      (lane_ref_data),
    .lane_cam_valid     (lane_cam_valid),
    .lane_cam_ready     (lane_cam_ready),
    .lane_cam_data      (lane_cam_data)
  );

  rcc_seam_router u_seam_router (
    .clk         (clk_top),
    .rst_n       (rst_top_n),
    .lo_out_valid(seam_lo_out_valid),
    .lo_out_data (seam_lo_out_data),
    .hi_out_valid(seam_hi_out_valid),
    .hi_out_data (seam_hi_out_data),
    .lo_in_valid (seam_lo_in_valid),
    .lo_in_data  (seam_lo_in_data),
    .hi_in_valid (seam_hi_in_valid),
    .hi_in_data  (seam_hi_in_data)
  );

  rcc_result_merger u_result_merger (
    .clk       (clk_top),
    .rst_n     (rst_top_n),
    .lane_valid(lane_res_valid),
    .lane_ready(lane_res_ready),
    .lane_data (lane_res_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  rcc_summary_merger u_summary_merger (
    .clk       (clk_top),
    .rst_n     (rst_top_n),
    .test_mode (test_mode),
    .lane_valid(lane_sum_valid),
    .lane_ready(lane_sum_ready),
    .lane_data (lane_sum_data),
    .sum_valid (sum_valid),
    .sum_ready (sum_ready),
    .sum_data  (sum_data)
  );

  // Register access
  logic        req;
  logic        held_write;
  logic        held_table;
  logic [11:0] held_index;
  logic [31:0] held_wdata;
  logic        pixel_ack;
  logic        pixel_busy;
  logic        pixel_up;
  logic [31:0] pixel_rdata;

  rcc_ahb_slave u_ahb_slave (
    .clk          (clk_ahb),
    .rst_n        (rst_ahb_n),
    .rst_fabric_n (rst_fabric_n),
    .rst_pixel_n  (rst_pixel_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .req          (req),
    .held_write   (held_write),
    .held_table   (held_table),
    .held_index   (held_index),
    .held_wdata   (held_wdata),
    .pixel_ack    (pixel_ack),
    .pixel_busy   (pixel_busy),
    .pixel_up     (pixel_up),
    .pixel_rdata  (pixel_rdata)
  );

  logic                table_request;
  logic                table_write;
  logic [11:0]         table_node;
  logic [RGB_BITS-1:0] table_wdata;
  logic                table_accept;
  logic                table_done;
  logic [RGB_BITS-1:0] table_rdata;

  rcc_register_file u_register_file (
    .clk                (clk_top),
    .rst_n              (rst_top_n),
    .req                (req),
    .held_write         (held_write),
    .held_table         (held_table),
    .held_index         (held_index),
    .held_wdata         (held_wdata),
    .ack                (pixel_ack),
    .busy               (pixel_busy),
    .up                 (pixel_up),
    .rdata              (pixel_rdata),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_node         (table_node),
    .table_wdata        (table_wdata),
    .table_accept       (table_accept),
    .table_done         (table_done),
    .table_rdata        (table_rdata),
    .run                (run),
    .refit_enable       (refit_enable),
    .refit_shift        (refit_shift),
    .frame_height       (frame_height),
    .table_lane         (table_lane),
    .frame_start_allowed(frame_start_allowed),
    .ref_busy           (ref_busy),
    .cam_busy           (cam_busy),
    .frame_count        (frame_count),
    .sample_count       (sample_count),
    .cfg_hold           (cfg_hold),
    .cfg_valid          (cfg_valid),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data)
  );

  // Refit
  rcc_refit_engine u_refit (
    .clk          (clk_top),
    .rst_n        (rst_top_n),
    .test_mode    (test_mode),
    .refit_enable (refit_enable),
    .refit_shift  (refit_shift),
    .table_lane   (table_lane),
    .sample_count (sample_count),
    .smp_valid    (lane_smp_valid),
    .smp_ready    (lane_smp_ready),
    .smp_data     (lane_smp_data),
    .table_request(table_request),
    .table_write  (table_write),
    .table_node   (table_node),
    .table_wdata  (table_wdata),
    .table_accept (table_accept),
    .table_done   (table_done),
    .table_rdata  (table_rdata),
    .tbl_valid    (tbl_valid),
    .tbl_write    (tbl_write),
    .tbl_en       (tbl_en),
    .tbl_bank     (tbl_bank),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata)
  );

  // Lanes
  // Chains 8 and 9 of the top are tied low here and joined by the scan insertion.
  logic [7:0] lane_scan_out;

  assign scan_out = {2'b00, lane_scan_out};

  rcc_lane u_lane0 (
    .clk              (clk_lane[0]),
    .rst_n            (rst_lane_n[0]),
    .ref_valid        (lane_ref_valid[0]),
    .ref_ready        (lane_ref_ready[0]),
    .ref_sof          (lane_ref_sof[0]),
    .ref_data         (lane_ref_data[0*REF_PIXEL_BITS +: REF_PIXEL_BITS]),
    .cam_valid        (lane_cam_valid[0]),
    .cam_ready        (lane_cam_ready[0]),
    .cam_data         (lane_cam_data[0*RGB_BITS +: RGB_BITS]),
    .res_valid        (lane_res_valid[0]),
    .res_ready        (lane_res_ready[0]),
    .res_data         (lane_res_data[0*9 +: 9]),
    .sum_valid        (lane_sum_valid[0]),
    .sum_ready        (lane_sum_ready[0]),
    .sum_data         (lane_sum_data[0*LANE_SUMMARY_BITS +: LANE_SUMMARY_BITS]),
    .smp_valid        (lane_smp_valid[0]),
    .smp_ready        (lane_smp_ready[0]),
    .smp_data         (lane_smp_data[0*SAMPLE_BITS +: SAMPLE_BITS]),
    .seam_lo_out_valid(seam_lo_out_valid[0]),
    .seam_lo_out_data (seam_lo_out_data[0*COLUMN_BITS +: COLUMN_BITS]),
    .seam_hi_out_valid(seam_hi_out_valid[0]),
    .seam_hi_out_data (seam_hi_out_data[0*COLUMN_BITS +: COLUMN_BITS]),
    .seam_lo_in_valid (seam_lo_in_valid[0]),
    .seam_lo_in_data  (seam_lo_in_data[0*COLUMN_BITS +: COLUMN_BITS]),
    .seam_hi_in_valid (seam_hi_in_valid[0]),
    .seam_hi_in_data  (seam_hi_in_data[0*COLUMN_BITS +: COLUMN_BITS]),
    .tbl_valid        (tbl_valid[0]),
    .tbl_write        (tbl_write),
    .tbl_en           (tbl_en),
    .tbl_bank         (tbl_bank),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata        (tbl_rdata[0*192 +: 192]),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2*0 +: 2]),
    .scan_out         (lane_scan_out[2*0 +: 2])
  );

  rcc_lane u_lane1 (
    .clk              (clk_lane[1]),
    .rst_n            (rst_lane_n[1]),
    .ref_valid        (lane_ref_valid[1]),
    .ref_ready        (lane_ref_ready[1]),
    .ref_sof          (lane_ref_sof[1]),
    .ref_data         (lane_ref_data[1*REF_PIXEL_BITS +: REF_PIXEL_BITS]),
    .cam_valid        (lane_cam_valid[1]),
    .cam_ready        (lane_cam_ready[1]),
    .cam_data         (lane_cam_data[1*RGB_BITS +: RGB_BITS]),
    .res_valid        (lane_res_valid[1]),
    .res_ready        (lane_res_ready[1]),
    .res_data         (lane_res_data[1*9 +: 9]),
    .sum_valid        (lane_sum_valid[1]),
    .sum_ready        (lane_sum_ready[1]),
    .sum_data         (lane_sum_data[1*LANE_SUMMARY_BITS +: LANE_SUMMARY_BITS]),
    .smp_valid        (lane_smp_valid[1]),
    .smp_ready        (lane_smp_ready[1]),
    .smp_data         (lane_smp_data[1*SAMPLE_BITS +: SAMPLE_BITS]),
    .seam_lo_out_valid(seam_lo_out_valid[1]),
    .seam_lo_out_data (seam_lo_out_data[1*COLUMN_BITS +: COLUMN_BITS]),
    .seam_hi_out_valid(seam_hi_out_valid[1]),
    .seam_hi_out_data (seam_hi_out_data[1*COLUMN_BITS +: COLUMN_BITS]),
    .seam_lo_in_valid (seam_lo_in_valid[1]),
    .seam_lo_in_data  (seam_lo_in_data[1*COLUMN_BITS +: COLUMN_BITS]),
    .seam_hi_in_valid (seam_hi_in_valid[1]),
    .seam_hi_in_data  (seam_hi_in_data[1*COLUMN_BITS +: COLUMN_BITS]),
    .tbl_valid        (tbl_valid[1]),
    .tbl_write        (tbl_write),
    .tbl_en           (tbl_en),
    .tbl_bank         (tbl_bank),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata        (tbl_rdata[1*192 +: 192]),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2*1 +: 2]),
    .scan_out         (lane_scan_out[2*1 +: 2])
  );

  rcc_lane u_lane2 (
    .clk              (clk_lane[2]),
    .rst_n            (rst_lane_n[2]),
    .ref_valid        (lane_ref_valid[2]),
    .ref_ready        (lane_ref_ready[2]),
    .ref_sof          (lane_ref_sof[2]),
    .ref_data         (lane_ref_data[2*REF_PIXEL_BITS +: REF_PIXEL_BITS]),
    .cam_valid        (lane_cam_valid[2]),
    .cam_ready        (lane_cam_ready[2]),
    .cam_data         (lane_cam_data[2*RGB_BITS +: RGB_BITS]),
    .res_valid        (lane_res_valid[2]),
    .res_ready        (lane_res_ready[2]),
    .res_data         (lane_res_data[2*9 +: 9]),
    .sum_valid        (lane_sum_valid[2]),
    .sum_ready        (lane_sum_ready[2]),
    .sum_data         (lane_sum_data[2*LANE_SUMMARY_BITS +: LANE_SUMMARY_BITS]),
    .smp_valid        (lane_smp_valid[2]),
    .smp_ready        (lane_smp_ready[2]),
    .smp_data         (lane_smp_data[2*SAMPLE_BITS +: SAMPLE_BITS]),
    .seam_lo_out_valid(seam_lo_out_valid[2]),
    .seam_lo_out_data (seam_lo_out_data[2*COLUMN_BITS +: COLUMN_BITS]),
    .seam_hi_out_valid(seam_hi_out_valid[2]),
    .seam_hi_out_data (seam_hi_out_data[2*COLUMN_BITS +: COLUMN_BITS]),
    .seam_lo_in_valid (seam_lo_in_valid[2]),
    .seam_lo_in_data  (seam_lo_in_data[2*COLUMN_BITS +: COLUMN_BITS]),
    .seam_hi_in_valid (seam_hi_in_valid[2]),
    .seam_hi_in_data  (seam_hi_in_data[2*COLUMN_BITS +: COLUMN_BITS]),
    .tbl_valid        (tbl_valid[2]),
    .tbl_write        (tbl_write),
    .tbl_en           (tbl_en),
    .tbl_bank         (tbl_bank),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata        (tbl_rdata[2*192 +: 192]),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2*2 +: 2]),
    .scan_out         (lane_scan_out[2*2 +: 2])
  );

  rcc_lane u_lane3 (
    .clk              (clk_lane[3]),
    .rst_n            (rst_lane_n[3]),
    .ref_valid        (lane_ref_valid[3]),
    .ref_ready        (lane_ref_ready[3]),
    .ref_sof          (lane_ref_sof[3]),
    .ref_data         (lane_ref_data[3*REF_PIXEL_BITS +: REF_PIXEL_BITS]),
    .cam_valid        (lane_cam_valid[3]),
    .cam_ready        (lane_cam_ready[3]),
    .cam_data         (lane_cam_data[3*RGB_BITS +: RGB_BITS]),
    .res_valid        (lane_res_valid[3]),
    .res_ready        (lane_res_ready[3]),
    .res_data         (lane_res_data[3*9 +: 9]),
    .sum_valid        (lane_sum_valid[3]),
    .sum_ready        (lane_sum_ready[3]),
    .sum_data         (lane_sum_data[3*LANE_SUMMARY_BITS +: LANE_SUMMARY_BITS]),
    .smp_valid        (lane_smp_valid[3]),
    .smp_ready        (lane_smp_ready[3]),
    .smp_data         (lane_smp_data[3*SAMPLE_BITS +: SAMPLE_BITS]),
    .seam_lo_out_valid(seam_lo_out_valid[3]),
    .seam_lo_out_data (seam_lo_out_data[3*COLUMN_BITS +: COLUMN_BITS]),
    .seam_hi_out_valid(seam_hi_out_valid[3]),
    .seam_hi_out_data (seam_hi_out_data[3*COLUMN_BITS +: COLUMN_BITS]),
    .seam_lo_in_valid (seam_lo_in_valid[3]),
    .seam_lo_in_data  (seam_lo_in_data[3*COLUMN_BITS +: COLUMN_BITS]),
    .seam_hi_in_valid (seam_hi_in_valid[3]),
    .seam_hi_in_data  (seam_hi_in_data[3*COLUMN_BITS +: COLUMN_BITS]),
    .tbl_valid        (tbl_valid[3]),
    .tbl_write        (tbl_write),
    .tbl_en           (tbl_en),
    .tbl_bank         (tbl_bank),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata        (tbl_rdata[3*192 +: 192]),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2*3 +: 2]),
    .scan_out         (lane_scan_out[2*3 +: 2])
  );

endmodule
