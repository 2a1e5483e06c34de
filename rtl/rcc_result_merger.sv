// Lane results to result beats: {lane 1, lane 0} then {lane 3, lane 2}
module rcc_result_merger (
  input  logic        clk,
  input  logic        rst_n,

  // Lanes
  input  logic [3:0]  lane_valid,
  output logic [3:0]  lane_ready,
  input  logic [35:0] lane_data,

  // Result pins
  output logic        res_valid,
  input  logic        res_ready,
  output logic [17:0] res_data
);

  // Lane skid buffers
  // A pair's ready would otherwise run from one lane's valid pin back to both lanes in one
  // cycle, so every lane ends at a register in the spine and gets its ready from a flop.
  logic [3:0]  held_valid;
  logic [3:0]  held_ready;
  logic [35:0] held_data;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    rcc_skid_buffer #(
      .WIDTH(9)
    ) u_skid (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (lane_valid[l]),
      .in_ready (lane_ready[l]),
      .in_data  (lane_data[l*9 +: 9]),
      .out_valid(held_valid[l]),
      .out_ready(held_ready[l]),
      .out_data (held_data[l*9 +: 9])
    );
  end

  // Beat pairing
  logic        odd_beat;
  logic        beat_valid;
  logic        beat_ready;
  logic [17:0] beat_data;
  logic        push;

  assign beat_valid = odd_beat ? (held_valid[2] && held_valid[3]) : (held_valid[0] && held_valid[1]);
  assign beat_data = odd_beat ? held_data[35:18] : held_data[17:0];
  assign push = beat_valid && beat_ready;
  assign held_ready = push ? (odd_beat ? 4'b1100 : 4'b0011) : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_beat <= 1'b0;
    end else if (push) begin
      odd_beat <= !odd_beat;
    end
  end

  rcc_skid_buffer #(
    .WIDTH(18)
  ) u_output (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (beat_valid),
    .in_ready (beat_ready),
    .in_data  (beat_data),
    .out_valid(res_valid),
    .out_ready(res_ready),
    .out_data (res_data)
  );

endmodule
