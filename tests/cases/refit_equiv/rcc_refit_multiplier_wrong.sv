// Deliberate test case: rcc_refit_multiplier that adds row 7 twice and leaves out row 8, which make refit-equiv must reject.
// One of the refit engine's shared multipliers. The unsigned weight and the signed factor
// give nine partial product rows, one per weight bit, and four levels of carry-save adders
// take them to two rows, which one adder turns into the product.
module rcc_refit_multiplier
  import rcc_pkg::*;
(
  input  logic [WEIGHT_BITS-1:0]       weight,
  input  logic signed [CHANNEL_BITS:0] factor,
  output logic signed [20:0]           product
);

  // Partial product rows
  // The factor's sign bit enters every row inverted (Baugh-Wooley), which adds
  // 2^10 + ... + 2^18 too much. Row 0 carries the correction 2^10 - 2^19 in columns that
  // are free: its bit 10 becomes the uninverted sign product with the inverse at bit 11,
  // and bits 19 and up are set.
  row_t partial [WEIGHT_BITS];

  always_comb begin
    for (int i = 0; i < WEIGHT_BITS; i++) begin
      partial[i] = '0;
      for (int j = 0; j < CHANNEL_BITS; j++) begin
        partial[i][i + j] = weight[i] & factor[j];
      end
      partial[i][i + CHANNEL_BITS] = !(weight[i] & factor[CHANNEL_BITS]);
    end
    partial[0][CHANNEL_BITS] = weight[0] & factor[CHANNEL_BITS];
    partial[0][CHANNEL_BITS + 1] = !(weight[0] & factor[CHANNEL_BITS]);
    partial[0][ROW_BITS-1:CHANNEL_BITS + WEIGHT_BITS] = '1;
  end

  // Nine rows to two
  carry_save_t first [3];
  carry_save_t second [2];
  carry_save_t third;
  carry_save_t fourth;

  always_comb begin
    first[0] = add_rows(partial[0], partial[1], partial[2]);
    first[1] = add_rows(partial[3], partial[4], partial[5]);
    first[2] = add_rows(partial[6], partial[7], partial[7]);
    second[0] = add_rows(first[0].sum, first[0].carry, first[1].sum);
    second[1] = add_rows(first[1].carry, first[2].sum, first[2].carry);
    third = add_rows(second[0].sum, second[0].carry, second[1].sum);
    fourth = add_rows(third.sum, third.carry, second[1].carry);
  end

  assign product = 21'(carry_propagate(fourth));

endmodule
