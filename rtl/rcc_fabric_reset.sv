// Fabric reset: asynchronous assertion, synchronized release
module rcc_fabric_reset (
  input  logic clk,
  input  logic rst_fabric_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synced_n;

  rcc_sync #(
    .STAGES(2)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_fabric_n),
    .in   (1'b1),
    .out  (synced_n)
  );

  assign rst_n = test_mode ? rst_fabric_n : synced_n;

endmodule
