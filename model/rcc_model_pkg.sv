// Bit-accurate reference model of pelmo-rcc
package rcc_model_pkg;

  localparam int LINE_PIXELS = 4000;
  localparam int STRIP_PIXELS = 1000;
  localparam int LINE_BEATS = 2000;
  localparam int NODE_COUNT = 2401;
  localparam int MEAN_PIXELS = 16;

  localparam int LAB_TABLE [65] = '{
     565, 1024, 1291, 1477, 1626, 1752, 1861, 1959, 2049, 2131, 2207, 2278, 2345,
    2409, 2469, 2526, 2581, 2634, 2685, 2733, 2780, 2826, 2870, 2913, 2955, 2995,
    3035, 3073, 3110, 3147, 3183, 3218, 3252, 3286, 3318, 3351, 3382, 3413, 3444,
    3474, 3503, 3532, 3561, 3589, 3616, 3643, 3670, 3697, 3723, 3748, 3774, 3799,
    3823, 3848, 3872, 3895, 3919, 3942, 3965, 3988, 4010, 4032, 4054, 4076, 4097
  };

  localparam int AXIS_STRIDE [4] = '{1, 7, 49, 343};

  // Register map
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CTRL = 'h004;
  localparam int ADDR_STATUS = 'h008;
  localparam int ADDR_FRAME_HEIGHT = 'h00C;
  localparam int ADDR_TILE = 'h010;
  localparam int ADDR_THRESHOLD = 'h014;
  localparam int ADDR_BLUR = 'h018;
  localparam int ADDR_SPOT_R_LO = 'h020;
  localparam int ADDR_SPOT_R_HI = 'h024;
  localparam int ADDR_SPOT_G_LO = 'h028;
  localparam int ADDR_SPOT_G_HI = 'h02C;
  localparam int ADDR_SPOT_B_LO = 'h030;
  localparam int ADDR_SPOT_B_HI = 'h034;
  localparam int ADDR_TABLE_LANE = 'h040;
  localparam int ADDR_SAMPLE_COUNT = 'h044;
  localparam int ADDR_TABLE = 'h8000;

  localparam bit [31:0] ID_VALUE = 32'h5243_4301;

  typedef struct packed {
    bit [4:0][11:0] node;
    bit [4:0][8:0] weight;
  } simplex_t;

  // Register fields
  function automatic bit register_known(int address);
    if (address >= ADDR_TABLE && address < ADDR_TABLE + 4 * NODE_COUNT) return 1;
    case (address)
      ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_FRAME_HEIGHT, ADDR_TILE, ADDR_THRESHOLD,
      ADDR_BLUR, ADDR_SPOT_R_LO, ADDR_SPOT_R_HI, ADDR_SPOT_G_LO, ADDR_SPOT_G_HI,
      ADDR_SPOT_B_LO, ADDR_SPOT_B_HI, ADDR_TABLE_LANE, ADDR_SAMPLE_COUNT: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit register_read_only(int address);
    return address == ADDR_ID || address == ADDR_STATUS || address == ADDR_SAMPLE_COUNT;
  endfunction

  function automatic bit [31:0] register_mask(int address);
    if (address >= ADDR_TABLE) return 32'h3fff_ffff;
    case (address)
      ADDR_CTRL: return 32'h0000_0073;
      ADDR_FRAME_HEIGHT: return 32'h0000_0fff;
      ADDR_TILE: return 32'h00ff_03ff;
      ADDR_THRESHOLD: return 32'h0000_00ff;
      ADDR_BLUR: return 32'hffff_01ff;
      ADDR_SPOT_R_LO, ADDR_SPOT_R_HI, ADDR_SPOT_G_LO, ADDR_SPOT_G_HI,
      ADDR_SPOT_B_LO, ADDR_SPOT_B_HI: return 32'h01ff_01ff;
      ADDR_TABLE_LANE: return 32'h0000_0003;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  function automatic bit [31:0] register_reset_value(int address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_CTRL: return 32'h0000_0020;
      ADDR_FRAME_HEIGHT: return 32'd8;
      ADDR_TILE: return 32'h0028_0028;
      ADDR_THRESHOLD: return 32'd16;
      ADDR_BLUR: return 32'h0000_0100;
      ADDR_SPOT_R_LO, ADDR_SPOT_R_HI, ADDR_SPOT_G_LO, ADDR_SPOT_G_HI,
      ADDR_SPOT_B_LO, ADDR_SPOT_B_HI: return 32'h0100_0100;
      default: return 32'h0;
    endcase
  endfunction

  class rcc_config;
    bit run;
    bit refit_enable;
    int refit_shift;
    int frame_height;
    int tile_width;
    int tile_height;
    int threshold;
    int blur_center;
    int blur_edge;
    int blur_corner;
    int spot_point [3][5];

    function new();
      reset();
    endfunction

    function void reset();
      write_register(ADDR_CTRL, register_reset_value(ADDR_CTRL));
      write_register(ADDR_FRAME_HEIGHT, register_reset_value(ADDR_FRAME_HEIGHT));
      write_register(ADDR_TILE, register_reset_value(ADDR_TILE));
      write_register(ADDR_THRESHOLD, register_reset_value(ADDR_THRESHOLD));
      write_register(ADDR_BLUR, register_reset_value(ADDR_BLUR));
      for (int address = ADDR_SPOT_R_LO; address <= ADDR_SPOT_B_HI; address += 4)
        write_register(address, register_reset_value(address));
      for (int ch = 0; ch < 3; ch++)
        spot_point[ch][0] = 256;
    endfunction

    function void write_register(int address, bit [31:0] data);
      int ch;
      int high;
      case (address)
        ADDR_CTRL: begin
          run = data[0];
          refit_enable = data[1];
          refit_shift = int'(data[6:4]);
        end
        ADDR_FRAME_HEIGHT: frame_height = int'(data[11:0]);
        ADDR_TILE: begin
          tile_width = int'(data[9:0]);
          tile_height = int'(data[23:16]);
        end
        ADDR_THRESHOLD: threshold = int'(data[7:0]);
        ADDR_BLUR: begin
          blur_center = int'(data[8:0]);
          blur_edge = int'(data[23:16]);
          blur_corner = int'(data[31:24]);
        end
        ADDR_SPOT_R_LO, ADDR_SPOT_R_HI, ADDR_SPOT_G_LO, ADDR_SPOT_G_HI,
        ADDR_SPOT_B_LO, ADDR_SPOT_B_HI: begin
          ch = (address - ADDR_SPOT_R_LO) / 8;
          high = ((address - ADDR_SPOT_R_LO) / 4) % 2;
          spot_point[ch][1 + 2 * high] = int'(data[8:0]);
          spot_point[ch][2 + 2 * high] = int'(data[24:16]);
        end
        default: ;
      endcase
    endfunction

    function rcc_config copy();
      rcc_config other = new();
      other.run = run;
      other.refit_enable = refit_enable;
      other.refit_shift = refit_shift;
      other.frame_height = frame_height;
      other.tile_width = tile_width;
      other.tile_height = tile_height;
      other.threshold = threshold;
      other.blur_center = blur_center;
      other.blur_edge = blur_edge;
      other.blur_corner = blur_corner;
      for (int ch = 0; ch < 3; ch++)
        for (int p = 0; p < 5; p++)
          other.spot_point[ch][p] = spot_point[ch][p];
      return other;
    endfunction

    function int tiles_per_strip();
      return STRIP_PIXELS / tile_width;
    endfunction
  endclass

  // Pixel fields
  function automatic int rgb_channel(bit [29:0] rgb, int ch);
    return int'((rgb >> (20 - 10 * ch)) & 30'h3ff);
  endfunction

  function automatic bit [29:0] rgb_pack(int r, int g, int b);
    bit [9:0] r10 = 10'(r);
    bit [9:0] g10 = 10'(g);
    bit [9:0] b10 = 10'(b);
    return {r10, g10, b10};
  endfunction

  function automatic bit [39:0] ref_pack(bit [31:0] cmyk, int spot);
    bit [7:0] spot8 = 8'(spot);
    return {cmyk, spot8};
  endfunction

  // Image geometry
  function automatic int lane_of_column(int x);
    return x / STRIP_PIXELS;
  endfunction

  function automatic int local_column(int x);
    int lane = x / STRIP_PIXELS;
    int offset = x % STRIP_PIXELS;
    return (lane % 2 == 1) ? STRIP_PIXELS - 1 - offset : offset;
  endfunction

  function automatic int image_column(int lane, int local_col);
    return lane * STRIP_PIXELS + ((lane % 2 == 1) ? STRIP_PIXELS - 1 - local_col : local_col);
  endfunction

  function automatic int beat_column(int beat_in_line, bit high_half);
    int j = beat_in_line / 2;
    if (beat_in_line % 2 == 0)
      return high_half ? 2 * STRIP_PIXELS - 1 - j : j;
    return high_half ? 4 * STRIP_PIXELS - 1 - j : 2 * STRIP_PIXELS + j;
  endfunction

  function automatic int column_beat(int x);
    int lane = x / STRIP_PIXELS;
    return 2 * local_column(x) + ((lane >= 2) ? 1 : 0);
  endfunction

  function automatic int tile_column_of_local(int lane, int local_tile, int tiles);
    case (lane)
      0: return local_tile;
      1: return 2 * tiles - 1 - local_tile;
      2: return 2 * tiles + local_tile;
      default: return 4 * tiles - 1 - local_tile;
    endcase
  endfunction

  // Table lookup
  function automatic void ink_split(int v, output int coord, output int fraction);
    int t;
    t = (v * 6168 + 512) >>> 10;
    coord = t >>> 8;
    fraction = t & 255;
    if (coord == 6) begin
      coord = 5;
      fraction = 256;
    end
  endfunction

  function automatic simplex_t simplex(bit [31:0] cmyk);
    int coord [4];
    int fraction [4];
    int order [4];
    int swap;
    int node;
    simplex_t sx;

    for (int a = 0; a < 4; a++)
      ink_split(int'(cmyk[31 - 8 * a -: 8]), coord[a], fraction[a]);

    // stable sort, largest fraction first
    for (int a = 0; a < 4; a++)
      order[a] = a;
    for (int a = 1; a < 4; a++)
      for (int b = a; b > 0; b--)
        if (fraction[order[b]] > fraction[order[b - 1]]) begin
          swap = order[b];
          order[b] = order[b - 1];
          order[b - 1] = swap;
        end

    node = coord[0] + 7 * coord[1] + 49 * coord[2] + 343 * coord[3];
    sx.node[0] = 12'(node);
    sx.weight[0] = 9'(256 - fraction[order[0]]);
    for (int j = 0; j < 4; j++) begin
      node += AXIS_STRIDE[order[j]];
      sx.node[j + 1] = 12'(node);
      sx.weight[j + 1] = 9'((j < 3) ? fraction[order[j]] - fraction[order[j + 1]] : fraction[order[3]]);
    end
    return sx;
  endfunction

  // Spot transmittance
  function automatic bit [29:0] spot_apply(bit [29:0] rgb, int spot, rcc_config cfg);
    int segment = spot >> 6;
    int fraction = spot & 63;
    int transmittance;
    int value [3];
    for (int ch = 0; ch < 3; ch++) begin
      transmittance = (cfg.spot_point[ch][segment] * (64 - fraction)
                       + cfg.spot_point[ch][segment + 1] * fraction) >>> 6;
      value[ch] = (rgb_channel(rgb, ch) * transmittance + 128) >>> 8;
      if (value[ch] > 1023) value[ch] = 1023;
    end
    return rgb_pack(value[0], value[1], value[2]);
  endfunction

  // Lab conversion
  function automatic int lab_f(int u);
    int k = u >>> 4;
    return LAB_TABLE[k] + (((LAB_TABLE[k + 1] - LAB_TABLE[k]) * (u & 15)) >>> 4);
  endfunction

  function automatic void lab(bit [29:0] rgb, output int l4, output int a4, output int b4);
    int r = rgb_channel(rgb, 0);
    int g = rgb_channel(rgb, 1);
    int b = rgb_channel(rgb, 2);
    int fx = lab_f((1777 * r + 1541 * g + 778 * b + 2048) >>> 12);
    int fy = lab_f((871 * r + 2929 * g + 296 * b + 2048) >>> 12);
    int fz = lab_f((73 * r + 448 * g + 3575 * b + 2048) >>> 12);
    l4 = (464 * fy - 262144) >>> 12;
    a4 = (2000 * (fx - fy)) >>> 12;
    b4 = (800 * (fy - fz)) >>> 12;
  endfunction

  // Delta-E
  function automatic int isqrt(int s);
    int root = 0;
    int bit_value = 1 << 30;
    while (bit_value > s) bit_value >>= 2;
    while (bit_value != 0) begin
      if (s >= root + bit_value) begin
        s -= root + bit_value;
        root = (root >> 1) + bit_value;
      end
      else begin
        root >>= 1;
      end
      bit_value >>= 2;
    end
    return root;
  endfunction

  function automatic int delta_e4(bit [29:0] reference, bit [29:0] camera);
    int l_ref, a_ref, b_ref;
    int l_cam, a_cam, b_cam;
    int root;
    lab(reference, l_ref, a_ref, b_ref);
    lab(camera, l_cam, a_cam, b_cam);
    root = isqrt((l_ref - l_cam) * (l_ref - l_cam) + (a_ref - a_cam) * (a_ref - a_cam)
                 + (b_ref - b_cam) * (b_ref - b_cam));
    return (root > 255) ? 255 : root;
  endfunction

  function automatic bit [8:0] result_word(int de4, int threshold);
    bit flag = de4 > threshold;
    bit [7:0] de8 = 8'(de4);
    return {flag, de8};
  endfunction

  // One refit sample
  class rcc_sample;
    int lane;
    int tile_row;
    int tile_column;
    int beat;
    bit [31:0] cmyk;
    simplex_t sx;
    int mean [3];
  endclass

  // LMS update of one sample's five nodes
  function automatic void lms_update(rcc_sample sample, int shift, ref bit [29:0] nodes [NODE_COUNT]);
    int value [5][3];
    int predicted;
    int error;
    int updated;
    for (int j = 0; j < 5; j++)
      for (int ch = 0; ch < 3; ch++)
        value[j][ch] = rgb_channel(nodes[sample.sx.node[j]], ch);
    for (int ch = 0; ch < 3; ch++) begin
      predicted = 128;
      for (int j = 0; j < 5; j++)
        predicted += int'(sample.sx.weight[j]) * value[j][ch];
      predicted = predicted >>> 8;
      error = sample.mean[ch] - predicted;
      for (int j = 0; j < 5; j++) begin
        updated = value[j][ch] + ((error * int'(sample.sx.weight[j]) + (1 << (7 + shift))) >>> (8 + shift));
        if (updated < 0) updated = 0;
        if (updated > 1023) updated = 1023;
        value[j][ch] = updated;
      end
    end
    for (int j = 0; j < 5; j++)
      nodes[sample.sx.node[j]] = rgb_pack(value[j][0], value[j][1], value[j][2]);
  endfunction

  // One frame, in image order, with its prediction
  class rcc_frame;
    int height;
    bit [39:0] ref_pixel [];
    bit [29:0] cam_pixel [];
    bit [29:0] converted [];
    bit [29:0] blurred [];
    bit [8:0] result [];
    int de4 [];
    bit uncertain [];
    bit [31:0] summary [$];
    bit summary_uncertain [$];
    rcc_sample samples [$];
    bit samples_unknown;
    rcc_config cfg;

    function new(int rows);
      height = rows;
      ref_pixel = new[rows * LINE_PIXELS];
      cam_pixel = new[rows * LINE_PIXELS];
    endfunction

    function int beats();
      return height * LINE_BEATS;
    endfunction

    function bit [79:0] ref_beat(int b);
      int y = b / LINE_BEATS;
      int k = b % LINE_BEATS;
      return {ref_pixel[y * LINE_PIXELS + beat_column(k, 1)], ref_pixel[y * LINE_PIXELS + beat_column(k, 0)]};
    endfunction

    function bit [59:0] cam_beat(int b);
      int y = b / LINE_BEATS;
      int k = b % LINE_BEATS;
      return {cam_pixel[y * LINE_PIXELS + beat_column(k, 1)], cam_pixel[y * LINE_PIXELS + beat_column(k, 0)]};
    endfunction

    function bit [17:0] result_beat(int b);
      int y = b / LINE_BEATS;
      int k = b % LINE_BEATS;
      return {result[y * LINE_PIXELS + beat_column(k, 1)], result[y * LINE_PIXELS + beat_column(k, 0)]};
    endfunction

    function int pixel_of_beat(int b, bit high_half);
      return (b / LINE_BEATS) * LINE_PIXELS + beat_column(b % LINE_BEATS, high_half);
    endfunction

    function int tile_rows();
      return (height + cfg.tile_height - 1) / cfg.tile_height;
    endfunction

    // Tile of a summary in port order
    function void summary_tile(int index, output int tile_row, output int tile_col);
      int tiles = cfg.tiles_per_strip();
      int t = (index / 4) % tiles;
      tile_row = index / (4 * tiles);
      case (index % 4)
        0: tile_col = t;
        1: tile_col = 2 * tiles - 1 - t;
        2: tile_col = 2 * tiles + t;
        default: tile_col = 4 * tiles - 1 - t;
      endcase
    endfunction
  endclass

  // Table, conversion, prediction and refit of the block
  class rcc_model;
    bit [29:0] node_value [NODE_COUNT];
    bit node_loaded [NODE_COUNT];

    function bit [29:0] convert(bit [39:0] pixel, rcc_config cfg);
      simplex_t sx = simplex(pixel[39:8]);
      int sum;
      int value [3];
      for (int ch = 0; ch < 3; ch++) begin
        sum = 128;
        for (int j = 0; j < 5; j++)
          sum += int'(sx.weight[j]) * rgb_channel(node_value[sx.node[j]], ch);
        value[ch] = sum >>> 8;
      end
      return spot_apply(rgb_pack(value[0], value[1], value[2]), int'(pixel[7:0]), cfg);
    endfunction

    // Converted and blurred reference of a frame, with the outer edges replicated
    function void blur_frame(rcc_frame frame, rcc_config cfg);
      int rows = frame.height;
      int xa, ya;
      int sum;
      int value [3];
      int weight;
      frame.converted = new[rows * LINE_PIXELS];
      frame.blurred = new[rows * LINE_PIXELS];
      for (int p = 0; p < rows * LINE_PIXELS; p++)
        frame.converted[p] = convert(frame.ref_pixel[p], cfg);
      for (int y = 0; y < rows; y++)
        for (int x = 0; x < LINE_PIXELS; x++) begin
          for (int ch = 0; ch < 3; ch++) begin
            sum = 128;
            for (int dy = -1; dy <= 1; dy++)
              for (int dx = -1; dx <= 1; dx++) begin
                ya = y + dy;
                xa = x + dx;
                if (ya < 0) ya = 0;
                if (ya >= rows) ya = rows - 1;
                if (xa < 0) xa = 0;
                if (xa >= LINE_PIXELS) xa = LINE_PIXELS - 1;
                weight = (dx == 0 && dy == 0) ? cfg.blur_center
                       : (dx == 0 || dy == 0) ? cfg.blur_edge : cfg.blur_corner;
                sum += weight * rgb_channel(frame.converted[ya * LINE_PIXELS + xa], ch);
              end
            value[ch] = sum >>> 8;
            if (value[ch] > 1023) value[ch] = 1023;
          end
          frame.blurred[y * LINE_PIXELS + x] = rgb_pack(value[0], value[1], value[2]);
        end
    endfunction

    // Refit candidates and samples of a frame, in the order of their last camera pixel
    function void find_samples(rcc_frame frame);
      rcc_config cfg = frame.cfg;
      int tiles = cfg.tiles_per_strip();
      int width = cfg.tile_width;
      int tall = cfg.tile_height;
      int full_rows = frame.height / tall;
      int taken;
      int first;
      int x;
      int y;
      int sums [3];
      bit flat;
      bit flagged;
      bit unknown;
      rcc_sample sample;
      rcc_sample ordered [$];

      frame.samples.delete();
      frame.samples_unknown = 0;
      for (int tile_row = 0; tile_row < full_rows; tile_row++)
        for (int lane = 0; lane < 4; lane++) begin
          taken = 0;
          for (int local_tile = 0; local_tile < tiles && taken < 2; local_tile++) begin
            first = tile_row * tall * LINE_PIXELS + image_column(lane, local_tile * width);
            flat = 1;
            flagged = 0;
            unknown = 0;
            for (int dy = 0; dy < tall; dy++)
              for (int dx = 0; dx < width; dx++) begin
                y = tile_row * tall + dy;
                x = image_column(lane, local_tile * width + dx);
                if (frame.ref_pixel[y * LINE_PIXELS + x][39:8] != frame.ref_pixel[first][39:8]) flat = 0;
                if (frame.ref_pixel[y * LINE_PIXELS + x][7:0] != 0) flat = 0;
                if (frame.result[y * LINE_PIXELS + x][8]) flagged = 1;
                if (frame.uncertain[y * LINE_PIXELS + x] && cfg.threshold < 255) unknown = 1;
              end
            if (!flat) continue;
            taken++;
            if (unknown) frame.samples_unknown = 1;
            if (flagged) continue;
            sample = new();
            sample.lane = lane;
            sample.tile_row = tile_row;
            sample.tile_column = tile_column_of_local(lane, local_tile, tiles);
            sample.cmyk = frame.ref_pixel[first][39:8];
            sample.sx = simplex(sample.cmyk);
            y = tile_row * tall + tall - 1;
            sample.beat = y * LINE_BEATS + 2 * (local_tile * width + width - 1) + ((lane >= 2) ? 1 : 0);
            y = tile_row * tall + tall - 2;
            sums = '{0, 0, 0};
            for (int position = 1; position <= MEAN_PIXELS; position++) begin
              x = image_column(lane, local_tile * width + position);
              for (int ch = 0; ch < 3; ch++)
                sums[ch] += rgb_channel(frame.cam_pixel[y * LINE_PIXELS + x], ch);
            end
            for (int ch = 0; ch < 3; ch++)
              sample.mean[ch] = (sums[ch] + 8) >>> 4;
            ordered.push_back(sample);
          end
        end

      // arrival order, lane order within one beat
      ordered.sort() with (item.beat * 4 + item.lane);
      frame.samples = ordered;
    endfunction

    // Samples closer than this many beats may reach the refit in either order
    localparam int ORDER_WINDOW = 32;

    // Applies a frame's samples to a node array. Returns 0 when samples that may
    // arrive in either order give different tables, which a test must avoid.
    function bit apply_samples(rcc_sample samples [$], int shift, ref bit [29:0] nodes [NODE_COUNT]);
      int start = 0;
      int stop;
      bit [29:0] first_result [NODE_COUNT];
      bit [29:0] trial [NODE_COUNT];
      int order [$];
      int count;
      bit same = 1;
      while (start < samples.size()) begin
        stop = start + 1;
        while (stop < samples.size() && samples[stop].beat - samples[stop - 1].beat < ORDER_WINDOW)
          stop++;
        count = stop - start;
        if (count > 6) return 0;
        order.delete();
        for (int i = 0; i < count; i++)
          order.push_back(i);
        first_result = nodes;
        for (int i = start; i < stop; i++)
          lms_update(samples[i], shift, first_result);
        while (next_permutation(order)) begin
          trial = nodes;
          for (int i = 0; i < count; i++)
            lms_update(samples[start + order[i]], shift, trial);
          for (int i = start; i < stop; i++)
            for (int j = 0; j < 5; j++)
              if (trial[samples[i].sx.node[j]] != first_result[samples[i].sx.node[j]]) same = 0;
        end
        nodes = first_result;
        start = stop;
      end
      return same;
    endfunction

    static function bit next_permutation(ref int order [$]);
      int i = order.size() - 2;
      int j;
      int swap;
      while (i >= 0 && order[i] >= order[i + 1]) i--;
      if (i < 0) return 0;
      j = order.size() - 1;
      while (order[j] <= order[i]) j--;
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
      i++;
      j = order.size() - 1;
      while (i < j) begin
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
        i++;
        j--;
      end
      return 1;
    endfunction

    // Whole-frame prediction. Pixels whose 3x3 window reads a node in `changing`
    // with a non-zero weight are marked uncertain, because the refit or the host
    // may change that node while the frame is converted.
    function void predict(rcc_frame frame, rcc_config cfg, bit changing [NODE_COUNT]);
      int rows = frame.height;
      int pixels = rows * LINE_PIXELS;
      int tiles;
      int tile_row;
      int tile_col;
      int x0;
      int y0;
      int largest;
      int flagged;
      bit unsure;
      bit touches [];
      simplex_t sx;
      int xa, ya;
      bit [31:0] word;

      frame.cfg = cfg.copy();
      blur_frame(frame, cfg);
      frame.result = new[pixels];
      frame.de4 = new[pixels];
      frame.uncertain = new[pixels];
      touches = new[pixels];
      for (int p = 0; p < pixels; p++) begin
        frame.de4[p] = delta_e4(frame.blurred[p], frame.cam_pixel[p]);
        frame.result[p] = result_word(frame.de4[p], cfg.threshold);
        sx = simplex(frame.ref_pixel[p][39:8]);
        touches[p] = 0;
        for (int j = 0; j < 5; j++)
          if (sx.weight[j] != 0 && changing[sx.node[j]]) touches[p] = 1;
      end
      for (int y = 0; y < rows; y++)
        for (int x = 0; x < LINE_PIXELS; x++) begin
          unsure = 0;
          for (int dy = -1; dy <= 1; dy++)
            for (int dx = -1; dx <= 1; dx++) begin
              ya = y + dy;
              xa = x + dx;
              if (ya < 0) ya = 0;
              if (ya >= rows) ya = rows - 1;
              if (xa < 0) xa = 0;
              if (xa >= LINE_PIXELS) xa = LINE_PIXELS - 1;
              if (touches[ya * LINE_PIXELS + xa]) unsure = 1;
            end
          frame.uncertain[y * LINE_PIXELS + x] = unsure;
        end

      // tile summaries in port order
      frame.summary.delete();
      frame.summary_uncertain.delete();
      tiles = cfg.tiles_per_strip();
      for (int index = 0; index < frame.tile_rows() * 4 * tiles; index++) begin
        frame.summary_tile(index, tile_row, tile_col);
        x0 = tile_col * cfg.tile_width;
        y0 = tile_row * cfg.tile_height;
        largest = 0;
        flagged = 0;
        unsure = 0;
        for (int y = y0; y < y0 + cfg.tile_height && y < rows; y++)
          for (int x = x0; x < x0 + cfg.tile_width; x++) begin
            if (frame.de4[y * LINE_PIXELS + x] > largest) largest = frame.de4[y * LINE_PIXELS + x];
            if (frame.result[y * LINE_PIXELS + x][8]) flagged++;
            if (frame.uncertain[y * LINE_PIXELS + x]) unsure = 1;
          end
        if (flagged > 255) flagged = 255;
        word = {8'(tile_row), 8'(tile_col), 8'(largest), 8'(flagged)};
        frame.summary.push_back(word);
        frame.summary_uncertain.push_back(unsure);
      end

      find_samples(frame);
    endfunction

    // Prediction of the first rows of a frame too tall to predict in full. Rows from
    // `rows` on are left uncertain, and only whole tile rows above them get summaries.
    function void predict_head(rcc_frame frame, rcc_config cfg, int rows);
      rcc_frame head = new(rows + 1);
      rcc_config head_cfg = cfg.copy();
      bit unchanged [NODE_COUNT];
      int tile_row;
      int tile_col;
      head_cfg.frame_height = rows + 1;
      for (int p = 0; p < (rows + 1) * LINE_PIXELS; p++) begin
        head.ref_pixel[p] = frame.ref_pixel[p];
        head.cam_pixel[p] = frame.cam_pixel[p];
      end
      predict(head, head_cfg, unchanged);

      frame.cfg = cfg.copy();
      frame.result = new[frame.height * LINE_PIXELS];
      frame.de4 = new[frame.height * LINE_PIXELS];
      frame.uncertain = new[frame.height * LINE_PIXELS];
      for (int p = 0; p < frame.height * LINE_PIXELS; p++) begin
        frame.uncertain[p] = 1;
        if (p < rows * LINE_PIXELS) begin
          frame.result[p] = head.result[p];
          frame.de4[p] = head.de4[p];
          frame.uncertain[p] = head.uncertain[p];
        end
      end
      frame.summary.delete();
      frame.summary_uncertain.delete();
      foreach (head.summary[index]) begin
        head.summary_tile(index, tile_row, tile_col);
        if ((tile_row + 1) * cfg.tile_height <= rows) begin
          frame.summary.push_back(head.summary[index]);
          frame.summary_uncertain.push_back(head.summary_uncertain[index]);
        end
      end
      frame.samples.delete();
      frame.samples_unknown = 0;
    endfunction

    // Prediction of a frame whose own samples may change the table under it.
    // The table itself is left as it was. Returns 0 when the refit order is open.
    function bit predict_with_refit(rcc_frame frame, rcc_config cfg, bit changing [NODE_COUNT]);
      bit [29:0] after [NODE_COUNT];
      bit widened [NODE_COUNT];
      bit determined;
      predict(frame, cfg, changing);
      if (!cfg.refit_enable || frame.samples.size() == 0) return 1;
      after = node_value;
      determined = apply_samples(frame.samples, cfg.refit_shift, after);
      widened = changing;
      for (int n = 0; n < NODE_COUNT; n++)
        if (after[n] != node_value[n]) widened[n] = 1;
      predict(frame, cfg, widened);
      return determined;
    endfunction
  endclass

endpackage
