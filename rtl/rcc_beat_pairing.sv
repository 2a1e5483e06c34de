// Joins beat 2j (lanes 0 and 1) with beat 2j+1 (lanes 2 and 3) and hands local column j
// to the four lane skid buffers in one cycle. A beat taken at the pin waits in the pin
// register, the even beat in the even register and the joined column in the pair
// register. The caller may take a beat only while room was 1 at the previous edge.
module rcc_beat_pairing #(
  parameter int LANE_BITS = 30
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // beats from the pin
  input  logic                   take,
  input  logic                   take_odd,
  input  logic [2*LANE_BITS-1:0] take_data,
  output logic                   room_next,

  // lane side
  output logic [3:0]             lane_valid,
  input  logic [3:0]             lane_ready,
  output logic [4*LANE_BITS-1:0] lane_data
);

  logic                   pin_valid;
  logic                   pin_odd;
  logic [2*LANE_BITS-1:0] pin_data;
  logic                   even_valid;
  logic [2*LANE_BITS-1:0] even_data;
  logic                   pair_valid;
  logic [4*LANE_BITS-1:0] pair_data;

  logic [3:0]             skid_ready;
  logic                   push;
  logic                   pin_move;
  logic                   pin_valid_next;
  logic                   even_valid_next;
  logic                   pair_valid_next;
  logic [2:0]             staged_next;

  // movement
  assign push = pair_valid && (&skid_ready);
  assign pin_move = pin_valid && (!pin_odd || !pair_valid || push);

  assign pin_valid_next = take || (pin_valid && !pin_move);
  assign even_valid_next = (pin_move && !pin_odd) || (even_valid && !(pin_move && pin_odd));
  assign pair_valid_next = (pin_move && pin_odd) || (pair_valid && !push);

  // Four beats of storage, so a beat taken at the next edge always finds a place.
  assign staged_next = 3'(pin_valid_next) + 3'(even_valid_next) + {pair_valid_next, 1'b0};
  assign room_next = staged_next < 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_odd <= 1'b0;
      pin_data <= '0;
      even_valid <= 1'b0;
      even_data <= '0;
      pair_valid <= 1'b0;
      pair_data <= '0;
    end else begin
      pin_valid <= pin_valid_next;
      even_valid <= even_valid_next;
      pair_valid <= pair_valid_next;

      if (take) begin
        pin_odd <= take_odd;
        pin_data <= take_data;
      end

      if (pin_move && !pin_odd) begin
        even_data <= pin_data;
      end

      if (pin_move && pin_odd) begin
        pair_data <= {pin_data, even_data};
      end
    end
  end

  // lane skid buffers
  for (genvar k = 0; k < 4; k++) begin : g_skid
    rcc_skid_buffer #(
      .WIDTH(LANE_BITS)
    ) u_skid (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (push),
      .in_ready (skid_ready[k]),
      .in_data  (pair_data[k*LANE_BITS +: LANE_BITS]),
      .out_valid(lane_valid[k]),
      .out_ready(lane_ready[k]),
      .out_data (lane_data[k*LANE_BITS +: LANE_BITS])
    );
  end

  // The assertions count from the first reset, since the state before it is
  // arbitrary: a netlist started from all ones fired single_ready before the
  // reset had reached the lanes. Nothing but the assertions reads this flop.
  //
  // The assertions are also off while test_mode is 1, since shift and capture
  // leave the flops arbitrary. The test procedure leaves test mode with the
  // resets low, so they resume once that reset ends. Synthesis builds this
  // flop before it purges it, so any change to it renames and reorders the
  // netlist.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) take |-> !(pin_valid && !pin_move));

endmodule
