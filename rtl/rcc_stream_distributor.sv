// Reference and camera input side of the top. We count beats of both streams to keep the
// reference between one line plus 2 and one line plus 32 beats ahead of the camera, track
// frames with the frame height taken at each frame's first reference beat, and pair the
// beats so that all four lanes receive local column j in the same cycle.
module rcc_stream_distributor
  import rcc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // Stream pins
  input  logic                        ref_valid,
  output logic                        ref_ready,
  input  logic [79:0]                 ref_data,
  input  logic                        cam_valid,
  output logic                        cam_ready,
  input  logic [59:0]                 cam_data,

  // Configuration and status
  input  logic                        run,
  input  logic                        frame_start_allowed,
  input  logic [11:0]                 frame_height,
  output logic                        ref_busy,
  output logic                        cam_busy,
  output logic [15:0]                 frame_count,
  output logic                        cfg_hold,

  // Lanes
  output logic [3:0]                  lane_ref_valid,
  input  logic [3:0]                  lane_ref_ready,
  output logic [3:0]                  lane_ref_sof,
  output logic [4*REF_PIXEL_BITS-1:0] lane_ref_data,
  output logic [3:0]                  lane_cam_valid,
  input  logic [3:0]                  lane_cam_ready,
  output logic [4*RGB_BITS-1:0]       lane_cam_data
);

  localparam int LINE_BEATS = 2 * LANE_COLUMNS;
  localparam logic [11:0] REF_LEAD_LIMIT = 12'(LINE_BEATS + 32);
  localparam logic [11:0] CAM_LEAD_MIN = 12'(LINE_BEATS + 2);
  localparam logic [10:0] LAST_BEAT = 11'(LINE_BEATS - 1);
  localparam int REF_LANE_BITS = REF_PIXEL_BITS + 1;

  logic        ref_take;
  logic        cam_take;

  // Reference position
  logic [10:0] ref_beat;
  logic [11:0] ref_row;
  logic [11:0] ref_last_row;
  logic        ref_in_frame;
  logic        ref_at_end;
  logic        ref_first;
  logic        ref_last;
  logic        ref_in_frame_next;

  assign ref_take = ref_valid && ref_ready;
  assign ref_at_end = (ref_beat == LAST_BEAT) && (ref_row == ref_last_row);
  assign ref_first = ref_take && !ref_in_frame;
  assign ref_last = ref_take && ref_in_frame && ref_at_end;
  assign ref_in_frame_next = ref_first || (ref_in_frame && !ref_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_beat <= '0;
      ref_row <= '0;
      ref_last_row <= '0;
      ref_in_frame <= 1'b0;
    end else begin
      ref_in_frame <= ref_in_frame_next;

      if (ref_first) begin
        ref_last_row <= frame_height - 12'd1;
      end

      if (ref_take) begin
        if (ref_beat == LAST_BEAT) begin
          ref_beat <= '0;
          ref_row <= ref_last ? 12'd0 : ref_row + 12'd1;
        end else begin
          ref_beat <= ref_beat + 11'd1;
        end
      end
    end
  end

  // Camera position
  logic [10:0] cam_beat;
  logic [11:0] cam_row;
  logic [11:0] cam_last_row;
  logic        cam_in_frame;
  logic        cam_at_end;
  logic        cam_last;

  assign cam_take = cam_valid && cam_ready;
  assign cam_at_end = (cam_beat == LAST_BEAT) && (cam_row == cam_last_row);
  assign cam_last = cam_take && cam_in_frame && cam_at_end;

  // The camera starts a frame only while the reference of that frame is in progress,
  // so the reference side still holds the right last row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cam_beat <= '0;
      cam_row <= '0;
      cam_last_row <= '0;
      cam_in_frame <= 1'b0;
      frame_count <= '0;
    end else begin
      if (cam_take && !cam_in_frame) begin
        cam_last_row <= ref_last_row;
        cam_in_frame <= 1'b1;
      end else if (cam_last) begin
        cam_in_frame <= 1'b0;
      end

      if (cam_take) begin
        if (cam_beat == LAST_BEAT) begin
          cam_beat <= '0;
          cam_row <= cam_last ? 12'd0 : cam_row + 12'd1;
        end else begin
          cam_beat <= cam_beat + 11'd1;
        end
      end

      if (cam_last) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // Lead of the reference over the camera
  logic [11:0] lead;
  logic [11:0] lead_next;
  logic        ref_complete;
  logic        ref_complete_next;

  assign lead_next = lead + 12'(ref_take) - 12'(cam_take);
  assign ref_complete_next = ref_last || (ref_complete && !cam_last);

  // Ready flops
  logic ref_room_next;
  logic cam_room_next;
  logic ref_ready_next;
  logic cam_ready_next;

  assign ref_ready_next = ref_room_next
                       && (lead_next < REF_LEAD_LIMIT)
                       && (ref_in_frame_next || (run && frame_start_allowed));
  assign cam_ready_next = cam_room_next && ((lead_next >= CAM_LEAD_MIN) || ref_complete_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= '0;
      ref_complete <= 1'b0;
      ref_ready <= 1'b0;
      cam_ready <= 1'b0;
    end else begin
      lead <= lead_next;
      ref_complete <= ref_complete_next;
      ref_ready <= ref_ready_next;
      cam_ready <= cam_ready_next;
    end
  end

  // Beat pairing
  logic                       ref_column_zero;
  logic [2*REF_LANE_BITS-1:0] ref_beat_data;
  logic [4*REF_LANE_BITS-1:0] ref_lane_word;

  // Beats 0 and 1 of a frame both carry column 0, so both halves of each get the mark.
  assign ref_column_zero = !ref_in_frame || (ref_row == 12'd0 && ref_beat == 11'd1);
  assign ref_beat_data = {ref_column_zero, ref_data[79:40], ref_column_zero, ref_data[39:0]};

  rcc_beat_pairing #(
    .LANE_BITS(REF_LANE_BITS)
  ) u_ref_pairing (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .take      (ref_take),
    .take_odd  (ref_beat[0]),
    .take_data (ref_beat_data),
    .room_next (ref_room_next),
    .lane_valid(lane_ref_valid),
    .lane_ready(lane_ref_ready),
    .lane_data (ref_lane_word)
  );

  for (genvar k = 0; k < 4; k++) begin : g_ref_lane
    assign lane_ref_sof[k] = ref_lane_word[k*REF_LANE_BITS + REF_PIXEL_BITS];
    assign lane_ref_data[k*REF_PIXEL_BITS +: REF_PIXEL_BITS] = ref_lane_word[k*REF_LANE_BITS +: REF_PIXEL_BITS];
  end

  rcc_beat_pairing #(
    .LANE_BITS(RGB_BITS)
  ) u_cam_pairing (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .take      (cam_take),
    .take_odd  (cam_beat[0]),
    .take_data (cam_data),
    .room_next (cam_room_next),
    .lane_valid(lane_cam_valid),
    .lane_ready(lane_cam_ready),
    .lane_data (lane_cam_data)
  );

  // Configuration hold
  // Lane configuration writes wait from a frame's first reference beat until the frame's
  // first camera beat. A lane copies its registers only when its front takes the first
  // column out of its input buffer, which can be long after the column entered it, and
  // by the first camera beat a line of the frame has been handed to every lane.
  logic sof_entered;

  assign sof_entered = cam_take && !cam_in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hold <= 1'b0;
    end else if (ref_first) begin
      cfg_hold <= 1'b1;
    end else if (sof_entered) begin
      cfg_hold <= 1'b0;
    end
  end

  // Status
  assign ref_busy = ref_in_frame;
  assign cam_busy = cam_in_frame;

endmodule
