// Specification of rcc_refit_multiplier for make refit-equiv, which proves the RTL multiplier against it and then stands it in for the RTL one.
module rcc_refit_multiplier
  import rcc_pkg::*;
(
  input  logic [WEIGHT_BITS-1:0]       weight,
  input  logic signed [CHANNEL_BITS:0] factor,
  output logic signed [20:0]           product
);

  assign product = $signed({1'b0, weight}) * factor;

endmodule
