// rcc_compare with every result waiting for a busy refit sampler, as before the stall mend, and the
// test_mode port of the current stage: a bad input for make bench-selftest
// Compare side of the lane
//
// Each blurred reference pixel is joined in order with its camera pixel, and
// the pair goes through the shared Lab converter on two consecutive cycles,
// reference first. Delta-E, the flag and the tile statistics follow in one
// pipeline that stalls as a whole when a result, a summary or a refit sample
// cannot leave. Beside it, the reference side tracks tile flatness and holds
// refit candidates until the compare side reaches their tiles.

module rcc_compare
  import rcc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         scan_en,

  input  logic                         ref_pixel_valid,
  input  logic                         ref_pixel_sof,
  input  logic [REF_PIXEL_BITS-1:0]    ref_pixel_data,

  input  logic [11:0]                  ref_frame_height,
  input  logic [9:0]                   ref_tile_width,
  input  logic [7:0]                   ref_tile_height,
  input  logic [7:0]                   ref_threshold,

  input  logic                         blur_valid,
  output logic                         blur_ready,
  input  logic                         blur_sof,
  input  logic [RGB_BITS-1:0]          blur_data,

  input  logic                         cam_valid,
  output logic                         cam_ready,
  input  logic [RGB_BITS-1:0]          cam_data,

  output logic                         res_valid,
  input  logic                         res_ready,
  output logic [8:0]                   res_data,
  output logic                         sum_valid,
  input  logic                         sum_ready,
  output logic [LANE_SUMMARY_BITS-1:0] sum_data,
  output logic                         smp_valid,
  input  logic                         smp_ready,
  output logic [SAMPLE_BITS-1:0]       smp_data
);

  // Tile columns per strip. Other widths are not allowed by the register
  // map and give zero.
  function automatic logic [5:0] tiles_per_row(input logic [9:0] width);
    case (width)
      10'd25:   return 6'd40;
      10'd40:   return 6'd25;
      10'd50:   return 6'd20;
      10'd100:  return 6'd10;
      10'd125:  return 6'd8;
      10'd200:  return 6'd5;
      10'd250:  return 6'd4;
      10'd500:  return 6'd2;
      10'd1000: return 6'd1;
      default:  return 6'd0;
    endcase
  endfunction

  // Reference-side configuration
  logic [9:0] ref_last_column;
  logic [5:0] ref_last_tile;
  logic [7:0] ref_last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_last_column <= 10'd39;
      ref_last_tile <= 6'd24;
      ref_last_row <= 8'd39;
    end else begin
      ref_last_column <= ref_tile_width - 10'd1;
      ref_last_tile <= tiles_per_row(ref_tile_width) - 6'd1;
      ref_last_row <= ref_tile_height - 8'd1;
    end
  end

  // Reference side
  logic                  take_valid;
  logic [5:0]            take_tile;
  logic [4*INK_BITS-1:0] take_cmyk;

  rcc_tile_flatness u_flatness (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pixel_valid (ref_pixel_valid),
    .pixel_sof   (ref_pixel_sof),
    .pixel_data  (ref_pixel_data),
    .last_column (ref_last_column),
    .last_tile   (ref_last_tile),
    .last_row    (ref_last_row),
    .take_valid  (take_valid),
    .take_tile   (take_tile),
    .take_cmyk   (take_cmyk)
  );

  // Input registers
  logic                advance;
  logic                phase;
  logic                issue_blur;
  logic                issue_camera;
  logic                pipeline_empty;

  logic                blur_full;
  logic                blur_first;
  logic [RGB_BITS-1:0] blur_pixel;
  logic                cam_full;
  logic [RGB_BITS-1:0] cam_pixel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blur_full <= 1'b0;
      blur_ready <= 1'b0;
      blur_first <= 1'b0;
      blur_pixel <= '0;
    end else begin
      blur_full <= (blur_full && !issue_blur) || (blur_valid && blur_ready);
      blur_ready <= !((blur_full && !issue_blur) || (blur_valid && blur_ready));
      if (blur_valid && blur_ready) begin
        blur_first <= blur_sof;
        blur_pixel <= blur_data;
      end
    end
  end

  // The camera side needs two entries, because its pixel is consumed one
  // cycle after the blurred one and the next camera pixel must already be
  // waiting when the next pair is joined.
  rcc_skid_buffer #(
    .WIDTH (RGB_BITS)
  ) u_camera_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cam_valid),
    .in_ready  (cam_ready),
    .in_data   (cam_data),
    .out_valid (cam_full),
    .out_ready (issue_camera),
    .out_data  (cam_pixel)
  );

  // Join and issue. A frame's first pair waits for an empty pipeline, so
  // every stage works with one frame's configuration.
  logic frame_start;

  assign issue_blur = advance && !phase && blur_full && cam_full && (!blur_first || pipeline_empty);
  assign issue_camera = advance && phase;
  assign frame_start = issue_blur && blur_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else if (issue_blur) begin
      phase <= 1'b1;
    end else if (issue_camera) begin
      phase <= 1'b0;
    end
  end

  // Compare-side configuration
  logic [9:0]  last_column;
  logic [5:0]  last_tile;
  logic [7:0]  last_row;
  logic [11:0] last_frame_row;
  logic [7:0]  threshold;
  logic        config_clk;

  rcc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (frame_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      last_column <= 10'd39;
      last_tile <= 6'd24;
      last_row <= 8'd39;
      last_frame_row <= 12'd7;
      threshold <= 8'd16;
    end else begin
      last_column <= ref_tile_width - 10'd1;
      last_tile <= tiles_per_row(ref_tile_width) - 6'd1;
      last_row <= ref_tile_height - 8'd1;
      last_frame_row <= ref_frame_height - 12'd1;
      threshold <= ref_threshold;
    end
  end

  // Camera mean over positions 1 to 16 of the tile row two above the bottom
  logic [9:0]  join_column;
  logic [5:0]  join_tile;
  logic [7:0]  join_row;

  rcc_tile_position u_join_position (
    .clk         (clk),
    .rst_n       (rst_n),
    .step        (issue_blur),
    .restart     (blur_full && blur_first),
    .last_column (last_column),
    .last_tile   (last_tile),
    .last_row    (last_row),
    .column      (join_column),
    .tile        (join_tile),
    .row         (join_row),
    .column_last (),
    .row_last    ()
  );

  logic                mean_window;
  logic                mean_last;
  logic [13:0]         sum_r;
  logic [13:0]         sum_g;
  logic [13:0]         sum_b;
  logic [13:0]         total_r;
  logic [13:0]         total_g;
  logic [13:0]         total_b;
  logic [13:0]         cam_r;
  logic [13:0]         cam_g;
  logic [13:0]         cam_b;
  logic                mean_valid;
  logic [RGB_BITS-1:0] mean_rgb;
  logic                sum_clk;

  assign mean_window = join_row == last_row - 8'd1 && join_column != '0 && join_column <= 10'd16;
  assign mean_last = join_column == 10'd16;

  assign cam_r = 14'(cam_pixel[3*CHANNEL_BITS-1:2*CHANNEL_BITS]);
  assign cam_g = 14'(cam_pixel[2*CHANNEL_BITS-1:CHANNEL_BITS]);
  assign cam_b = 14'(cam_pixel[CHANNEL_BITS-1:0]);

  // The rounding constant 8 enters with the first pixel
  assign total_r = (join_column == 10'd1 ? 14'd8 : sum_r) + cam_r;
  assign total_g = (join_column == 10'd1 ? 14'd8 : sum_g) + cam_g;
  assign total_b = (join_column == 10'd1 ? 14'd8 : sum_b) + cam_b;

  rcc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      ((issue_blur && mean_window && !mean_last) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      sum_r <= '0;
      sum_g <= '0;
      sum_b <= '0;
    end else begin
      sum_r <= total_r;
      sum_g <= total_g;
      sum_b <= total_b;
    end
  end

  // The finished mean goes to the candidates one cycle after its issue, to
  // keep the compare stall out of the candidate registers. The sums, the
  // camera pixel (popped one cycle after the blurred one) and the tile all
  // hold through that cycle, because position 16 is never a tile's last.
  // The mean has its own adders, so that the first-pixel select (and the
  // frame restart behind it) stays off this path.
  logic [13:0] mean_r;
  logic [13:0] mean_g;
  logic [13:0] mean_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mean_valid <= 1'b0;
    end else begin
      mean_valid <= issue_blur && mean_window && mean_last;
    end
  end

  assign mean_r = sum_r + cam_r;
  assign mean_g = sum_g + cam_g;
  assign mean_b = sum_b + cam_b;
  assign mean_rgb = {mean_r[13:4], mean_g[13:4], mean_b[13:4]};

  // Lab conversion, reference then camera
  logic               lab_busy;
  logic               lab_valid;
  logic               lab_camera;
  logic [8:0]         lab_l;
  logic signed [11:0] lab_a;
  logic signed [10:0] lab_b;

  rcc_lab_converter u_lab (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .in_valid   (issue_blur || issue_camera),
    .in_camera  (phase),
    .in_rgb     (phase ? cam_pixel : blur_pixel),
    .busy       (lab_busy),
    .out_valid  (lab_valid),
    .out_camera (lab_camera),
    .out_l      (lab_l),
    .out_a      (lab_a),
    .out_b      (lab_b)
  );

  // Delta-E and flag
  logic       delta_busy;
  logic       result_valid;
  logic [7:0] result_delta;
  logic       result_flag;

  rcc_delta_e u_delta_e (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .threshold (threshold),
    .in_valid  (lab_valid),
    .in_camera (lab_camera),
    .in_l      (lab_l),
    .in_a      (lab_a),
    .in_b      (lab_b),
    .busy      (delta_busy),
    .out_valid (result_valid),
    .out_delta (result_delta),
    .out_flag  (result_flag)
  );

  assign pipeline_empty = !phase && !lab_busy && !delta_busy;

  // Tile statistics
  logic                         leave;
  logic [5:0]                   tile;
  logic                         tile_end;
  logic                         tile_clean;
  logic [LANE_SUMMARY_BITS-1:0] summary;

  rcc_tile_statistics u_statistics (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .restart        (frame_start),
    .step           (leave),
    .delta          (result_delta),
    .flag           (result_flag),
    .last_column    (last_column),
    .last_tile      (last_tile),
    .last_row       (last_row),
    .last_frame_row (last_frame_row),
    .tiles          (last_tile + 6'd1),
    .tile           (tile),
    .tile_end       (tile_end),
    .tile_clean     (tile_clean),
    .summary        (summary)
  );

  // Candidates
  logic                  pass_hit;
  logic                  pass_mean_ready;
  logic [4*INK_BITS-1:0] pass_cmyk;
  logic [RGB_BITS-1:0]   pass_mean;

  rcc_refit_candidates u_candidates (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .take_valid      (take_valid),
    .take_tile       (take_tile),
    .take_cmyk       (take_cmyk),
    .mean_valid      (mean_valid),
    .mean_tile       (join_tile),
    .mean_rgb        (mean_rgb),
    .pass_valid      (leave && tile_end),
    .pass_tile       (tile),
    .pass_hit        (pass_hit),
    .pass_mean_ready (pass_mean_ready),
    .pass_cmyk       (pass_cmyk),
    .pass_mean       (pass_mean)
  );

  // Outputs
  logic result_ready;
  logic summary_ready;
  logic sampler_busy;
  logic sample_start;

  assign advance = !result_valid || (result_ready && (summary_ready || !tile_end) && !sampler_busy);
  assign leave = result_valid && advance;
  assign sample_start = leave && tile_end && pass_hit && pass_mean_ready && tile_clean;

  rcc_skid_buffer #(
    .WIDTH (9)
  ) u_result_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (leave),
    .in_ready  (result_ready),
    .in_data   ({result_flag, result_delta}),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  (res_data)
  );

  // A tile has at least 25 pixels, so one summary register is enough. Only the tile's
  // last result waits for it.
  assign summary_ready = !sum_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_data <= '0;
    end else if (leave && tile_end) begin
      sum_valid <= 1'b1;
      sum_data <= summary;
    end else if (sum_ready) begin
      sum_valid <= 1'b0;
    end
  end

  rcc_refit_sampler u_sampler (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .start      (sample_start),
    .start_cmyk (pass_cmyk),
    .start_mean (pass_mean),
    .busy       (sampler_busy),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data)
  );

  // The assertions count from the first whole reset, since the state before it
  // is arbitrary. At the top the pixel reset reaches the lanes through a
  // three-stage synchronizer and a register stage, which start at random in a
  // netlist, so the lane's rst_n may fall and rise again in the first four
  // cycles before it stays low: a reset counts once rst_n has been low for four
  // cycles in a row. Nothing but the assertions reads these flops.
  //
  // Every check also passes while test_mode is 1, since shift and capture leave
  // the flops arbitrary. The test procedure leaves test mode with the resets
  // low, so the checks resume once that reset ends. The term sits in each
  // assertion and not in the guard, because synthesis builds the guard and
  // these flops before it purges them, and any change there renames and
  // reorders the netlist.
  logic [2:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (!rst_n && reset_cycles >= 3'd3) begin
      reset_seen <= 1'b1;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      if (ref_pixel_valid && ref_pixel_sof) begin
        assert (test_mode || tiles_per_row(ref_tile_width) != '0);
        assert (test_mode || ref_tile_height >= 8'd3);
      end
      if (leave && tile_end && pass_hit) begin
        assert (test_mode || pass_mean_ready);
      end
      if (mean_valid) begin
        assert (test_mode || (phase && join_column == 10'd17));
      end
    end
  end

endmodule
