// Seam columns between lanes, two register stages in the spine
module rcc_seam_router
  import rcc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Lane outputs
  input  logic [3:0]               lo_out_valid,
  input  logic [4*COLUMN_BITS-1:0] lo_out_data,
  input  logic [3:0]               hi_out_valid,
  input  logic [4*COLUMN_BITS-1:0] hi_out_data,

  // Lane inputs
  output logic [3:0]               lo_in_valid,
  output logic [4*COLUMN_BITS-1:0] lo_in_data,
  output logic [3:0]               hi_in_valid,
  output logic [4*COLUMN_BITS-1:0] hi_in_data
);

  // Route to each lane input
  // Local -1 of lanes 0 and 3 is the image edge, so those lanes get their own column back.
  logic [3:0]               lo_route_valid;
  logic [4*COLUMN_BITS-1:0] lo_route_data;
  logic [3:0]               hi_route_valid;
  logic [4*COLUMN_BITS-1:0] hi_route_data;

  assign lo_route_valid = {lo_out_valid[3], lo_out_valid[1], lo_out_valid[2], lo_out_valid[0]};
  assign lo_route_data = {lo_out_data[3*COLUMN_BITS +: COLUMN_BITS],
                          lo_out_data[1*COLUMN_BITS +: COLUMN_BITS],
                          lo_out_data[2*COLUMN_BITS +: COLUMN_BITS],
                          lo_out_data[0*COLUMN_BITS +: COLUMN_BITS]};
  assign hi_route_valid = {hi_out_valid[2], hi_out_valid[3], hi_out_valid[0], hi_out_valid[1]};
  assign hi_route_data = {hi_out_data[2*COLUMN_BITS +: COLUMN_BITS],
                          hi_out_data[3*COLUMN_BITS +: COLUMN_BITS],
                          hi_out_data[0*COLUMN_BITS +: COLUMN_BITS],
                          hi_out_data[1*COLUMN_BITS +: COLUMN_BITS]};

  // Two stages
  logic [3:0]               lo_stage_valid;
  logic [4*COLUMN_BITS-1:0] lo_stage_data;
  logic [3:0]               hi_stage_valid;
  logic [4*COLUMN_BITS-1:0] hi_stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lo_stage_valid <= '0;
      lo_stage_data <= '0;
      hi_stage_valid <= '0;
      hi_stage_data <= '0;
      lo_in_valid <= '0;
      lo_in_data <= '0;
      hi_in_valid <= '0;
      hi_in_data <= '0;
    end else begin
      lo_stage_valid <= lo_route_valid;
      lo_stage_data <= lo_route_data;
      hi_stage_valid <= hi_route_valid;
      hi_stage_data <= hi_route_data;
      lo_in_valid <= lo_stage_valid;
      lo_in_data <= lo_stage_data;
      hi_in_valid <= hi_stage_valid;
      hi_in_data <= hi_stage_data;
    end
  end

endmodule
