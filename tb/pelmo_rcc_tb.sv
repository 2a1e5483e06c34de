`timescale 1ns / 1ps

// Self-checking top-level testbench of pelmo_rcc
module pelmo_rcc_tb;
  import rcc_model_pkg::*;
  import rcc_pkg::CYCLES_PER_PIXEL;

  localparam real FABRIC_PERIOD = 20.0;
  localparam real SHIFT_PERIOD = 20.0;
  localparam int PIXEL_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int RESET_QUIET_CYCLES = 4;
  // An AHB access answered at up to two clk_fabric edges after rst_pixel_n falls gets its
  // normal answer, and one answered after the fourth ends with ERROR.
  localparam int PIXEL_RESET_NORMAL_EDGES = 2;
  localparam int PIXEL_RESET_ERROR_EDGES = 4;
  localparam int LEAD_REF_LIMIT = LINE_BEATS + 32;
  localparam int LEAD_CAM_MINIMUM = LINE_BEATS + 2;

  // Run options
  string test_name;
  int seed;
  int max_errors;
  real pixel_period;
  int error_count;

  // Clocks and resets
  bit clk_pixel;
  bit clk_fabric;
  bit clk_shift;
  bit rst_pixel_n;
  bit rst_fabric_n;

  // Streams
  bit ref_valid;
  bit [79:0] ref_data;
  bit cam_valid;
  bit [59:0] cam_data;
  bit res_ready;
  bit sum_ready;
  wire ref_ready;
  wire cam_ready;
  wire res_valid;
  wire [17:0] res_data;
  wire sum_valid;
  wire [31:0] sum_data;

  // AHB-Lite
  bit ahb_hsel;
  bit [15:0] ahb_haddr;
  bit [1:0] ahb_htrans;
  bit ahb_hwrite;
  bit [2:0] ahb_hsize;
  bit [2:0] ahb_hburst;
  bit [3:0] ahb_hprot;
  bit [31:0] ahb_hwdata;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  // Test port, idle in functional operation
  bit test_mode;
  bit scan_en;
  bit [9:0] scan_in;
  wire [9:0] scan_out;

  pelmo_rcc dut (
    .clk_pixel(clk_pixel),
    .clk_fabric(clk_fabric),
    .clk_shift(clk_shift),
    .rst_pixel_n(rst_pixel_n),
    .rst_fabric_n(rst_fabric_n),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .cam_valid(cam_valid),
    .cam_ready(cam_ready),
    .cam_data(cam_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .sum_valid(sum_valid),
    .sum_ready(sum_ready),
    .sum_data(sum_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rcc_model model;

  typedef class stimulus;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %s (at %0.1f ns)", message, $realtime);
    if (error_count >= max_errors)
      $fatal(1, "stopping after %0d errors", error_count);
  endfunction

  //--------------------------------------------------------------------------
  // Clocks

  initial begin
    clk_pixel = 0;
    clk_fabric = 0;
    clk_shift = 0;
    rst_pixel_n = 0;
    rst_fabric_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
  end

  // A tester stops the functional clocks low for test mode. They stop at their next
  // half period and start again on the same grid.
  bit pixel_stopped;
  bit fabric_stopped;

  // clocks start after the run options are read at time 0
  initial begin
    #(0.001);
    forever begin
      #(pixel_period / 2.0) clk_pixel = pixel_stopped ? 1'b0 : ~clk_pixel;
    end
  end

  // The fabric clock starts at an odd offset so that its edges never meet the pixel clock's.
  initial begin
    #(0.001);
    #(3.3 + 0.7 * (seed % 5));
    forever begin
      #(FABRIC_PERIOD / 2.0) clk_fabric = fabric_stopped ? 1'b0 : ~clk_fabric;
    end
  end

  bit shift_stopped;

  initial begin
    #(1.1);
    forever begin
      #(SHIFT_PERIOD / 2.0) clk_shift = shift_stopped ? 1'b0 : ~clk_shift;
    end
  end

  //--------------------------------------------------------------------------
  // Frame bookkeeping

  class frame_record;
    rcc_frame frame;
    int height;
    bit started;
    bit predicted;
    real start_time;
    longint start_beat;
    int threshold_options [$];
    int results_seen;
    int summaries_seen;
    int received_de4 [];
    bit received_flag [];
    bit [31:0] received_summary [$];
    bit complete;
    bit extra_changing [NODE_COUNT];
    int camera_gap [int];
    int head_rows;

    function void mark_changing(int node);
      extra_changing[node] = 1;
    endfunction
  endclass

  frame_record plan [$];
  int epoch_first;            // first plan entry of the current pixel-reset epoch
  int ref_plan_index;
  int ref_plan_beat;
  int cam_plan_index;
  int cam_plan_beat;
  int res_plan_index;
  int res_plan_beat;
  int sum_plan_index;
  longint ref_count;
  longint cam_count;
  longint pixel_cycle;

  // Source and sink behaviour
  int ref_gap_percent;
  int cam_gap_percent;
  int res_ready_percent;
  int sum_ready_percent;
  longint res_block_until;
  longint sum_block_until;
  int cam_gap_left;

  // Reset tracking in clk_pixel cycles
  longint pixel_reset_fall_cycle;
  longint pixel_reset_rise_cycle;
  real pixel_reset_fall_time;
  real pixel_reset_rise_time;
  bit pixel_reset_seen;
  bit pixel_checks_live;

  // Transfer times by global beat, for throughput and race timing
  longint ref_beat_cycle [longint];
  longint cam_beat_cycle [longint];
  real cam_beat_time [longint];
  longint res_beat_cycle [longint];

  // Held outputs
  bit res_pending;
  bit [17:0] res_pending_data;
  bit sum_pending;
  bit [31:0] sum_pending_data;

  // Register writes, by the fabric edge that answered them
  typedef struct {
    real answer_time;
    int address;
    bit [31:0] data;
    bit reset;
  } register_event_t;
  register_event_t register_log [$];

  // Host table writes in flight, by node
  int host_writes_in_flight [int];

  // Settings of a frame that starts at `when`. A write answered within one
  // fabric cycle after the start may or may not apply, so it is returned apart.
  function automatic rcc_config config_at(real when, output rcc_config late);
    rcc_config cfg = new();
    foreach (register_log[i])
      if (register_log[i].answer_time < when) begin
        if (register_log[i].reset) cfg.reset();
        else cfg.write_register(register_log[i].address, register_log[i].data);
      end
    late = cfg.copy();
    foreach (register_log[i])
      if (!register_log[i].reset && register_log[i].answer_time >= when
          && register_log[i].answer_time < when + FABRIC_PERIOD && register_log[i].address != ADDR_CTRL)
        late.write_register(register_log[i].address, register_log[i].data);
    return cfg;
  endfunction

  // Whether two settings give the same frame, THRESHOLD aside
  function automatic bit same_frame_settings(rcc_config a, rcc_config b, rcc_frame frame);
    bit uses_spot = 0;
    if (a.frame_height != b.frame_height || a.tile_width != b.tile_width || a.tile_height != b.tile_height
        || a.blur_center != b.blur_center || a.blur_edge != b.blur_edge || a.blur_corner != b.blur_corner)
      return 0;
    for (int p = 0; p < frame.height * LINE_PIXELS; p++)
      if (frame.ref_pixel[p][7:0] != 0) uses_spot = 1;
    if (uses_spot && a.spot_point != b.spot_point) return 0;
    return 1;
  endfunction

  function automatic void predict_record(frame_record record);
    rcc_config cfg;
    rcc_config late;
    bit changing [NODE_COUNT];
    cfg = config_at(record.start_time, late);
    if (!same_frame_settings(cfg, late, record.frame))
      fail($sformatf("bench timing: a register write was answered within one fabric cycle of the start of plan frame %0d", plan_index_of(record)));
    if (cfg.frame_height != record.height)
      fail($sformatf("plan frame %0d has %0d rows but FRAME_HEIGHT was %0d at its first reference beat",
                     plan_index_of(record), record.height, cfg.frame_height));
    foreach (changing[n]) changing[n] = record.extra_changing[n];
    foreach (host_writes_in_flight[n])
      if (host_writes_in_flight[n] > 0) changing[n] = 1;
    if (record.head_rows > 0)
      model.predict_head(record.frame, cfg, record.head_rows);
    else if (!model.predict_with_refit(record.frame, cfg, changing))
      fail($sformatf("bench: refit order of plan frame %0d is not determined by the specification", plan_index_of(record)));
    if (record.frame.samples_unknown)
      fail($sformatf("bench: a refit candidate of plan frame %0d may or may not be flagged", plan_index_of(record)));
    record.threshold_options.delete();
    record.threshold_options.push_back(cfg.threshold);
    if (late.threshold != cfg.threshold)
      record.threshold_options.push_back(late.threshold);
    record.received_de4 = new[record.height * LINE_PIXELS];
    record.received_flag = new[record.height * LINE_PIXELS];
    record.predicted = 1;
    report_spread(record);
  endfunction

  // A frame whose results all saturate checks little of the conversion and blur
  function automatic void report_spread(frame_record record);
    int values [$];
    int saturated = 0;
    foreach (record.frame.de4[p])
      if (!record.frame.uncertain[p]) begin
        values.push_back(record.frame.de4[p]);
        if (record.frame.de4[p] == 255) saturated++;
      end
    if (values.size() == 0) return;
    values.sort();
    $display("dE4 of plan frame %0d: min %0d, median %0d, 90th percentile %0d, max %0d, %0d of %0d at 255",
             plan_index_of(record), values[0], values[values.size() / 2], values[values.size() * 9 / 10],
             values[values.size() - 1], saturated, values.size());
  endfunction

  function automatic int plan_index_of(frame_record record);
    foreach (plan[i])
      if (plan[i] == record) return i;
    return -1;
  endfunction

  // A host table write makes every pixel that reads the node uncertain in frames already predicted
  function automatic void mark_node_changing(int node);
    for (int i = epoch_first; i < plan.size(); i++)
      if (plan[i].predicted && !plan[i].complete)
        stimulus::mark_node(plan[i].frame, node);
  endfunction

  //--------------------------------------------------------------------------
  // Result and summary checks

  function automatic void check_result_half(frame_record record, int beat, bit high, bit [8:0] seen);
    rcc_frame frame = record.frame;
    int p = frame.pixel_of_beat(beat, high);
    int de4 = int'(seen[7:0]);
    bit flag = seen[8];
    bit flag_fits;
    int kept [$];
    record.received_de4[p] = de4;
    record.received_flag[p] = flag;
    if (!frame.uncertain[p] && de4 != frame.de4[p]) begin
      fail($sformatf("result frame %0d beat %0d %s (x %0d y %0d): dE4 %0d, expected %0d",
                     plan_index_of(record), beat, high ? "high" : "low", p % LINE_PIXELS, p / LINE_PIXELS,
                     de4, frame.de4[p]));
      return;
    end
    foreach (record.threshold_options[i])
      if (flag == (de4 > record.threshold_options[i])) kept.push_back(record.threshold_options[i]);
    if (kept.size() == 0)
      fail($sformatf("result frame %0d beat %0d %s: flag %0d with dE4 %0d does not match THRESHOLD %0d",
                     plan_index_of(record), beat, high ? "high" : "low", flag, de4, record.threshold_options[0]));
    else
      record.threshold_options = kept;
  endfunction

  function automatic void check_summary(frame_record record, int index, bit [31:0] seen);
    rcc_frame frame = record.frame;
    bit [31:0] expected = frame.summary[index];
    int tile_row;
    int tile_col;
    int threshold;
    int flagged;
    rcc_config cfg = frame.cfg;
    if (seen[31:16] != expected[31:16]) begin
      fail($sformatf("summary %0d of frame %0d: tile row/column %0d/%0d, expected %0d/%0d",
                     index, plan_index_of(record), seen[31:24], seen[23:16], expected[31:24], expected[23:16]));
      return;
    end
    if (frame.summary_uncertain[index]) return;
    if (record.threshold_options.size() > 1 || record.threshold_options[0] != cfg.threshold) begin
      frame.summary_tile(index, tile_row, tile_col);
      foreach (record.threshold_options[i]) begin
        threshold = record.threshold_options[i];
        flagged = 0;
        for (int y = tile_row * cfg.tile_height; y < (tile_row + 1) * cfg.tile_height && y < frame.height; y++)
          for (int x = tile_col * cfg.tile_width; x < (tile_col + 1) * cfg.tile_width; x++)
            if (frame.de4[y * LINE_PIXELS + x] > threshold) flagged++;
        if (flagged > 255) flagged = 255;
        if (seen[15:0] == {expected[15:8], 8'(flagged)}) return;
      end
      fail($sformatf("summary %0d of frame %0d: %h matches no THRESHOLD option", index, plan_index_of(record), seen));
      return;
    end
    if (seen != expected)
      fail($sformatf("summary %0d of frame %0d (tile row %0d column %0d): max %0d count %0d, expected max %0d count %0d",
                     index, plan_index_of(record), seen[31:24], seen[23:16], seen[15:8], seen[7:0],
                     expected[15:8], expected[7:0]));
  endfunction

  // Every summary must agree with the results that the block itself sent
  function automatic void check_frame_complete(frame_record record);
    rcc_frame frame = record.frame;
    rcc_config cfg = frame.cfg;
    int tile_row;
    int tile_col;
    int largest;
    int flagged;
    bit [31:0] seen;
    for (int index = 0; index < record.received_summary.size(); index++) begin
      frame.summary_tile(index, tile_row, tile_col);
      largest = 0;
      flagged = 0;
      for (int y = tile_row * cfg.tile_height; y < (tile_row + 1) * cfg.tile_height && y < frame.height; y++)
        for (int x = tile_col * cfg.tile_width; x < (tile_col + 1) * cfg.tile_width; x++) begin
          if (record.received_de4[y * LINE_PIXELS + x] > largest) largest = record.received_de4[y * LINE_PIXELS + x];
          if (record.received_flag[y * LINE_PIXELS + x]) flagged++;
        end
      if (flagged > 255) flagged = 255;
      seen = record.received_summary[index];
      if (int'(seen[15:8]) != largest || int'(seen[7:0]) != flagged)
        fail($sformatf("summary %0d of frame %0d says max %0d count %0d, its results give max %0d count %0d",
                       index, plan_index_of(record), seen[15:8], seen[7:0], largest, flagged));
    end
    record.complete = 1;
  endfunction

  function automatic void discard_epoch();
    for (int i = epoch_first; i < plan.size(); i++)
      plan[i].complete = 1;
    epoch_first = plan.size();
    ref_plan_index = epoch_first;
    ref_plan_beat = 0;
    cam_plan_index = epoch_first;
    cam_plan_beat = 0;
    res_plan_index = epoch_first;
    res_plan_beat = 0;
    sum_plan_index = epoch_first;
    ref_count = 0;
    cam_count = 0;
    res_pending = 0;
    sum_pending = 0;
  endfunction

  // Frame whose camera stream holds global camera beat `beat`
  function automatic int cam_frame_of(longint beat);
    for (int i = epoch_first; i < plan.size(); i++)
      if (plan[i].started && beat >= plan[i].start_beat && beat < plan[i].start_beat + plan[i].frame.beats())
        return i;
    return -1;
  endfunction

  //--------------------------------------------------------------------------
  // Pixel domain: sources, sinks and stream checks

  always @(posedge clk_pixel) begin
    bit ref_fire;
    bit cam_fire;
    bit res_fire;
    bit sum_fire;
    int frame_index;
    frame_record record;
    longint lead;

    pixel_cycle++;
    ref_fire = ref_valid && ref_ready;
    cam_fire = cam_valid && cam_ready;
    res_fire = res_valid && res_ready;
    sum_fire = sum_valid && sum_ready;

    if (!rst_pixel_n) begin
      discard_epoch();
      ref_valid <= 0;
      cam_valid <= 0;
      res_ready <= 0;
      sum_ready <= 0;
      cam_gap_left = 0;
      // The assertion is synchronized before it acts and its latency is not stated,
      // so the outputs are judged from half the minimum reset length on.
      if (pixel_checks_live && pixel_cycle > pixel_reset_fall_cycle + PIXEL_RESET_CYCLES / 2 && (ref_ready || cam_ready || res_valid || sum_valid))
        fail($sformatf("ref_ready %0d cam_ready %0d res_valid %0d sum_valid %0d, %0d cycles into the pixel reset",
                       ref_ready, cam_ready, res_valid, sum_valid, pixel_cycle - pixel_reset_fall_cycle));
    end
    else if (!test_mode) begin
      if (pixel_reset_seen && pixel_cycle <= pixel_reset_rise_cycle + RESET_QUIET_CYCLES) begin
        if (pixel_checks_live && (ref_ready || cam_ready || res_valid || sum_valid))
          fail($sformatf("ref_ready %0d cam_ready %0d res_valid %0d sum_valid %0d, %0d cycles after the pixel reset",
                         ref_ready, cam_ready, res_valid, sum_valid, pixel_cycle - pixel_reset_rise_cycle));
        ref_fire = 0;
        cam_fire = 0;
        res_fire = 0;
        sum_fire = 0;
      end
      else if (pixel_reset_seen) begin
        pixel_checks_live = 1;
      end

      if (pixel_checks_live && !test_mode && scan_out != 0)
        fail($sformatf("scan_out is %h in functional operation", scan_out));

      // predictions wait one fabric period so that every write answered before the start is known
      for (int i = epoch_first; i < plan.size(); i++)
        if (plan[i].started && !plan[i].predicted && $realtime > plan[i].start_time + FABRIC_PERIOD + 1.0)
          predict_record(plan[i]);

      // result sink
      if (pixel_checks_live && res_pending && (!res_valid || res_data != res_pending_data))
        fail("res_valid or res_data changed before the transfer");
      res_pending = res_valid && !res_ready;
      res_pending_data = res_data;
      if (res_fire) begin
        while (res_plan_index < plan.size() && plan[res_plan_index].started
               && res_plan_beat >= plan[res_plan_index].frame.beats()) begin
          res_plan_index++;
          res_plan_beat = 0;
        end
        if (res_plan_index >= plan.size() || !plan[res_plan_index].started || !plan[res_plan_index].predicted)
          fail($sformatf("result beat %h with no camera beat left to answer", res_data));
        else begin
          record = plan[res_plan_index];
          check_result_half(record, res_plan_beat, 0, res_data[8:0]);
          check_result_half(record, res_plan_beat, 1, res_data[17:9]);
          if (record.start_beat + res_plan_beat >= cam_count)
            fail("result beat sent before its camera beat was accepted");
          res_beat_cycle[record.start_beat + res_plan_beat] = pixel_cycle;
          res_plan_beat++;
          record.results_seen++;
          if (record.results_seen == record.frame.beats() && record.summaries_seen == record.frame.summary.size())
            check_frame_complete(record);
        end
      end

      // summary sink
      if (pixel_checks_live && sum_pending && (!sum_valid || sum_data != sum_pending_data))
        fail("sum_valid or sum_data changed before the transfer");
      sum_pending = sum_valid && !sum_ready;
      sum_pending_data = sum_data;
      if (sum_fire) begin
        while (sum_plan_index < plan.size() && plan[sum_plan_index].predicted
               && plan[sum_plan_index].summaries_seen >= plan[sum_plan_index].frame.summary.size())
          sum_plan_index++;
        if (sum_plan_index >= plan.size() || !plan[sum_plan_index].predicted)
          fail($sformatf("summary %h with no tile left to summarize", sum_data));
        else begin
          record = plan[sum_plan_index];
          check_summary(record, record.summaries_seen, sum_data);
          record.received_summary.push_back(sum_data);
          record.summaries_seen++;
          if (record.results_seen == record.frame.beats() && record.summaries_seen == record.frame.summary.size())
            check_frame_complete(record);
        end
      end

      // reference transfers
      lead = ref_count - cam_count;
      if (ref_fire) begin
        if (lead >= LEAD_REF_LIMIT)
          fail($sformatf("reference beat accepted %0d beats ahead of the camera", lead));
        record = plan[ref_plan_index];
        if (ref_plan_beat == 0) begin
          record.started = 1;
          record.start_time = $realtime;
          record.start_beat = ref_count;
        end
        ref_beat_cycle[ref_count] = pixel_cycle;
        ref_count++;
        ref_plan_beat++;
        if (ref_plan_beat == record.frame.beats()) begin
          ref_plan_index++;
          ref_plan_beat = 0;
        end
      end

      // camera transfers
      if (cam_fire) begin
        frame_index = cam_frame_of(cam_count);
        if (frame_index < 0)
          fail("camera beat accepted before its frame's first reference beat");
        else if (lead < LEAD_CAM_MINIMUM && ref_count < plan[frame_index].start_beat + plan[frame_index].frame.beats())
          fail($sformatf("camera beat accepted only %0d beats behind the reference", lead));
        cam_beat_cycle[cam_count] = pixel_cycle;
        cam_beat_time[cam_count] = $realtime;
        cam_count++;
        cam_plan_beat++;
        if (cam_plan_beat == plan[cam_plan_index].frame.beats()) begin
          cam_plan_index++;
          cam_plan_beat = 0;
        end
      end

      // next reference beat
      if (!(ref_valid && !ref_fire)) begin
        if (ref_plan_index < plan.size() && ($urandom_range(99) >= ref_gap_percent)) begin
          ref_valid <= 1;
          ref_data <= plan[ref_plan_index].frame.ref_beat(ref_plan_beat);
        end
        else
          ref_valid <= 0;
      end

      // next camera beat, with planned gaps before chosen beats
      if (!(cam_valid && !cam_fire)) begin
        if (cam_plan_index < plan.size() && cam_gap_left == 0 && plan[cam_plan_index].camera_gap.exists(cam_plan_beat)) begin
          cam_gap_left = plan[cam_plan_index].camera_gap[cam_plan_beat];
          plan[cam_plan_index].camera_gap.delete(cam_plan_beat);
        end
        if (cam_gap_left > 0) begin
          cam_gap_left--;
          cam_valid <= 0;
        end
        else if (cam_plan_index < plan.size() && ($urandom_range(99) >= cam_gap_percent)) begin
          cam_valid <= 1;
          cam_data <= plan[cam_plan_index].frame.cam_beat(cam_plan_beat);
        end
        else
          cam_valid <= 0;
      end

      // sinks
      res_ready <= (pixel_cycle >= res_block_until) && ($urandom_range(99) < res_ready_percent);
      sum_ready <= (pixel_cycle >= sum_block_until) && ($urandom_range(99) < sum_ready_percent);
    end
  end

  // reset edges of the pixel domain
  always @(negedge rst_pixel_n) begin
    pixel_reset_fall_cycle = pixel_cycle;
    pixel_reset_fall_time = $realtime;
    register_log.push_back('{$realtime, 0, 32'h0, 1'b1});
  end

  always @(posedge rst_pixel_n) begin
    pixel_reset_rise_cycle = pixel_cycle;
    pixel_reset_rise_time = $realtime;
    pixel_reset_seen = 1;
  end


  //--------------------------------------------------------------------------
  // AHB-Lite master

  localparam int TRANS_IDLE = 0;
  localparam int TRANS_BUSY = 1;
  localparam int TRANS_NONSEQ = 2;
  localparam int TRANS_SEQ = 3;

  class ahb_access;
    int id;
    bit [15:0] address;
    bit write;
    bit [31:0] wdata;
    bit [2:0] size;
    bit [1:0] trans;
    bit select;
    bit [2:0] burst;
    bit [3:0] prot;
    bit pipelined;
    int other_waits;
    // outcome
    bit started;
    bit done;
    bit abandoned;
    bit error;
    bit [31:0] rdata;
    int waits;
    real start_time;
    real answer_time;

    function new(int number, int where, bit is_write, bit [31:0] value, int bytes_code, int kind, bit selected,
                 bit overlap);
      id = number;
      address = 16'(where);
      write = is_write;
      wdata = value;
      size = 3'(bytes_code);
      trans = 2'(kind);
      select = selected;
      burst = 3'($urandom_range(7));
      prot = 4'($urandom_range(15));
      pipelined = overlap;
    endfunction
  endclass

  ahb_access ahb_queue [$];
  ahb_access address_phase;
  ahb_access data_phase;
  int ahb_next_id;
  bit error_first_cycle;
  int other_waits_left;
  bit fabric_live;
  int fabric_live_count;
  bit data_phase_ours;
  bit data_phase_other;

  assign ahb_hready = data_phase_other ? (other_waits_left == 0) : ahb_hreadyout;

  // The simulator does not short-circuit a null test, so the data phase owner is kept in flags
  function automatic void set_data_phase(ahb_access access);
    data_phase = access;
    data_phase_ours = 0;
    data_phase_other = 0;
    if (access != null) begin
      data_phase_ours = access.select;
      data_phase_other = !access.select;
    end
  endfunction

  function automatic void drive_address_phase(ahb_access access);
    address_phase = access;
    ahb_hsel <= access.select;
    ahb_haddr <= access.address;
    ahb_htrans <= access.trans;
    ahb_hwrite <= access.write;
    ahb_hsize <= access.size;
    ahb_hburst <= access.burst;
    ahb_hprot <= access.prot;
  endfunction

  function automatic void drive_idle();
    address_phase = null;
    ahb_hsel <= 0;
    ahb_htrans <= TRANS_IDLE;
    ahb_hwrite <= 0;
    ahb_haddr <= 16'h0;
  endfunction

  function automatic bit is_table_write(ahb_access access);
    return access.select && access.write && access.trans >= TRANS_NONSEQ && access.size == 2
           && access.address >= ADDR_TABLE && access.address < ADDR_TABLE + 4 * NODE_COUNT
           && access.address[1:0] == 0;
  endfunction

  function automatic void finish_access(ahb_access access);
    int node;
    access.done = 1;
    access.answer_time = $realtime;
    if (is_table_write(access)) begin
      node = (access.address - ADDR_TABLE) / 4;
      host_writes_in_flight[node]--;
      if (!access.error && !access.abandoned) begin
        model.node_value[node] = access.wdata[29:0];
        model.node_loaded[node] = 1;
      end
    end
    if (!access.error && !access.abandoned && access.write && access.select && access.trans >= TRANS_NONSEQ
        && access.size == 2 && access.address < ADDR_TABLE_LANE && register_known(access.address)
        && !register_read_only(access.address))
      register_log.push_back('{$realtime, int'(access.address), access.wdata, 1'b0});
  endfunction

  // In test mode the block takes its AHB clock from clk_shift, and so does the master.
  // In shift the bus pins carry no transfer, so the master stands aside.
  always @(posedge clk_fabric) if (!test_mode) ahb_master_edge();
  always @(posedge clk_shift) if (test_mode && !scan_en) ahb_master_edge();

  task automatic ahb_master_edge();
    bit bus_ready;
    ahb_access next;
    int node;

    if (!rst_fabric_n) begin
      if (address_phase != null) begin
        address_phase.abandoned = 1;
        finish_access(address_phase);
      end
      if (data_phase != null) begin
        data_phase.abandoned = 1;
        finish_access(data_phase);
      end
      set_data_phase(null);
      drive_idle();
      error_first_cycle = 0;
      other_waits_left = 0;
      fabric_live = 0;
      fabric_live_count = 0;
    end
    else begin
      if (fabric_live_count < 4) fabric_live_count++;
      else fabric_live = 1;
      bus_ready = ahb_hready;

      // response checks of the data phase in progress
      if (data_phase_ours) begin
        if (error_first_cycle && !(ahb_hresp && ahb_hreadyout))
          fail("ERROR response did not have its second cycle");
        if (ahb_hresp && ahb_hreadyout && !error_first_cycle)
          fail("ERROR response without its first cycle");
        if (data_phase.trans < TRANS_NONSEQ && !(ahb_hreadyout && !ahb_hresp) && fabric_live)
          fail($sformatf("IDLE or BUSY transfer got hreadyout %0d hresp %0d", ahb_hreadyout, ahb_hresp));
        error_first_cycle = ahb_hresp && !ahb_hreadyout;
      end
      else if (fabric_live && (!ahb_hreadyout || ahb_hresp)) begin
        fail($sformatf("hreadyout %0d hresp %0d with no data phase", ahb_hreadyout, ahb_hresp));
      end

      if (data_phase_other && other_waits_left > 0)
        other_waits_left--;

      if (bus_ready) begin
        if (data_phase != null) begin
          data_phase.error = data_phase.select ? ahb_hresp : 0;
          data_phase.rdata = ahb_hrdata;
          finish_access(data_phase);
          if (data_phase.select && data_phase.trans >= TRANS_NONSEQ && !data_phase.error && data_phase.waits == 0 && fabric_live)
            fail($sformatf("access to %h served without a wait state", data_phase.address));
        end
        set_data_phase(null);
        if (address_phase != null) begin
          set_data_phase(address_phase);
          data_phase.started = 1;
          data_phase.start_time = $realtime;
          ahb_hwdata <= data_phase.wdata;
          other_waits_left = data_phase.select ? 0 : data_phase.other_waits;
          if (is_table_write(data_phase)) begin
            node = (data_phase.address - ADDR_TABLE) / 4;
            if (!host_writes_in_flight.exists(node)) host_writes_in_flight[node] = 0;
            host_writes_in_flight[node]++;
            mark_node_changing(node);
          end
        end
        address_phase = null;
        if (ahb_queue.size() > 0 && (data_phase == null || ahb_queue[0].pipelined)) begin
          next = ahb_queue.pop_front();
          drive_address_phase(next);
        end
        else
          drive_idle();
      end
      else if (data_phase != null) begin
        data_phase.waits++;
        if (data_phase.waits > 4000) begin
          fail($sformatf("AHB access to %h never answered", data_phase.address));
          data_phase.waits = 0;
        end
      end
    end
  endtask

  // Puts the next queued access on the bus at once, between clock edges, so
  // that the first edge after a reset release already samples its address phase.
  function automatic void ahb_launch_now();
    if (address_phase == null && data_phase == null && ahb_queue.size() > 0)
      drive_address_phase(ahb_queue.pop_front());
  endfunction

  function automatic ahb_access ahb_post(int address, bit write, bit [31:0] wdata, int size = 2,
                                         int trans = TRANS_NONSEQ, bit select = 1, bit pipelined = 0);
    ahb_access access = new(ahb_next_id, address, write, wdata, size, trans, select, pipelined);
    ahb_next_id++;
    ahb_queue.push_back(access);
    return access;
  endfunction

  task automatic ahb_wait(ahb_access access);
    while (!access.done) @(posedge clk_fabric);
  endtask

  task automatic ahb_write(int address, bit [31:0] data, output bit error);
    ahb_access access = ahb_post(address, 1, data);
    ahb_wait(access);
    error = access.error || access.abandoned;
  endtask

  task automatic ahb_read(int address, output bit [31:0] data, output bit error);
    ahb_access access = ahb_post(address, 0, 0);
    ahb_wait(access);
    data = access.rdata;
    error = access.error || access.abandoned;
  endtask

  task automatic write_ok(int address, bit [31:0] data);
    bit error;
    ahb_write(address, data, error);
    if (error) fail($sformatf("write of %h to %h got ERROR", data, address));
  endtask

  task automatic read_ok(int address, output bit [31:0] data);
    bit error;
    ahb_read(address, data, error);
    if (error) fail($sformatf("read of %h got ERROR", address));
  endtask

  task automatic expect_read(int address, bit [31:0] expected, string what);
    bit [31:0] data;
    read_ok(address, data);
    if (data !== expected) fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  task automatic read_node_lane(int lane, int node, output bit [31:0] data);
    write_ok(ADDR_TABLE_LANE, lane);
    read_ok(ADDR_TABLE + 4 * node, data);
  endtask

  // Every copy of the node must hold the same value; returns it
  task automatic read_node_all_lanes(int node, output bit [29:0] value, input string what);
    bit [31:0] data [4];
    for (int lane = 0; lane < 4; lane++)
      read_node_lane(lane, node, data[lane]);
    // back to the reset value, so that a register check that follows still holds
    write_ok(ADDR_TABLE_LANE, 0);
    for (int lane = 1; lane < 4; lane++)
      if (data[lane] != data[0])
        fail($sformatf("%s: node %0d reads %h from lane 0 but %h from lane %0d", what, node, data[0], data[lane], lane));
    value = data[0][29:0];
  endtask

  task automatic check_nodes_all_lanes(int nodes [$], string what);
    bit [29:0] value;
    foreach (nodes[i]) begin
      read_node_all_lanes(nodes[i], value, what);
      if (value != model.node_value[nodes[i]])
        fail($sformatf("%s: node %0d holds %h, expected %h", what, nodes[i], value, model.node_value[nodes[i]]));
    end
  endtask

  //--------------------------------------------------------------------------
  // Stimulus helpers

  // Stimulus arithmetic, kept in a class so that the simulator builds it once
  class stimulus;

    // A plausible press: darker with ink, with a little scatter
    static function bit [29:0] press_node(int node, int salt);
      int c = node % 7;
      int m = (node / 7) % 7;
      int y = (node / 49) % 7;
      int k = node / 343;
      int r = 1000 - 130 * c - 20 * m - 10 * y - 120 * k;
      int g = 1000 - 25 * c - 140 * m - 15 * y - 120 * k;
      int b = 1000 - 15 * c - 40 * m - 135 * y - 120 * k;
      int scatter = (node * 2654435 + salt * 40503) & 32'hffff;
      r += scatter % 31 - 15;
      g += (scatter / 31) % 31 - 15;
      b += (scatter / 961) % 31 - 15;
      if (r < 0) r = 0;
      if (g < 0) g = 0;
      if (b < 0) b = 0;
      if (r > 1023) r = 1023;
      if (g > 1023) g = 1023;
      if (b > 1023) b = 1023;
      return rgb_pack(r, g, b);
    endfunction

    static function bit [31:0] random_cmyk(int top);
      return {8'($urandom_range(top)), 8'($urandom_range(top)), 8'($urandom_range(top)), 8'($urandom_range(top))};
    endfunction

    // Camera sees the blurred reference, plus scatter and a few defects
    static function void make_camera(rcc_model model, rcc_frame frame, rcc_config cfg, int noise, int defect_permille);
      int value [3];
      model.blur_frame(frame, cfg);
      for (int p = 0; p < frame.height * LINE_PIXELS; p++) begin
        for (int ch = 0; ch < 3; ch++) begin
          value[ch] = rgb_channel(frame.blurred[p], ch);
          if (noise > 0) value[ch] += $urandom_range(2 * noise) - noise;
          if ($urandom_range(999) < defect_permille) value[ch] += $urandom_range(300) - 150;
          if (value[ch] < 0) value[ch] = 0;
          if (value[ch] > 1023) value[ch] = 1023;
        end
        frame.cam_pixel[p] = rgb_pack(value[0], value[1], value[2]);
      end
    endfunction

    static function rcc_frame random_frame(int rows, int ink_top, int spot_percent, int flat_tiles, int tile_width, int tile_height);
      rcc_frame frame = new(rows);
      bit [31:0] cmyk;
      int tile_cols = LINE_PIXELS / tile_width;
      bit flat_tile [];
      bit [31:0] flat_ink [];
      flat_tile = new[tile_cols * ((rows + tile_height - 1) / tile_height)];
      flat_ink = new[flat_tile.size()];
      foreach (flat_tile[t]) begin
        flat_tile[t] = $urandom_range(99) < flat_tiles;
        flat_ink[t] = stimulus::random_cmyk(ink_top);
      end
      for (int y = 0; y < rows; y++)
        for (int x = 0; x < LINE_PIXELS; x++) begin
          int t = (y / tile_height) * tile_cols + x / tile_width;
          cmyk = flat_tile[t] ? flat_ink[t] : stimulus::random_cmyk(ink_top);
          frame.ref_pixel[y * LINE_PIXELS + x] =
            ref_pack(cmyk, (!flat_tile[t] && $urandom_range(99) < spot_percent) ? $urandom_range(255) : 0);
        end
      return frame;
    endfunction

    // Flat tile of one ink in a lane, by local tile position
    static function void paint_tile(rcc_frame frame, int lane, int local_tile, int tile_row, int width, int tall,
                                       bit [31:0] cmyk, int spot);
      for (int y = tile_row * tall; y < (tile_row + 1) * tall && y < frame.height; y++)
        for (int dx = 0; dx < width; dx++)
          frame.ref_pixel[y * LINE_PIXELS + image_column(lane, local_tile * width + dx)] = ref_pack(cmyk, spot);
    endfunction

    // Filler that never forms a candidate and reads only nodes with every coordinate 1 or 2
    static function void fill_busy(rcc_frame frame);
      for (int p = 0; p < frame.height * LINE_PIXELS; p++)
        frame.ref_pixel[p] = ref_pack(stimulus::random_cmyk_range(45, 80), 0);
    endfunction

    static function bit [31:0] random_cmyk_range(int low, int high);
      return {8'($urandom_range(high, low)), 8'($urandom_range(high, low)),
              8'($urandom_range(high, low)), 8'($urandom_range(high, low))};
    endfunction

    // Camera of a tile set to a colour offset from what the table predicts for its ink
    static function void offset_tile_camera(rcc_frame frame, int lane, int local_tile, int tile_row, int width, int tall,
                                               int dr, int dg, int db);
      int p;
      int value [3];
      int delta [3];
      delta = '{dr, dg, db};
      for (int y = tile_row * tall; y < (tile_row + 1) * tall && y < frame.height; y++)
        for (int dx = 0; dx < width; dx++) begin
          p = y * LINE_PIXELS + image_column(lane, local_tile * width + dx);
          for (int ch = 0; ch < 3; ch++) begin
            value[ch] = rgb_channel(frame.cam_pixel[p], ch) + delta[ch];
            if (value[ch] < 0) value[ch] = 0;
            if (value[ch] > 1023) value[ch] = 1023;
          end
          frame.cam_pixel[p] = rgb_pack(value[0], value[1], value[2]);
        end
    endfunction

    static function void add_nodes(ref int nodes [$], input bit [31:0] cmyk);
      simplex_t sx = simplex(cmyk);
      bit known;
      for (int j = 0; j < 5; j++) begin
        known = 0;
        foreach (nodes[i])
          if (nodes[i] == sx.node[j]) known = 1;
        if (!known) nodes.push_back(sx.node[j]);
      end
    endfunction

    static function bit [31:0] distinct_ink(int index);
      bit [31:0] inks [8] = '{32'hf0101010, 32'h10f01010, 32'h1010f010, 32'h101010f0,
                             32'hc0c01010, 32'h10c0c010, 32'h1010c0c0, 32'hc01010c0};
      return inks[index];
    endfunction

    // Every node that a frame's pixels read, with or without weight
    static function void frame_nodes(rcc_frame frame, ref bit need [NODE_COUNT]);
      simplex_t sx;
      for (int p = 0; p < frame.height * LINE_PIXELS; p++) begin
        sx = simplex(frame.ref_pixel[p][39:8]);
        for (int j = 0; j < 5; j++)
          need[sx.node[j]] = 1;
      end
    endfunction

    static function void mark_node(rcc_frame frame, int node);
      simplex_t sx;
      bit touches;
      int x0;
      int y0;
      for (int p = 0; p < frame.height * LINE_PIXELS; p++) begin
        sx = simplex(frame.ref_pixel[p][39:8]);
        touches = 0;
        for (int j = 0; j < 5; j++)
          if (sx.weight[j] != 0 && sx.node[j] == node) touches = 1;
        if (!touches) continue;
        y0 = p / LINE_PIXELS;
        x0 = p % LINE_PIXELS;
        for (int y = y0 - 1; y <= y0 + 1; y++)
          for (int x = x0 - 1; x <= x0 + 1; x++)
            if (y >= 0 && y < frame.height && x >= 0 && x < LINE_PIXELS)
              frame.uncertain[y * LINE_PIXELS + x] = 1;
      end
      for (int s = 0; s < frame.summary.size(); s++)
        frame.summary_uncertain[s] = 1;
    endfunction

    static function void update(rcc_sample sample, int shift, ref bit [29:0] nodes [NODE_COUNT]);
      lms_update(sample, shift, nodes);
    endfunction
  endclass



  task automatic load_node(int node, bit [29:0] value);
    write_ok(ADDR_TABLE + 4 * node, {2'b0, value});
  endtask

  // Loads every node that a frame's pixels read and that is not loaded yet
  task automatic load_frame_nodes(rcc_frame frame);
    bit need [NODE_COUNT];
    stimulus::frame_nodes(frame, need);
    for (int n = 0; n < NODE_COUNT; n++)
      if (need[n] && !model.node_loaded[n]) load_node(n, stimulus::press_node(n, seed));
  endtask

  task automatic load_all_nodes();
    for (int n = 0; n < NODE_COUNT; n++)
      load_node(n, stimulus::press_node(n, seed));
  endtask

  // Each call starts one register further on, so that every register is sometimes
  // written last and sometimes followed by others before the frame starts.
  int config_rotation;

  task automatic write_config(rcc_config cfg);
    int addresses [$];
    bit [31:0] values [$];
    int first;
    addresses = '{ADDR_FRAME_HEIGHT, ADDR_TILE, ADDR_THRESHOLD, ADDR_BLUR};
    values = '{cfg.frame_height, {8'h0, 8'(cfg.tile_height), 6'h0, 10'(cfg.tile_width)}, cfg.threshold,
               {8'(cfg.blur_corner), 8'(cfg.blur_edge), 7'h0, 9'(cfg.blur_center)}};
    for (int ch = 0; ch < 3; ch++) begin
      addresses.push_back(ADDR_SPOT_R_LO + 8 * ch);
      values.push_back({7'h0, 9'(cfg.spot_point[ch][2]), 7'h0, 9'(cfg.spot_point[ch][1])});
      addresses.push_back(ADDR_SPOT_R_HI + 8 * ch);
      values.push_back({7'h0, 9'(cfg.spot_point[ch][4]), 7'h0, 9'(cfg.spot_point[ch][3])});
    end
    first = config_rotation % addresses.size();
    config_rotation++;
    for (int i = 0; i < addresses.size(); i++)
      write_ok(addresses[(first + i) % addresses.size()], values[(first + i) % addresses.size()]);
  endtask

  task automatic write_ctrl(bit run, bit refit, int shift);
    write_ok(ADDR_CTRL, {25'h0, 3'(shift), 2'b0, refit, run});
  endtask

  function automatic rcc_config config_of(int rows, int tile_width, int tile_height, int threshold,
                                          int center, int side, int corner);
    rcc_config cfg = new();
    cfg.frame_height = rows;
    cfg.tile_width = tile_width;
    cfg.tile_height = tile_height;
    cfg.threshold = threshold;
    cfg.blur_center = center;
    cfg.blur_edge = side;
    cfg.blur_corner = corner;
    return cfg;
  endfunction

  function automatic void random_spot(rcc_config cfg);
    for (int ch = 0; ch < 3; ch++)
      for (int p = 1; p < 5; p++)
        cfg.spot_point[ch][p] = $urandom_range(40, 300);
  endfunction



  function automatic frame_record make_record(rcc_frame frame);
    frame_record record = new();
    record.frame = frame;
    record.height = frame.height;
    return record;
  endfunction

  function automatic void queue_frame(rcc_frame frame);
    plan.push_back(make_record(frame));
  endfunction


  // Waits until every frame queued so far has sent all its outputs
  task automatic wait_outputs_done(int limit_cycles, string what);
    longint give_up = pixel_cycle + limit_cycles;
    bit done;
    forever begin
      done = 1;
      for (int i = epoch_first; i < plan.size(); i++)
        if (!plan[i].complete) done = 0;
      if (done) break;
      if (pixel_cycle > give_up) begin
        fail($sformatf("%s: outputs still missing after %0d cycles (results %0d, summaries %0d of frame %0d)",
                       what, limit_cycles, res_plan_index < plan.size() ? plan[res_plan_index].results_seen : -1,
                       sum_plan_index < plan.size() ? plan[sum_plan_index].summaries_seen : -1, res_plan_index));
        break;
      end
      @(posedge clk_pixel);
    end
  endtask

  task automatic wait_frame_started(int index);
    longint give_up = pixel_cycle + 100000;
    while (!plan[index].started && pixel_cycle < give_up) @(posedge clk_pixel);
    if (!plan[index].started) fail($sformatf("plan frame %0d never started", index));
  endtask

  task automatic wait_cam_beat(longint beat);
    longint give_up = pixel_cycle + 200000;
    while (cam_count <= beat && pixel_cycle < give_up) @(posedge clk_pixel);
    if (cam_count <= beat) fail($sformatf("camera beat %0d never accepted", beat));
  endtask

  task automatic wait_ref_beat(longint beat);
    longint give_up = pixel_cycle + 200000;
    while (ref_count <= beat && pixel_cycle < give_up) @(posedge clk_pixel);
    if (ref_count <= beat) fail($sformatf("reference beat %0d never accepted", beat));
  endtask

  task automatic pixel_cycles(int count);
    repeat (count) @(posedge clk_pixel);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  //--------------------------------------------------------------------------
  // Resets

  task automatic start_resets();
    rst_pixel_n = 0;
    rst_fabric_n = 0;
    #(pixel_period * (PIXEL_RESET_CYCLES + 4) + 0.37);
    rst_fabric_n = 1;
    #(pixel_period * 3 + 0.21);
    rst_pixel_n = 1;
    #(FABRIC_PERIOD * 17);
  endtask

  // Pixel reset of exactly the minimum length, released between clock edges
  task automatic pulse_pixel_reset();
    rst_pixel_n = 0;
    #(pixel_period * PIXEL_RESET_CYCLES);
    rst_pixel_n = 1;
  endtask

  task automatic pulse_fabric_reset();
    rst_fabric_n = 0;
    #(FABRIC_PERIOD * FABRIC_RESET_CYCLES);
    rst_fabric_n = 1;
  endtask

  task automatic pulse_both_resets();
    rst_pixel_n = 0;
    rst_fabric_n = 0;
    #(pixel_period * PIXEL_RESET_CYCLES);
    rst_pixel_n = 1;
    rst_fabric_n = 1;
  endtask

  // test_mode may change only after clk_shift has been low for a full period. We also
  // change it while clk_pixel and clk_fabric are low, so that no clock mux makes a short pulse.
  task automatic set_test_mode(bit value);
    shift_stopped = 1;
    if (clk_shift) @(negedge clk_shift);
    #(SHIFT_PERIOD + 0.5);
    while (clk_pixel || clk_fabric) #(0.1);
    test_mode = value;
    #(SHIFT_PERIOD + 0.5);
    shift_stopped = 0;
  endtask

  // One frame on clk_shift in test mode. Its outputs are taken but not checked, because
  // the pixel path reads undefined nodes there.
  task automatic stream_test_frame(rcc_frame frame);
    int ref_beat = 0;
    int cam_beat = 0;
    res_ready <= 1;
    sum_ready <= 1;
    ref_valid <= 1;
    ref_data <= frame.ref_beat(0);
    cam_valid <= 1;
    cam_data <= frame.cam_beat(0);
    forever begin
      @(posedge clk_shift);
      if (ref_valid && ref_ready) ref_beat++;
      if (cam_valid && cam_ready) cam_beat++;
      if (cam_beat == frame.beats()) break;
      ref_valid <= ref_beat < frame.beats();
      if (ref_beat < frame.beats()) ref_data <= frame.ref_beat(ref_beat);
      cam_data <= frame.cam_beat(cam_beat);
    end
    ref_valid <= 0;
    cam_valid <= 0;
    repeat (500) @(posedge clk_shift);
  endtask

  task automatic check_registers_reset(string what);
    int addresses [$] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_FRAME_HEIGHT, ADDR_TILE, ADDR_THRESHOLD, ADDR_BLUR,
                          ADDR_SPOT_R_LO, ADDR_SPOT_R_HI, ADDR_SPOT_G_LO, ADDR_SPOT_G_HI, ADDR_SPOT_B_LO,
                          ADDR_SPOT_B_HI, ADDR_TABLE_LANE, ADDR_SAMPLE_COUNT};
    foreach (addresses[i])
      expect_read(addresses[i], register_reset_value(addresses[i]), what);
  endtask

  //--------------------------------------------------------------------------
  // Ending a run

  task automatic finish_run();
    wait_outputs_done(200000, "end of run");
    pixel_cycles(200);
    if (res_valid || sum_valid) fail("outputs still valid after the last expected beat");
    if (error_count > 0) $fatal(1, "%0d errors", error_count);
    $display("BENCH PASS");
    $finish;
  endtask

  // Progress watchdog and run time limit
  initial begin
    longint limit_cycles;
    if (!$value$plusargs("limit_cycles=%d", limit_cycles)) limit_cycles = 3000000;
    forever begin
      pixel_cycles(1000);
      if (pixel_cycle > limit_cycles) begin
        $display("BENCH FAIL watchdog: run longer than %0d clk_pixel cycles", limit_cycles);
        $fatal(1, "watchdog");
      end
    end
  end

  //--------------------------------------------------------------------------
  // Shared test steps

  task automatic init_bench();
    error_count = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    if (!$value$plusargs("period_ns=%f", pixel_period)) pixel_period = 10.0;
    void'($urandom(seed));
    model = new();
    pixel_cycle = 0;
    epoch_first = 0;
    ref_plan_index = 0;
    ref_plan_beat = 0;
    cam_plan_index = 0;
    cam_plan_beat = 0;
    res_plan_index = 0;
    res_plan_beat = 0;
    sum_plan_index = 0;
    ref_count = 0;
    cam_count = 0;
    ref_gap_percent = 0;
    cam_gap_percent = 0;
    res_ready_percent = 100;
    sum_ready_percent = 100;
    res_block_until = 0;
    sum_block_until = 0;
    cam_gap_left = 0;
    pixel_reset_fall_cycle = 0;
    pixel_reset_rise_cycle = 0;
    pixel_reset_fall_time = 0;
    pixel_reset_rise_time = 0;
    pixel_reset_seen = 0;
    pixel_checks_live = 0;
    res_pending = 0;
    sum_pending = 0;
    res_pending_data = 0;
    sum_pending_data = 0;
    ref_valid = 0;
    ref_data = 0;
    cam_valid = 0;
    cam_data = 0;
    res_ready = 0;
    sum_ready = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 0;
    ahb_hburst = 0;
    ahb_hprot = 0;
    ahb_hwdata = 0;
    address_phase = null;
    set_data_phase(null);
    ahb_next_id = 0;
    error_first_cycle = 0;
    other_waits_left = 0;
    fabric_live = 0;
    fabric_live_count = 0;
    config_rotation = 0;
  endtask

  function automatic int frame_index_last();
    return plan.size() - 1;
  endfunction

  function automatic int ceil_div(longint a, longint b);
    return int'((a + b - 1) / b);
  endfunction






  // Applies the frame's samples to the model table, as the block must have done
  function automatic int apply_frame_refit(frame_record record);
    if (!record.frame.cfg.refit_enable) return 0;
    if (!model.apply_samples(record.frame.samples, record.frame.cfg.refit_shift, model.node_value))
      fail("bench: refit order not determined");
    return record.frame.samples.size();
  endfunction

  task automatic run_frame_alone(rcc_frame frame, rcc_config cfg, bit refit, int shift);
    load_frame_nodes(frame);
    write_config(cfg);
    queue_frame(frame);
    write_ctrl(1, refit, shift);
    wait_frame_started(frame_index_last());
    write_ctrl(0, refit, shift);
    wait_outputs_done(400000, "frame");
    pixel_cycles(300);
  endtask

  //--------------------------------------------------------------------------
  // Lane checks: refit samples, flagged candidates, thresholds

  // Sets one pixel of a tile far from its blurred reference, so that the tile is flagged
  function automatic void spoil_tile(rcc_frame frame, int lane, int local_tile, int tile_row, int width, int tall);
    int p = (tile_row * tall + 1) * LINE_PIXELS + image_column(lane, local_tile * width + 5);
    int value [3];
    for (int ch = 0; ch < 3; ch++)
      value[ch] = (rgb_channel(frame.blurred[p], ch) > 511) ? 0 : 1023;
    frame.cam_pixel[p] = rgb_pack(value[0], value[1], value[2]);
  endfunction

  // Short stops of the result sink while a frame streams, so that the blur buffers fill up
  task automatic stall_results(int stops);
    for (int stop = 0; stop < stops; stop++) begin
      pixel_cycles($urandom_range(3000, 1500));
      res_block_until = pixel_cycle + $urandom_range(600, 300);
    end
  endtask

  task automatic run_lane_frame(rcc_frame frame, rcc_config cfg, int stops);
    write_config(cfg);
    write_ctrl(1, cfg.refit_enable, cfg.refit_shift);
    queue_frame(frame);
    fork
      stall_results(stops);
    join_none
    wait_frame_started(frame_index_last());
    wait_outputs_done(400000, "lane frame");
    pixel_cycles(500);
  endtask

  // Samples of every lane-0 tile column class that the flatness array treats apart (3, 14,
  // 31 and the last), with fresh inks and camera means in every tile row. Lane 1 gets its own
  // candidates so that the two lanes drift apart at their seam. Nodes with full weight and a
  // shift of 0 make every bit of a camera mean reach the table.
  task automatic lane_refit_samples();
    int rows = 9;
    rcc_config cfg = config_of(rows, 25, 3, 255, 150, 20, 6);
    rcc_frame frame = new(rows);
    bit [31:0] inks [8] = '{32'h00000000, 32'hff000000, 32'h18cd3390, 32'h00ff0000,
                            32'h0000f0f0, 32'h5d8f1777, 32'h1010f010, 32'h101010f0};
    // the third flat tile of a row finds both candidate places full
    int lane0_tiles [3][3] = '{'{3, 14, 20}, '{31, 39, 39}, '{3, 14, 31}};
    int lane0_inks [3][3] = '{'{0, 1, 2}, '{3, 4, 4}, '{2, 5, 0}};
    int lane1_tiles [3] = '{8, 22, 35};
    int nodes [$];
    int samples;
    bit [31:0] count_before;
    bit [31:0] count_after;

    cfg.refit_enable = 1;
    cfg.refit_shift = 0;
    stimulus::fill_busy(frame);
    for (int tile_row = 0; tile_row < rows / 3; tile_row++) begin
      for (int i = 0; i < 3; i++)
        stimulus::paint_tile(frame, 0, lane0_tiles[tile_row][i], tile_row, 25, 3, inks[lane0_inks[tile_row][i]], 0);
      stimulus::paint_tile(frame, 1, lane1_tiles[tile_row], tile_row, 25, 3, inks[6 + tile_row % 2], 0);
    end
    foreach (inks[i]) stimulus::add_nodes(nodes, inks[i]);
    stimulus::make_camera(model, frame, cfg, 2, 0);
    for (int tile_row = 0; tile_row < rows / 3; tile_row++) begin
      for (int i = 0; i < 3; i++)
        stimulus::offset_tile_camera(frame, 0, lane0_tiles[tile_row][i], tile_row, 25, 3,
                                     -30 - 7 * tile_row, 25 - 11 * i, -45 + 13 * tile_row);
      stimulus::offset_tile_camera(frame, 1, lane1_tiles[tile_row], tile_row, 25, 3, 20, -35, 15);
    end

    read_ok(ADDR_SAMPLE_COUNT, count_before);
    ref_gap_percent = 20;
    cam_gap_percent = 10;
    run_lane_frame(frame, cfg, 3);
    ref_gap_percent = 0;
    cam_gap_percent = 0;
    samples = apply_frame_refit(plan[frame_index_last()]);
    if (samples != 9) fail($sformatf("bench: lane refit frame has %0d samples, planned 9", samples));
    check_nodes_all_lanes(nodes, "lane refit samples");
    read_ok(ADDR_SAMPLE_COUNT, count_after);
    if (count_after - count_before != samples)
      fail($sformatf("SAMPLE_COUNT rose by %0d, expected %0d", count_after - count_before, samples));
  endtask

  // Flat tiles that hold a flagged pixel give no sample. The camera scatter spreads dE4 on
  // both sides of a THRESHOLD with bit 6 set.
  task automatic lane_flagged_candidates();
    int rows = 6;
    rcc_config cfg = config_of(rows, 25, 3, 72, 128, 24, 8);
    rcc_frame frame;
    int tiles [2][2] = '{'{3, 31}, '{14, 39}};
    bit [31:0] count_before;
    bit [31:0] count_after;

    cfg.refit_enable = 1;
    cfg.refit_shift = 0;
    random_spot(cfg);
    frame = stimulus::random_frame(rows, 255, 10, 0, 25, 3);
    for (int tile_row = 0; tile_row < 2; tile_row++)
      for (int i = 0; i < 2; i++)
        stimulus::paint_tile(frame, 0, tiles[tile_row][i], tile_row, 25, 3, stimulus::distinct_ink(2 * tile_row + i), 0);
    stimulus::make_camera(model, frame, cfg, 20, 10);
    for (int tile_row = 0; tile_row < 2; tile_row++)
      for (int i = 0; i < 2; i++)
        spoil_tile(frame, 0, tiles[tile_row][i], tile_row, 25, 3);

    read_ok(ADDR_SAMPLE_COUNT, count_before);
    run_lane_frame(frame, cfg, 2);
    if (plan[frame_index_last()].frame.samples.size() != 0)
      fail("bench: a flagged candidate was expected to give no sample");
    read_ok(ADDR_SAMPLE_COUNT, count_after);
    if (count_after != count_before)
      fail($sformatf("SAMPLE_COUNT rose by %0d over a frame whose candidates were all flagged",
                     count_after - count_before));
  endtask

  // A frame of more than 512 rows, cut short by a pixel reset once the summaries of its
  // first three tile rows are out. Only those rows are predicted.
  task automatic lane_tall_frame();
    int rows = 520;
    int head_rows = 9;
    rcc_config cfg = config_of(rows, 50, 3, 24, 128, 24, 8);
    rcc_frame head;
    rcc_frame frame = new(rows);
    frame_record record;
    longint give_up;

    random_spot(cfg);
    head = stimulus::random_frame(head_rows + 1, 255, 10, 20, 50, 3);
    stimulus::make_camera(model, head, cfg, 6, 20);
    for (int p = 0; p < (head_rows + 1) * LINE_PIXELS; p++) begin
      frame.ref_pixel[p] = head.ref_pixel[p];
      frame.cam_pixel[p] = head.cam_pixel[p];
    end
    load_frame_nodes(head);
    write_config(cfg);
    write_ctrl(1, 0, 2);
    record = make_record(frame);
    record.head_rows = head_rows;
    plan.push_back(record);
    wait_frame_started(frame_index_last());
    while (!record.predicted) @(posedge clk_pixel);

    give_up = pixel_cycle + 200000;
    while ((record.summaries_seen < record.frame.summary.size() || record.results_seen < head_rows * LINE_BEATS)
           && pixel_cycle < give_up)
      @(posedge clk_pixel);
    if (record.summaries_seen < record.frame.summary.size())
      fail($sformatf("tall frame: %0d of %0d summaries of its first tile rows", record.summaries_seen,
                     record.frame.summary.size()));
    #(0.4);
    pulse_pixel_reset();
    fabric_cycles(17);
    check_registers_reset("registers after a tall frame was cut short");
  endtask

  //--------------------------------------------------------------------------
  // Sustained workload

  task automatic test_workload();
    rcc_config cfg = config_of(4, 40, 3, 16, 128, 24, 8);
    rcc_frame frame;
    longint first;
    longint cycles;
    random_spot(cfg);
    load_all_nodes();
    write_config(cfg);
    for (int f = 0; f < 3; f++) begin
      frame = stimulus::random_frame(4, 255, 20, 25, 40, 3);
      stimulus::make_camera(model, frame, cfg, 3, 5);
      queue_frame(frame);
    end
    write_ctrl(1, 0, 2);
    wait_outputs_done(400000, "workload");

    // steady state: the middle frame's second and third camera rows
    first = plan[1].start_beat + LINE_BEATS;
    cycles = cam_beat_cycle[first + LINE_BEATS] - cam_beat_cycle[first];
    $display("workload: %0d clk_pixel cycles for %0d camera pixels", cycles, 2 * LINE_BEATS);
    $display("FIGURE cycles_per_kpixel %0d", ceil_div(cycles * 1000, 2 * LINE_BEATS));
  endtask

  // The lane's own run: refit samples of every tile class, flagged candidates and a tall frame
  task automatic test_lane_refit();
    load_all_nodes();
    lane_refit_samples();
    lane_flagged_candidates();
    lane_tall_frame();
  endtask

  //--------------------------------------------------------------------------
  // Strip seams and outer edges

  task automatic test_seams();
    rcc_config cfg;
    rcc_frame frame;
    bit [31:0] palette [6];
    int blur [3][3] = '{'{64, 32, 16}, '{0, 64, 0}, '{16, 16, 44}};
    int edges [5] = '{0, 1000, 2000, 3000, 4000};
    int colour;
    palette = '{32'h00000000, 32'hff000000, 32'h00ff0000, 32'h0000ff00, 32'h000000ff, 32'h80402010};
    for (int f = 0; f < 3; f++) begin
      cfg = config_of(3, 40, 3, 2, blur[f][0], blur[f][1], blur[f][2]);
      random_spot(cfg);
      frame = new(3);
      for (int y = 0; y < 3; y++)
        for (int x = 0; x < LINE_PIXELS; x++) begin
          colour = (x / 8 + y + f) % 6;
          foreach (edges[e])
            if (x >= edges[e] - 6 && x < edges[e] + 6) begin
              case ((y + f) % 3)
                0: colour = (x < edges[e]) ? 1 : 2;
                1: colour = (x == edges[e] || x == edges[e] - 1) ? 4 : 0;
                default: colour = ((x + y) % 2 == 0) ? 3 : 5;
              endcase
            end
          frame.ref_pixel[y * LINE_PIXELS + x] = ref_pack(palette[colour], (x % 97 == 3 || x == 999 || x == 2000) ? 200 : 0);
        end
      load_frame_nodes(frame);
      stimulus::make_camera(model, frame, cfg, 1, 2);
      run_frame_alone(frame, cfg, 0, 2);
    end
  endtask

  //--------------------------------------------------------------------------
  // Frame start and end, settings per frame

  task automatic expect_status(bit ref_busy, bit cam_busy, int frames, string what);
    bit [31:0] data;
    read_ok(ADDR_STATUS, data);
    if (data[1:0] != {cam_busy, ref_busy} || int'(data[31:16]) != frames % 65536 || data[15:2] != 0)
      fail($sformatf("%s: STATUS %h, expected busy %0d/%0d and %0d frames", what, data, ref_busy, cam_busy, frames));
  endtask

  task automatic test_frames();
    rcc_config cfgs [$];
    rcc_frame frame;
    ahb_access access;
    longint race_write_cycles;
    longint end_beat;
    int index;
    int offsets [3] = '{-4, 0, 4};

    cfgs.push_back(config_of(2, 40, 40, 16, 256, 0, 0));
    cfgs.push_back(config_of(5, 25, 3, 8, 128, 24, 8));
    cfgs.push_back(config_of(3, 125, 3, 30, 200, 10, 4));
    cfgs.push_back(config_of(7, 50, 4, 4, 300, 40, 20));
    cfgs.push_back(config_of(2, 1000, 255, 20, 100, 30, 9));
    cfgs.push_back(config_of(2, 200, 3, 10, 100, 30, 9));
    cfgs.push_back(config_of(2, 200, 3, 25, 100, 30, 9));
    cfgs.push_back(config_of(2, 200, 3, 12, 100, 30, 9));
    cfgs.push_back(config_of(2, 40, 3, 16, 256, 0, 0));
    cfgs.push_back(config_of(2, 40, 3, 16, 256, 0, 0));
    for (int f = 1; f < 5; f++) random_spot(cfgs[f]);
    for (int f = 5; f < cfgs.size(); f++) cfgs[f].spot_point = cfgs[4].spot_point;

    // one frame, then no reference at all: the last row must still come out
    frame = stimulus::random_frame(2, 120, 30, 20, 40, 40);
    load_frame_nodes(frame);
    stimulus::make_camera(model, frame, cfgs[0], 3, 5);
    write_config(cfgs[0]);
    queue_frame(frame);
    write_ctrl(1, 0, 2);
    wait_outputs_done(20000, "single frame with the reference stream stopped");
    pixel_cycles(2000);
    expect_status(0, 0, 1, "after one frame");

    // back-to-back frames, each frame's settings written while the one before runs
    for (int f = 1; f < cfgs.size(); f++) begin
      frame = stimulus::random_frame(cfgs[f].frame_height, 120, 30, 20, cfgs[f].tile_width, cfgs[f].tile_height);
      load_frame_nodes(frame);
      stimulus::make_camera(model, frame, cfgs[f], 3, 5);
      if (f >= 6) begin
        // THRESHOLD written so that its answer falls near the frame start
        end_beat = plan[f - 1].start_beat + plan[f - 1].frame.beats();
        wait_ref_beat(end_beat - race_write_cycles + offsets[f - 6] - 1);
        access = ahb_post(ADDR_THRESHOLD, 1, cfgs[f].threshold);
        queue_frame(frame);
        ahb_wait(access);
        if (access.error) fail("THRESHOLD write got ERROR");
      end
      else begin
        write_config(cfgs[f]);
        queue_frame(frame);
      end
      index = frame_index_last();
      if (f == 1) begin
        // calibrate the THRESHOLD race on a plain write
        access = ahb_post(ADDR_TABLE_LANE, 1, 0);
        ahb_wait(access);
        race_write_cycles = longint'((access.answer_time - access.start_time) / pixel_period) + 2;
      end
      wait_frame_started(index);
      if (f == 1) begin
        wait_cam_beat(plan[index].start_beat + LINE_BEATS + 500);
        expect_status(1, 1, 1, "in the middle of a frame");
      end
      if (f == cfgs.size() - 2) begin
        write_ctrl(0, 0, 2);
        wait_outputs_done(40000, "frame after CTRL.RUN was cleared");
        frame = stimulus::random_frame(2, 120, 30, 20, 40, 3);
        load_frame_nodes(frame);
        stimulus::make_camera(model, frame, cfgs[f + 1], 3, 5);
        queue_frame(frame);
        pixel_cycles(3000);
        if (plan[frame_index_last()].started) fail("a frame started while CTRL.RUN was 0");
        expect_status(0, 0, f + 1, "with CTRL.RUN cleared");
        write_ctrl(1, 0, 2);
        wait_frame_started(frame_index_last());
        break;
      end
    end
    wait_outputs_done(100000, "frames");
    foreach (plan[i])
      if (plan[i].threshold_options.size() > 1)
        $display("frames: frame %0d began within one fabric cycle of a THRESHOLD answer", i);
  endtask

  //--------------------------------------------------------------------------
  // Back-pressure and gaps

  task automatic test_backpressure();
    rcc_config cfg = config_of(3, 25, 3, 12, 160, 16, 8);
    rcc_frame frame;
    random_spot(cfg);
    ref_gap_percent = 30;
    cam_gap_percent = 30;
    res_ready_percent = 60;
    sum_ready_percent = 40;
    write_config(cfg);
    for (int f = 0; f < 3; f++) begin
      frame = stimulus::random_frame(3, 120, 20, 20, 25, 3);
      load_frame_nodes(frame);
      stimulus::make_camera(model, frame, cfg, 3, 8);
      queue_frame(frame);
    end
    write_ctrl(1, 0, 2);
    fork
      begin
        // long stops of either sink, and once both together
        for (int burst = 0; burst < 6; burst++) begin
          pixel_cycles($urandom_range(1500, 400));
          case (burst % 3)
            0: res_block_until = pixel_cycle + $urandom_range(3000, 1000);
            1: sum_block_until = pixel_cycle + $urandom_range(3000, 1000);
            default: begin
              res_block_until = pixel_cycle + 2500;
              sum_block_until = pixel_cycle + 2500;
            end
          endcase
        end
      end
      begin
        // Every frame gets 60 short stops of the result sink. A stop holds the lanes' blurred
        // pixel buffers full, and it takes many stops before the waiting head has been in every
        // entry of a buffer.
        for (int f = 0; f < 3; f++) begin
          wait_frame_started(f);
          for (int stop = 0; stop < 60; stop++) begin
            wait_cam_beat(plan[f].start_beat + stop * plan[f].frame.beats() / 60 + $urandom_range(plan[f].frame.beats() / 120));
            if (res_block_until < pixel_cycle + 60)
              res_block_until = pixel_cycle + 60;
          end
        end
      end
    join_none
    wait_outputs_done(600000, "back-pressure");
  endtask

  //--------------------------------------------------------------------------
  // Registers over AHB

  task automatic test_ahb();
    int rw [$] = '{ADDR_CTRL, ADDR_FRAME_HEIGHT, ADDR_TILE, ADDR_THRESHOLD, ADDR_BLUR, ADDR_SPOT_R_LO, ADDR_SPOT_R_HI,
                   ADDR_SPOT_G_LO, ADDR_SPOT_G_HI, ADDR_SPOT_B_LO, ADDR_SPOT_B_HI, ADDR_TABLE_LANE};
    int read_only [$] = '{ADDR_ID, ADDR_STATUS, ADDR_SAMPLE_COUNT};
    int unmapped [$] = '{'h01C, 'h038, 'h03C, 'h048, 'h100, 'h7FFC, ADDR_TABLE + 4 * NODE_COUNT, 'hFFFC};
    bit [31:0] value;
    bit [31:0] data;
    bit [31:0] kept;
    bit error;
    ahb_access first;
    ahb_access second;
    ahb_access accesses [$];
    int nodes [$];
    bit [29:0] node_data;
    rcc_frame frame;
    bit [31:0] ink = 32'h5d8f1777;

    check_registers_reset("reset value");

    // read/write registers, unused bits read as 0
    foreach (rw[i]) begin
      for (int pass = 0; pass < 3; pass++) begin
        value = (pass == 0) ? 32'hffff_ffff : (pass == 1) ? $urandom : 32'h0;
        if (rw[i] == ADDR_CTRL) value[0] = 0;
        write_ok(rw[i], value);
        expect_read(rw[i], value & register_mask(rw[i]), "read/write register");
      end
      write_ok(rw[i], register_reset_value(rw[i]));
    end

    // read-only registers refuse writes and keep their value
    foreach (read_only[i]) begin
      ahb_write(read_only[i], 32'h1234_5678, error);
      if (!error) fail($sformatf("write to read-only %h was not refused", read_only[i]));
      expect_read(read_only[i], register_reset_value(read_only[i]), "read-only after a refused write");
    end

    // sizes other than a word, and unaligned addresses
    write_ok(ADDR_THRESHOLD, 77);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      first = ahb_post(ADDR_THRESHOLD, 1, 5, size);
      second = ahb_post(ADDR_THRESHOLD, 0, 0, size);
      ahb_wait(second);
      if (!first.error || !second.error) fail($sformatf("hsize %0d access was not refused", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_write(ADDR_THRESHOLD + offset, 9, error);
      if (!error) fail($sformatf("unaligned write to %h was not refused", ADDR_THRESHOLD + offset));
      ahb_read(ADDR_THRESHOLD + offset, data, error);
      if (!error) fail($sformatf("unaligned read of %h was not refused", ADDR_THRESHOLD + offset));
      ahb_write(ADDR_TABLE + 4 * 7 + offset, 9, error);
      if (!error) fail("unaligned table write was not refused");
    end
    expect_read(ADDR_THRESHOLD, 77, "THRESHOLD after refused accesses");

    // unmapped addresses
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hdead_beef, error);
      if (!error) fail($sformatf("write to unmapped %h was not refused", unmapped[i]));
      ahb_read(unmapped[i], data, error);
      if (!error) fail($sformatf("read of unmapped %h was not refused", unmapped[i]));
    end

    // IDLE and BUSY get a zero-wait OKAY, checked cycle by cycle in the master
    for (int i = 0; i < 4; i++) begin
      first = ahb_post(ADDR_THRESHOLD, i % 2, 3, 2, (i < 2) ? TRANS_IDLE : TRANS_BUSY);
      ahb_wait(first);
      if (first.error) fail("IDLE or BUSY transfer got ERROR");
    end
    expect_read(ADDR_THRESHOLD, 77, "THRESHOLD after IDLE and BUSY transfers");

    // pipelined and burst transfers are served in bus order
    accesses.delete();
    for (int i = 0; i < 8; i++) begin
      accesses.push_back(ahb_post(ADDR_THRESHOLD, 1, i * 11 + 1, 2, (i % 2) ? TRANS_SEQ : TRANS_NONSEQ, 1, 1));
      accesses.push_back(ahb_post(ADDR_THRESHOLD, 0, 0, 2, TRANS_SEQ, 1, 1));
    end
    ahb_wait(accesses[$]);
    for (int i = 0; i < 8; i++)
      if (accesses[2 * i].error || accesses[2 * i + 1].error || accesses[2 * i + 1].rdata != i * 11 + 1)
        fail($sformatf("pipelined write/read %0d read %h", i, accesses[2 * i + 1].rdata));

    // another slave's wait states before a pipelined access
    first = ahb_post(ADDR_BLUR, 1, 32'h5555_5555, 2, TRANS_NONSEQ, 0, 0);
    first.other_waits = 3;
    second = ahb_post(ADDR_THRESHOLD, 1, 99, 2, TRANS_NONSEQ, 1, 1);
    ahb_wait(second);
    expect_read(ADDR_THRESHOLD, 99, "write after another slave's wait states");
    expect_read(ADDR_BLUR, register_reset_value(ADDR_BLUR), "BLUR after an access to another slave");

    // table nodes, written and read back from every lane
    for (int i = 0; i < 24; i++) nodes.push_back($urandom_range(NODE_COUNT - 1));
    nodes.push_back(0);
    nodes.push_back(NODE_COUNT - 1);
    foreach (nodes[i]) load_node(nodes[i], 30'($urandom));
    check_nodes_all_lanes(nodes, "table read-back");
    for (int lane = 0; lane < 4; lane++) begin
      write_ok(ADDR_TABLE_LANE, lane);
      expect_read(ADDR_TABLE_LANE, lane, "TABLE_LANE");
    end
    ahb_write(ADDR_TABLE + 4 * nodes[0], 32'h3fff_ffff, error);
    write_ok(ADDR_TABLE + 4 * nodes[0], 32'hffff_ffff);
    model.node_value[nodes[0]] = 30'h3fff_ffff;
    expect_read(ADDR_TABLE + 4 * nodes[0], 32'h3fff_ffff, "table node with unused bits written");
    first = ahb_post(ADDR_TABLE + 4 * nodes[1], 1, 0, 1);
    ahb_wait(first);
    if (!first.error) fail("halfword table write was not refused");
    check_nodes_all_lanes(nodes, "table after a refused write");
    expect_read(ADDR_STATUS, 0, "STATUS when idle");
    expect_read(ADDR_SAMPLE_COUNT, 0, "SAMPLE_COUNT when idle");

    // Test mode with scan_en 0, entered and left with both resets low as a tester would.
    // The specification gives no reset length for test mode, so we hold the resets for
    // the pixel minimum counted in clk_shift cycles and wait 17 cycles before the bus.
    // A refit frame also runs there, and its samples must be lost like the table write.
    frame = new(3);
    for (int p = 0; p < 3 * LINE_PIXELS; p++) begin
      frame.ref_pixel[p] = ref_pack(ink, 0);
      frame.cam_pixel[p] = rgb_pack(700, 250, 400);
    end
    nodes.delete();
    stimulus::add_nodes(nodes, ink);
    foreach (nodes[i]) load_node(nodes[i], stimulus::press_node(nodes[i], seed));
    kept = {2'b0, model.node_value[nodes[0]]};
    rst_pixel_n = 0;
    rst_fabric_n = 0;
    pixel_cycles(PIXEL_RESET_CYCLES + 2);
    set_test_mode(1);
    repeat (PIXEL_RESET_CYCLES) @(posedge clk_shift);
    #(SHIFT_PERIOD / 4.0);
    rst_fabric_n = 1;
    rst_pixel_n = 1;
    repeat (17) @(posedge clk_shift);

    // registers on clk_shift, table writes lost
    expect_read(ADDR_ID, ID_VALUE, "ID in test mode");
    write_ok(ADDR_THRESHOLD, 32'h5a);
    expect_read(ADDR_THRESHOLD, 32'h5a, "THRESHOLD in test mode");
    write_ok(ADDR_TILE, 32'h0003_0019);
    expect_read(ADDR_TILE, 32'h0003_0019, "TILE in test mode");
    ahb_write(ADDR_TABLE + 4 * nodes[0], kept ^ 32'h0155_5555, error);
    if (error) fail("table write in test mode got ERROR");
    model.node_value[nodes[0]] = kept[29:0];
    ahb_read(ADDR_TABLE + 4 * nodes[0], data, error);
    if (error) fail("table read in test mode got ERROR");

    // THRESHOLD 255 flags nothing, so every tile of the flat frame gives a sample
    write_ok(ADDR_FRAME_HEIGHT, 3);
    write_ok(ADDR_THRESHOLD, 255);
    write_ok(ADDR_CTRL, 32'h3);
    stream_test_frame(frame);
    read_ok(ADDR_SAMPLE_COUNT, data);
    $display("ahb: %0d refit samples counted in test mode", data);

    rst_pixel_n = 0;
    rst_fabric_n = 0;
    repeat (PIXEL_RESET_CYCLES) @(posedge clk_shift);
    set_test_mode(0);
    start_resets();
    check_registers_reset("registers after test mode");
    check_nodes_all_lanes(nodes, "nodes written in test mode");
  endtask

  //--------------------------------------------------------------------------
  // Resets

  // clk_fabric edges after the pixel reset pin fell, up to the access's answer. An edge at
  // the same instant as the fall counts as 0, and an answer before the fall gives -1.
  function automatic int edges_after_fall(ahb_access access);
    real span = access.answer_time - pixel_reset_fall_time;
    if (span < 0.0) return -1;
    return int'($ceil((span - 0.0005) / FABRIC_PERIOD));
  endfunction

  // What an access must have seen around one pixel reset
  function automatic void check_pixel_reset_response(ahb_access access, bit [31:0] read_expected, string what);
    real quiet_end = pixel_reset_rise_time + 16 * FABRIC_PERIOD;
    int edges = edges_after_fall(access);
    bit hit = access.start_time < pixel_reset_rise_time && edges > PIXEL_RESET_ERROR_EDGES;
    if (access.abandoned) begin
      fail($sformatf("%s: access abandoned without a fabric reset", what));
      return;
    end
    if (hit && !access.error)
      fail($sformatf("%s: access open at the pixel reset (start %0.1f, answer %0.1f, reset %0.1f) got OKAY",
                     what, access.start_time, access.answer_time, pixel_reset_fall_time));
    if ((edges <= PIXEL_RESET_NORMAL_EDGES || access.start_time > quiet_end) && access.error)
      fail($sformatf("%s: access away from the pixel reset got ERROR (answered %0d clk_fabric edges after the fall)",
                     what, edges));
    if (!access.error && !access.write && access.rdata != read_expected)
      fail($sformatf("%s: read %h, expected %h", what, access.rdata, read_expected));
  endfunction

  // A sweep of one reset over every cycle of an AHB transfer across the crossing
  task automatic reset_sweep(int which, int span_cycles, int step, string what);
    ahb_access access;
    ahb_access after;
    int kind;
    int node;
    bit [29:0] old_value;
    bit [29:0] new_value;
    bit [29:0] seen;
    bit [31:0] old_spot;
    bit [31:0] data;
    int first_address;
    for (int delay = 0; delay <= span_cycles; delay += step) begin
      kind = (delay / step) % 4;
      node = 2000 + (delay / step) % 300;
      old_value = model.node_value[node];
      new_value = 30'($urandom);
      read_ok(ADDR_SPOT_G_LO, old_spot);
      case (kind)
        0: access = ahb_post(ADDR_TABLE + 4 * node, 1, {2'b0, new_value});
        1: access = ahb_post(ADDR_SPOT_G_LO, 1, old_spot ^ 32'h0101_0101);
        2: access = ahb_post(ADDR_TABLE + 4 * node, 0, 0);
        default: access = ahb_post(ADDR_ID, 0, 0);
      endcase
      @(posedge clk_fabric);
      #(delay * pixel_period + 0.13 + 0.31 * (seed % 3));
      case (which)
        0: pulse_pixel_reset();
        1: pulse_fabric_reset();
        default: pulse_both_resets();
      endcase

      // An access in the first cycle after the release, with an idle bus behind it.
      // ID and TABLE_LANE take turns, because an idle address phase reads like an ID read.
      if (delay % (2 * step) == 0) begin
        first_address = ((delay / (2 * step)) % 2) ? ADDR_TABLE_LANE : ADDR_ID;
        after = ahb_post(first_address, 0, 0);
        ahb_launch_now();
        ahb_wait(after);
        if (which == 1 && (after.error || after.rdata != register_reset_value(first_address)))
          fail($sformatf("%s: first access after the fabric reset to %h: error %0d data %h",
                         what, first_address, after.error, after.rdata));
        if (which != 1 && !after.error && after.rdata != register_reset_value(first_address))
          fail($sformatf("%s: first access after the reset read %h from %h", what, after.rdata, first_address));
      end
      ahb_wait(access);
      fabric_cycles(17);

      if (which == 0)
        check_pixel_reset_response(access, (kind == 2) ? {2'b0, old_value} : ID_VALUE, what);

      // the abandoned or refused operation is done in full or not at all
      if (kind == 0) begin
        read_node_all_lanes(node, seen, what);
        if (seen != old_value && seen != new_value)
          fail($sformatf("%s: node %0d holds %h, neither old %h nor new %h", what, node, seen, old_value, new_value));
        if (which == 0 && !access.error && seen != new_value)
          fail($sformatf("%s: table write answered OKAY was lost", what));
        model.node_value[node] = seen;
      end
      if (which == 1 && kind == 1) begin
        read_ok(ADDR_SPOT_G_LO, data);
        if (data != old_spot && data != ((old_spot ^ 32'h0101_0101) & 32'h01ff_01ff))
          fail($sformatf("%s: SPOT_G_LO %h after an abandoned write", what, data));
        register_log.push_back('{$realtime, ADDR_SPOT_G_LO, data, 1'b0});
      end
      if (which != 1 && delay % (4 * step) == 0)
        check_registers_reset(what);
    end
  endtask

  task automatic ahb_wait_bounded(ahb_access access, int cycles, string what);
    repeat (cycles) begin
      if (access.done) return;
      @(posedge clk_fabric);
    end
    if (!access.done)
      fail($sformatf("%s: the bus hangs, access to %h not answered after %0d clk_fabric cycles", what,
                     access.address, cycles));
  endtask

  // Pixel reset pin at every phase of clk_fabric through one access. The pin falls from three
  // periods before the edge that takes the access to two edges past its answer, so every
  // state of the slave meets a fall just before, at and just after one of its edges, and an
  // access can also arrive while the slave's copy of the pin is low and up_sync still high.
  // The two seeds take different phases, and the table write, whose wait states add no new
  // state, takes only the first two of each seed to keep the run short.
  task automatic reset_phase_sweep(string what);
    real phases [$];
    ahb_access access;
    ahb_access after;
    int length;
    int node;
    int edges;
    real offset;
    bit [29:0] old_value;
    bit [29:0] new_value;
    int okays = 0;
    int errors = 0;

    if (seed % 2) phases = '{0.0, 2.5, 7.5, 12.5, 17.5};
    else phases = '{-0.001, 0.001, 5.0, 10.0, 15.0};

    for (int kind = 0; kind < 2; kind++) begin
      // length of the access without a reset, in edges from the one that takes it
      @(posedge clk_fabric);
      #(FABRIC_PERIOD / 2.0);
      access = (kind == 0) ? ahb_post(ADDR_ID, 0, 0) : ahb_post(ADDR_TABLE + 4 * 2000, 1, {2'b0, model.node_value[2000]});
      ahb_launch_now();
      ahb_wait_bounded(access, 200, what);
      length = int'((access.answer_time - access.start_time) / FABRIC_PERIOD + 0.5);

      for (int cycle = -3; cycle <= length + 2; cycle++) begin
        foreach (phases[p]) begin
          offset = cycle * FABRIC_PERIOD + phases[p];
          if (kind == 1 && p >= 2) continue;
          node = 2000 + (cycle + 3) * phases.size() + p;
          old_value = model.node_value[node];
          new_value = 30'($urandom);

          // the access goes on the bus between edges, three periods on, so the next edge takes it
          @(posedge clk_fabric);
          #(FABRIC_PERIOD / 2.0);
          fork
            begin
              #(3 * FABRIC_PERIOD);
              if (kind == 0) access = ahb_post(ADDR_ID, 0, 0);
              else access = ahb_post(ADDR_TABLE + 4 * node, 1, {2'b0, new_value});
              ahb_launch_now();
            end
            begin
              #(3.5 * FABRIC_PERIOD + offset);
              pulse_pixel_reset();
            end
          join
          ahb_wait_bounded(access, 200, what);
          if (!access.done) return;
          if (access.start_time < pixel_reset_fall_time - offset - 0.002
              || access.start_time > pixel_reset_fall_time - offset + 0.002)
            fail($sformatf("%s: bench: access taken at %0.3f, planned %0.3f", what, access.start_time,
                           pixel_reset_fall_time - offset));

          edges = edges_after_fall(access);
          if (access.abandoned)
            fail($sformatf("%s: access abandoned without a fabric reset", what));
          if (edges > PIXEL_RESET_ERROR_EDGES && !access.error)
            fail($sformatf("%s: access to %h answered OKAY %0d clk_fabric edges after the pin fell (fall %0.3f ns after the edge that took it)",
                           what, access.address, edges, offset));
          if (edges <= PIXEL_RESET_NORMAL_EDGES && access.error)
            fail($sformatf("%s: access to %h answered ERROR %0d clk_fabric edges after the pin fell (fall %0.3f ns after the edge that took it)",
                           what, access.address, edges, offset));
          if (kind == 0 && !access.error && access.rdata != ID_VALUE)
            fail($sformatf("%s: ID read %h", what, access.rdata));
          if (access.error) errors++;
          else okays++;

          // the bus must serve the next access normally
          fabric_cycles(17);
          after = ahb_post(ADDR_TABLE + 4 * node, 0, 0);
          ahb_wait_bounded(after, 200, what);
          if (!after.done) return;
          if (after.error)
            fail($sformatf("%s: read after the pixel reset got ERROR (fall %0.1f ns after the edge that took the access)",
                           what, offset));
          if (kind == 1) begin
            if (after.rdata[29:0] != old_value && after.rdata[29:0] != new_value)
              fail($sformatf("%s: node %0d holds %h, neither old %h nor new %h", what, node, after.rdata[29:0],
                             old_value, new_value));
            if (!access.error && after.rdata[29:0] != new_value)
              fail($sformatf("%s: table write answered OKAY was lost", what));
            model.node_value[node] = after.rdata[29:0];
          end
          else if (after.rdata[29:0] != old_value)
            fail($sformatf("%s: node %0d changed to %h by an ID read", what, node, after.rdata[29:0]));
        end
      end
    end
    $display("%s: %0d accesses answered OKAY and %0d ERROR", what, okays, errors);
  endtask

  task automatic measure_access(output int cycles);
    ahb_access access = ahb_post(ADDR_TABLE + 4 * 2000, 1, {2'b0, model.node_value[2000]});
    ahb_wait(access);
    cycles = int'((access.answer_time - access.start_time) / pixel_period) + 8;
  endtask

  task automatic test_resets();
    rcc_config cfg = config_of(2, 50, 3, 16, 128, 24, 8);
    rcc_frame frame;
    int span;
    longint stop_beat;

    for (int n = 2000; n < 2300; n++) load_node(n, stimulus::press_node(n, seed));
    measure_access(span);
    $display("resets: a table write takes up to %0d clk_pixel cycles", span);

    // pixel reset in mid-traffic, from wherever the streams are
    for (int trial = 0; trial < 3; trial++) begin
      write_config(cfg);
      for (int f = 0; f < 2; f++) begin
        frame = stimulus::random_frame(2, 120, 0, 20, 50, 3);
        load_frame_nodes(frame);
        stimulus::make_camera(model, frame, cfg, 3, 5);
        queue_frame(frame);
      end
      write_ctrl(1, 0, 2);
      wait_frame_started(frame_index_last() - 1);
      stop_beat = plan[frame_index_last() - 1].start_beat + $urandom_range(trial == 2 ? 7900 : 5000, 100);
      wait_cam_beat(stop_beat);
      pixel_cycles($urandom_range(7));
      #(0.17 * trial + 0.4);
      pulse_pixel_reset();
      fabric_cycles(17);
      check_registers_reset("registers after a pixel reset in mid-traffic");
    end

    // streams resume with a new frame
    write_config(cfg);
    frame = stimulus::random_frame(2, 120, 0, 20, 50, 3);
    load_frame_nodes(frame);
    stimulus::make_camera(model, frame, cfg, 3, 5);
    queue_frame(frame);
    write_ctrl(1, 0, 2);
    wait_outputs_done(40000, "frame after pixel resets");

    // fabric reset across AHB transfers while frames stream on, spot 0 so that SPOT writes change nothing
    write_config(cfg);
    for (int f = 0; f < 3; f++) begin
      frame = stimulus::random_frame(2, 120, 0, 20, 50, 3);
      load_frame_nodes(frame);
      stimulus::make_camera(model, frame, cfg, 3, 5);
      queue_frame(frame);
    end
    wait_frame_started(frame_index_last() - 2);
    reset_sweep(1, span, 1, "fabric reset sweep");
    wait_outputs_done(60000, "frames under fabric resets");
    write_ctrl(0, 0, 2);

    // pixel reset, then both, across AHB transfers
    reset_sweep(0, span, 1, "pixel reset sweep");
    reset_sweep(2, span, 2, "both resets sweep");
    check_registers_reset("registers after both resets");
    reset_phase_sweep("pixel reset at every clk_fabric phase");

    write_config(cfg);
    frame = stimulus::random_frame(2, 120, 0, 20, 50, 3);
    load_frame_nodes(frame);
    stimulus::make_camera(model, frame, cfg, 3, 5);
    queue_frame(frame);
    write_ctrl(1, 0, 2);
    wait_outputs_done(40000, "frame after the reset sweeps");
  endtask

  //--------------------------------------------------------------------------
  // Refit: samples of several lanes together and at different spacings


  task automatic test_refit_lanes();
    int rows = 18;
    rcc_config cfg = config_of(rows, 25, 3, 255, 128, 24, 8);
    rcc_frame frame = new(rows);
    int second_tile;
    int spacing [$] = '{5, 0, 1, 2, 3, 4, 6, 7, 8, 9, 11, 13};
    int nodes [$];
    int samples;
    bit [31:0] count;
    // Lane 0 takes inks with four distinct fractions, sorted M C K Y and K Y M C, so
    // that every vertex has weight. Both have bit 1 clear in the index of vertex 3.
    bit [31:0] lane0_ink [2] = '{32'h18cd3390, 32'h5d8f1777};

    cfg.refit_enable = 1;
    cfg.refit_shift = 1;
    stimulus::fill_busy(frame);
    for (int tile_row = 0; tile_row < rows / 3; tile_row++) begin
      second_tile = 3 + 5 * tile_row;
      for (int lane = 0; lane < 4; lane++) begin
        stimulus::paint_tile(frame, lane, 0, tile_row, 25, 3, (lane == 0) ? lane0_ink[0] : stimulus::distinct_ink(lane), 0);
        stimulus::paint_tile(frame, lane, second_tile, tile_row, 25, 3,
                             (lane == 0) ? lane0_ink[1] : stimulus::distinct_ink(4 + lane), 0);
      end
    end
    for (int i = 0; i < 8; i++) stimulus::add_nodes(nodes, stimulus::distinct_ink(i));
    for (int i = 0; i < 2; i++) stimulus::add_nodes(nodes, lane0_ink[i]);
    load_frame_nodes(frame);
    stimulus::make_camera(model, frame, cfg, 0, 0);
    for (int tile_row = 0; tile_row < rows / 3; tile_row++)
      for (int lane = 0; lane < 4; lane++) begin
        stimulus::offset_tile_camera(frame, lane, 0, tile_row, 25, 3, 40 - 10 * lane, -30, 20);
        stimulus::offset_tile_camera(frame, lane, 3 + 5 * tile_row, tile_row, 25, 3, -25, 35, 10 * lane);
      end

    // Inks 0 and 4 paint no tile, so their vertices are loaded here: the check
    // reads them back, and unloaded they held whatever the SRAMs started with,
    // which differs between lanes in the netlist simulation.
    foreach (nodes[i])
      if (!model.node_loaded[nodes[i]]) load_node(nodes[i], stimulus::press_node(nodes[i], seed));
    run_frame_alone_record(frame, cfg, spacing);
    samples = apply_frame_refit(plan[frame_index_last()]);
    check_nodes_all_lanes(nodes, "refit from several lanes");
    read_ok(ADDR_SAMPLE_COUNT, count);
    if (count != samples) fail($sformatf("SAMPLE_COUNT %0d, expected %0d", count, samples));
  endtask

  task automatic run_frame_alone_record(rcc_frame frame, rcc_config cfg, int spacing [$]);
    load_frame_nodes(frame);
    write_config(cfg);
    queue_frame(frame);

    // gaps between the even and odd camera beat of each group's last column
    for (int tile_row = 0; tile_row < frame.height / 3; tile_row++) begin
      plan[frame_index_last()].camera_gap[(3 * tile_row + 2) * LINE_BEATS + 2 * 24 + 1] = spacing[2 * tile_row];
      plan[frame_index_last()].camera_gap[(3 * tile_row + 2) * LINE_BEATS + 2 * ((3 + 5 * tile_row) * 25 + 24) + 1] =
        spacing[2 * tile_row + 1];
    end
    write_ctrl(1, cfg.refit_enable, cfg.refit_shift);
    wait_frame_started(frame_index_last());
    write_ctrl(0, cfg.refit_enable, cfg.refit_shift);
    wait_outputs_done(400000, "refit frame");
    pixel_cycles(500);
  endtask

  //--------------------------------------------------------------------------
  // Refit: predictions on their rounding point

  // Sum behind one channel's prediction, 128 included
  function automatic int prediction_sum(simplex_t sx, int value [5]);
    int sum = 128;
    for (int k = 0; k < 5; k++)
      sum += int'(sx.weight[k]) * value[k];
    return sum;
  endfunction

  // Whether the sample's nodes end differently in this channel with the mean one code up,
  // and also with it one code down
  function automatic bit mean_step_seen(rcc_sample sample, int ch, int shift);
    bit [29:0] nodes [NODE_COUNT];
    bit [29:0] result [3][5];
    int mean = sample.mean[ch];
    for (int step = 0; step < 3; step++) begin
      nodes = model.node_value;
      sample.mean[ch] = mean + step - 1;
      lms_update(sample, shift, nodes);
      for (int k = 0; k < 5; k++)
        result[step][k] = nodes[sample.sx.node[k]];
    end
    sample.mean[ch] = mean;
    return result[0] != result[1] && result[2] != result[1];
  endfunction

  function automatic bit filler_node(int node);
    for (int axis = 0; axis < 4; axis++)
      if ((node / AXIS_STRIDE[axis]) % 7 < 1 || (node / AXIS_STRIDE[axis]) % 7 > 2) return 0;
    return 1;
  endfunction

  // Every channel of every sample has 128 + sum(w_k * N_k) at an exact multiple of 256, so
  // a sum that comes out even 1 low drops the prediction by one code, and the mean is
  // chosen so that one code of error moves a node. The nodes are 1023 apart from one vertex
  // per channel, which balances the sum. Inks are drawn until every weight bit 0 to 7 of
  // every vertex has met every bit of a node in every channel of such a sample.
  task automatic test_refit_ties();
    rcc_config cfg;
    rcc_frame frame;
    rcc_sample picked [$];
    bit covered [5][3][8][10];
    bit used [NODE_COUNT];
    int covered_count = 0;
    int tries = 0;
    int rows;
    int value [5][3];
    int nodes [$];
    int samples;
    bit [31:0] count_before;
    bit [31:0] count;

    // inks and their nodes
    while (covered_count < 5 * 3 * 8 * 10 && tries < 1000) begin
      rcc_sample sample = new();
      bit fits = 1;
      int gained = 0;
      int column [5];
      tries++;
      sample.cmyk = $urandom;
      sample.sx = simplex(sample.cmyk);
      for (int k = 0; k < 5; k++)
        if (used[sample.sx.node[k]] || filler_node(sample.sx.node[k])) fits = 0;
      if (!fits) continue;

      for (int ch = 0; ch < 3 && fits; ch++) begin
        bit balanced = 0;
        for (int k = 0; k < 5; k++)
          value[k][ch] = 1023;
        for (int r = 0; r < 5 && !balanced; r++) begin
          int b = (picked.size() + ch + r) % 5;
          if (sample.sx.weight[b] == 0) continue;
          for (int v = 1023; v >= 0 && !balanced; v--) begin
            for (int k = 0; k < 5; k++)
              column[k] = value[k][ch];
            column[b] = v;
            if (prediction_sum(sample.sx, column) % 256 == 0) begin
              value[b][ch] = v;
              balanced = 1;
            end
          end
        end
        if (!balanced) fits = 0;
      end
      if (!fits) continue;

      for (int k = 0; k < 5; k++)
        for (int ch = 0; ch < 3; ch++)
          for (int i = 0; i < 8; i++)
            for (int j = 0; j < 10; j++)
              if (sample.sx.weight[k][i] && value[k][ch][j] && !covered[k][ch][i][j]) begin
                covered[k][ch][i][j] = 1;
                gained++;
              end
      if (gained == 0) continue;
      covered_count += gained;
      for (int k = 0; k < 5; k++) begin
        used[sample.sx.node[k]] = 1;
        nodes.push_back(sample.sx.node[k]);
        load_node(sample.sx.node[k], rgb_pack(value[k][0], value[k][1], value[k][2]));
      end
      picked.push_back(sample);
    end
    if (covered_count < 5 * 3 * 8 * 10)
      fail($sformatf("bench: %0d inks left %0d weight and node bit pairs unset", tries, 5 * 3 * 8 * 10 - covered_count));
    $display("refit ties: %0d samples from %0d inks", picked.size(), tries);

    // two tiles of each lane in a tile row, 49 beats or more apart
    rows = 3 * ((picked.size() + 7) / 8);
    cfg = config_of(rows, 25, 3, 255, 128, 24, 8);
    cfg.refit_enable = 1;
    cfg.refit_shift = 0;
    frame = new(rows);
    stimulus::fill_busy(frame);
    foreach (picked[s])
      stimulus::paint_tile(frame, s % 4, s % 4 + 5 * ((s / 4) % 2), s / 8, 25, 3, picked[s].cmyk, 0);
    load_frame_nodes(frame);
    stimulus::make_camera(model, frame, cfg, 0, 0);

    // Means as far from the prediction as one code of error stays visible, below it in
    // even samples and above it in odd ones, with an odd error
    foreach (picked[s]) begin
      int predicted;
      int mean;
      for (int ch = 0; ch < 3; ch++) begin
        bit found = 0;
        for (int k = 0; k < 5; k++)
          value[k][ch] = rgb_channel(model.node_value[picked[s].sx.node[k]], ch);
        predicted = prediction_sum(picked[s].sx, '{value[0][ch], value[1][ch], value[2][ch], value[3][ch], value[4][ch]}) >>> 8;
        for (int step = 0; step < 1022 && !found; step++) begin
          mean = (s % 2 == 0) ? 1 + step : 1022 - step;
          if ((mean - predicted) % 2 == 0) continue;
          picked[s].mean[ch] = mean;
          found = mean_step_seen(picked[s], ch, cfg.refit_shift);
        end
        if (!found) fail($sformatf("bench: no mean of tie sample %0d shows one code in channel %0d", s, ch));
      end
      for (int y = (s / 8) * 3; y < (s / 8) * 3 + 3; y++)
        for (int dx = 0; dx < 25; dx++)
          frame.cam_pixel[y * LINE_PIXELS + image_column(s % 4, (s % 4 + 5 * ((s / 4) % 2)) * 25 + dx)] =
            rgb_pack(picked[s].mean[0], picked[s].mean[1], picked[s].mean[2]);
    end

    read_ok(ADDR_SAMPLE_COUNT, count_before);
    run_frame_alone(frame, cfg, 1, 0);
    samples = apply_frame_refit(plan[frame_index_last()]);
    if (samples != picked.size()) fail($sformatf("bench: %0d tie samples expected, the model found %0d", picked.size(), samples));
    check_nodes_all_lanes(nodes, "refit with predictions on their rounding point");
    read_ok(ADDR_SAMPLE_COUNT, count);
    if (count != count_before + samples)
      fail($sformatf("SAMPLE_COUNT %0d, expected %0d", count, count_before + samples));
  endtask

  //--------------------------------------------------------------------------
  // Refit: a spot patch on bare stock must not teach the paper node

  task automatic test_refit_spot();
    rcc_config cfg = config_of(6, 25, 3, 16, 128, 24, 8);
    rcc_frame frame;
    bit [29:0] paper;
    int samples = 0;
    int nodes [$] = '{0};
    bit [31:0] count;

    cfg.refit_enable = 1;
    cfg.refit_shift = 0;
    cfg.spot_point = '{'{256, 200, 150, 100, 60}, '{256, 250, 230, 210, 200}, '{256, 120, 90, 60, 40}};
    frame = new(6);
    for (int p = 0; p < 6 * LINE_PIXELS; p++)
      frame.ref_pixel[p] = ref_pack(32'h0, (local_column(p % LINE_PIXELS) < 8 * 25) ? 255 : 0);
    load_frame_nodes(frame);
    stimulus::make_camera(model, frame, cfg, 0, 0);
    paper = model.node_value[0];
    run_frame_alone(frame, cfg, 1, 0);
    samples += apply_frame_refit(plan[frame_index_last()]);
    if (model.node_value[0] != paper) fail("bench: paper samples were expected to leave node 0 as it is");

    cfg.frame_height = 3;
    frame = new(3);
    for (int p = 0; p < 3 * LINE_PIXELS; p++)
      frame.ref_pixel[p] = ref_pack(32'h0, 0);
    stimulus::make_camera(model, frame, cfg, 0, 0);
    run_frame_alone(frame, cfg, 1, 0);
    samples += apply_frame_refit(plan[frame_index_last()]);
    check_nodes_all_lanes(nodes, "paper node after a spot patch");
    read_ok(ADDR_SAMPLE_COUNT, count);
    if (count != samples) fail($sformatf("SAMPLE_COUNT %0d, expected %0d", count, samples));
  endtask

  //--------------------------------------------------------------------------
  // Refit: host table writes racing a sample on the same node

  task automatic test_refit_race();
    int rows = 12;
    rcc_config cfg = config_of(rows, 25, 3, 255, 128, 24, 8);
    rcc_frame frame = new(rows);
    int event_lane [8] = '{0, 2, 1, 3, 0, 2, 1, 3};
    int event_tile [8] = '{0, 5, 10, 15, 20, 25, 30, 35};
    longint event_beat [8];
    ahb_access access;
    rcc_sample sample;
    bit [29:0] prior [NODE_COUNT];
    bit [29:0] first_sample [NODE_COUNT];
    bit [29:0] host_first [NODE_COUNT];
    bit [29:0] host_value [8];
    int delay [8];
    int target [8];
    int offset_seen [8];
    real write_start [8];
    longint settle_beat;
    bit [31:0] data;
    bit [29:0] seen;
    int transition = -1;
    int nodes [$];
    int host_wins = 0;
    int sample_wins = 0;
    bit [31:0] count;
    int samples = 0;
    longint row_start;
    rcc_sample row_samples [$];

    cfg.refit_enable = 1;
    cfg.refit_shift = 1;
    stimulus::fill_busy(frame);
    for (int tile_row = 0; tile_row < rows / 3; tile_row++)
      for (int e = 0; e < 8; e++)
        stimulus::paint_tile(frame, event_lane[e], event_tile[e], tile_row, 25, 3, stimulus::distinct_ink(e), 0);
    for (int e = 0; e < 8; e++) stimulus::add_nodes(nodes, stimulus::distinct_ink(e));
    load_frame_nodes(frame);
    stimulus::make_camera(model, frame, cfg, 0, 0);
    for (int tile_row = 0; tile_row < rows / 3; tile_row++)
      for (int e = 0; e < 8; e++)
        stimulus::offset_tile_camera(frame, event_lane[e], event_tile[e], tile_row, 25, 3, 60, -50, 40);
    write_config(cfg);
    queue_frame(frame);

    // every host-written node is uncertain for the pixels of this frame
    foreach (nodes[i]) plan[frame_index_last()].mark_changing(nodes[i]);
    write_ctrl(1, 1, 1);
    wait_frame_started(frame_index_last());
    write_ctrl(0, 1, 1);
    while (!plan[frame_index_last()].predicted) @(posedge clk_pixel);

    for (int tile_row = 0; tile_row < rows / 3; tile_row++) begin
      row_start = plan[frame_index_last()].start_beat + (3 * tile_row + 2) * LINE_BEATS;
      row_samples.delete();
      foreach (plan[frame_index_last()].frame.samples[i])
        if (plan[frame_index_last()].frame.samples[i].tile_row == tile_row)
          row_samples.push_back(plan[frame_index_last()].frame.samples[i]);
      if (row_samples.size() != 8) fail($sformatf("bench: tile row %0d has %0d samples", tile_row, row_samples.size()));
      prior = model.node_value;

      // coarse sweep first, then one cycle apart around the change of winner
      for (int e = 0; e < 8; e++) begin
        sample = row_samples[e];
        if (tile_row < 2 || transition < 0) delay[e] = 6 * ((tile_row * 8 + e) % 16);
        else delay[e] = transition - 8 + (tile_row - 2) * 8 + e;
        if (delay[e] < 0) delay[e] = 0;
        target[e] = sample.sx.node[0];
        for (int j = 1; j < 5; j++)
          if (sample.sx.weight[j] > sample.sx.weight[0]) target[e] = sample.sx.node[j];
        host_value[e] = rgb_pack($urandom_range(900, 600), $urandom_range(400, 100), $urandom_range(900, 500));
        event_beat[e] = plan[frame_index_last()].start_beat + sample.beat;
        wait_cam_beat(event_beat[e] - 40);
        pixel_cycles(delay[e]);
        #(0.23);
        access = ahb_post(ADDR_TABLE + 4 * target[e], 1, {2'b0, host_value[e]});
        ahb_wait(access);
        if (access.error) fail("table write during refit got ERROR");
        write_start[e] = access.start_time;
        read_ok(ADDR_TABLE + 4 * target[e], data);
        if (data[29:0] != host_value[e]) begin
          host_first = prior;
          host_first[target[e]] = host_value[e];
          stimulus::update(sample, 1, host_first);
          if (data[29:0] != host_first[target[e]])
            fail($sformatf("node %0d read %h right after the host wrote %h (sample update of it %h)",
                           target[e], data[29:0], host_value[e], host_first[target[e]]));
        end
      end

      // Right after its write is answered, the node must read the host value H or the
      // sample's update of H. Once the row has settled, the five nodes must match one of
      // two orders: sample first (node H, the other four updated from the old values) or
      // host first (all five updated from H). The old value, or its update, is a lost write.
      settle_beat = row_start + LINE_BEATS + 100;
      if (settle_beat >= plan[frame_index_last()].start_beat + frame.beats())
        settle_beat = plan[frame_index_last()].start_beat + frame.beats() - 1;
      wait_cam_beat(settle_beat);
      pixel_cycles(300);
      for (int e = 0; e < 8; e++) begin
        sample = row_samples[e];
        offset_seen[e] = int'((write_start[e] - cam_beat_time[event_beat[e]]) / pixel_period);
        first_sample = prior;
        stimulus::update(sample, 1, first_sample);
        first_sample[target[e]] = host_value[e];
        host_first = prior;
        host_first[target[e]] = host_value[e];
        stimulus::update(sample, 1, host_first);
        read_ok(ADDR_TABLE + 4 * target[e], data);
        if (data[29:0] == first_sample[target[e]]) begin
          sample_wins++;
          for (int j = 0; j < 5; j++) model.node_value[sample.sx.node[j]] = first_sample[sample.sx.node[j]];
          if (transition < 0 && e > 0 && tile_row < 2) transition = delay[e];
        end
        else if (data[29:0] == host_first[target[e]]) begin
          host_wins++;
          for (int j = 0; j < 5; j++) model.node_value[sample.sx.node[j]] = host_first[sample.sx.node[j]];
        end
        else
          fail($sformatf("host write of %h to node %0d lost: node holds %h (offset %0d cycles)",
                         host_value[e], target[e], data[29:0], offset_seen[e]));
        $display("refit race: offset %0d cycles, %s", offset_seen[e],
                 (data[29:0] == host_value[e]) ? "sample first, host value kept" : "host first, sample updated it");
        for (int j = 0; j < 5; j++) begin
          read_ok(ADDR_TABLE + 4 * sample.sx.node[j], data);
          if (data[29:0] != model.node_value[sample.sx.node[j]])
            fail($sformatf("vertex node %0d holds %h, expected %h", sample.sx.node[j], data[29:0],
                           model.node_value[sample.sx.node[j]]));
        end
        samples++;
      end
    end
    wait_outputs_done(100000, "refit race frame");
    check_nodes_all_lanes(nodes, "after the refit race");
    read_ok(ADDR_SAMPLE_COUNT, count);
    if (count != samples) fail($sformatf("SAMPLE_COUNT %0d, expected %0d", count, samples));
    $display("refit race: %0d host-first, %0d sample-first", host_wins, sample_wins);
    if (host_wins == 0 || sample_wins == 0) fail("the sweep did not cross the race window");
  endtask

  //--------------------------------------------------------------------------
  // Refit: resets across broadcasts

  task automatic test_refit_reset();
    rcc_config cfg = config_of(3, 25, 3, 255, 128, 24, 8);
    rcc_frame frame;
    int trials;
    int span;
    int nodes [$];
    bit [29:0] prior [NODE_COUNT];
    bit [29:0] after [NODE_COUNT];
    bit [29:0] seen;
    bit all_old;
    bit all_new;
    rcc_sample sample;
    int landed = 0;
    int missed = 0;
    bit [31:0] count;
    longint last_beat;
    int latency;

    if (!$value$plusargs("trials=%d", trials)) trials = 12;
    cfg.refit_enable = 1;
    cfg.refit_shift = 1;
    for (int lane = 0; lane < 4; lane++) stimulus::add_nodes(nodes, stimulus::distinct_ink(lane));
    for (int n = 2000; n < 2300; n++) load_node(n, stimulus::press_node(n, seed));
    measure_access(span);

    for (int trial = 0; trial <= trials; trial++) begin
      frame = new(3);
      stimulus::fill_busy(frame);
      for (int lane = 0; lane < 4; lane++)
        stimulus::paint_tile(frame, lane, 0, 0, 25, 3, stimulus::distinct_ink(lane), 0);
      load_frame_nodes(frame);
      stimulus::make_camera(model, frame, cfg, 0, 0);
      for (int lane = 0; lane < 4; lane++)
        stimulus::offset_tile_camera(frame, lane, 0, 0, 25, 3, 50, -40, 30 - 20 * lane);
      write_config(cfg);
      queue_frame(frame);
      write_ctrl(1, 1, 1);
      wait_frame_started(frame_index_last());
      while (!plan[frame_index_last()].predicted) @(posedge clk_pixel);
      prior = model.node_value;
      if (trial == 0) begin
        // no reset: every sample lands
        write_ctrl(0, 1, 1);
        wait_outputs_done(40000, "refit frame without reset");
        pixel_cycles(300);
        landed += apply_frame_refit(plan[frame_index_last()]);
        last_beat = plan[frame_index_last()].start_beat + 2 * LINE_BEATS + 2 * 24 + 1;
        latency = int'(res_beat_cycle[last_beat] - cam_beat_cycle[last_beat]);
        $display("refit reset: result of the tiles' last pixel leaves %0d cycles after its camera beat", latency);
        check_nodes_all_lanes(nodes, "refit without reset");
        read_ok(ADDR_SAMPLE_COUNT, count);
        if (count != 4) fail($sformatf("SAMPLE_COUNT %0d after four samples", count));
        continue;
      end
      // sweep the reset from just before that result to well after it
      wait_cam_beat(plan[frame_index_last()].start_beat + 2 * LINE_BEATS + 2 * 24 + 1);
      pixel_cycles(latency - 8 + 2 * (trial - 1));
      #(0.29);
      pulse_pixel_reset();
      fabric_cycles(17);

      // each sample landed in all four tables or in none
      foreach (plan[frame_index_last()].frame.samples[i]) begin
        sample = plan[frame_index_last()].frame.samples[i];
        after = prior;
        stimulus::update(sample, 1, after);
        all_old = 1;
        all_new = 1;
        for (int j = 0; j < 5; j++) begin
          read_node_all_lanes(sample.sx.node[j], seen, "refit with pixel reset");
          if (seen != prior[sample.sx.node[j]]) all_old = 0;
          if (seen != after[sample.sx.node[j]]) all_new = 0;
        end
        if (!all_old && !all_new)
          fail($sformatf("sample of lane %0d partly landed across the pixel reset", sample.lane));
        if (all_new && !all_old) begin
          landed++;
          for (int j = 0; j < 5; j++) model.node_value[sample.sx.node[j]] = after[sample.sx.node[j]];
        end
        else missed++;
      end
      check_registers_reset("registers after a pixel reset in a refit");
    end
    $display("refit reset: %0d samples landed, %0d were cut by the reset", landed, missed);
    if (missed == 0) fail("no pixel reset hit a sample");
    check_nodes_all_lanes(nodes, "after the refit resets");
    reset_sweep(0, span, 2, "pixel reset across table writes and reads");
  endtask

  //--------------------------------------------------------------------------
  // Refit: paper tile between solid tiles, and a flat tile above another one

  task automatic test_refit_converge();
    int rows = 80;
    rcc_config cfg = config_of(rows, 40, 40, 255, 128, 24, 8);
    rcc_frame frame = new(rows);
    bit [31:0] cyan = 32'hff000000;
    bit [31:0] magenta = 32'h00ff0000;
    bit [31:0] solid [4] = '{32'h0, 32'h0000ff00, 32'h000000ff, 32'hffff0000};
    bit [29:0] paper_true;
    bit [29:0] cyan_true;
    bit [29:0] saved [NODE_COUNT];
    bit [29:0] magenta_before [5];
    simplex_t cyan_sx = simplex(cyan);
    simplex_t magenta_sx = simplex(magenta);
    int nodes [$];
    int samples;
    int before_error;
    int after_error;
    bit [31:0] count;

    cfg.refit_enable = 1;
    cfg.refit_shift = 1;
    stimulus::fill_busy(frame);
    stimulus::paint_tile(frame, 0, 0, 0, 40, 40, cyan, 0);
    stimulus::paint_tile(frame, 0, 0, 1, 40, 40, magenta, 0);
    for (int lane = 1; lane < 4; lane++)
      for (int tile_row = 0; tile_row < 2; tile_row++) begin
        stimulus::paint_tile(frame, lane, 0, tile_row, 40, 40, solid[lane], 0);
        stimulus::paint_tile(frame, lane, 1, tile_row, 40, 40, 32'h0, 0);
        stimulus::paint_tile(frame, lane, 2, tile_row, 40, 40, solid[(lane % 3) + 1], 0);
      end
    load_frame_nodes(frame);
    stimulus::add_nodes(nodes, 32'h0);
    stimulus::add_nodes(nodes, cyan);
    stimulus::add_nodes(nodes, magenta);

    // camera of a press whose paper and cyan have drifted from the table
    saved = model.node_value;
    paper_true = rgb_pack(rgb_channel(saved[0], 0) - 24, rgb_channel(saved[0], 1) - 18, rgb_channel(saved[0], 2) - 12);
    cyan_true = rgb_pack(rgb_channel(saved[cyan_sx.node[1]], 0) + 70, rgb_channel(saved[cyan_sx.node[1]], 1) - 60,
                         rgb_channel(saved[cyan_sx.node[1]], 2) + 40);
    model.node_value[0] = paper_true;
    model.node_value[cyan_sx.node[1]] = cyan_true;
    stimulus::make_camera(model, frame, cfg, 0, 0);
    model.node_value = saved;
    for (int j = 0; j < 5; j++) magenta_before[j] = model.node_value[magenta_sx.node[j]];
    before_error = 0;
    for (int ch = 0; ch < 3; ch++)
      before_error += (rgb_channel(saved[cyan_sx.node[1]], ch) - rgb_channel(cyan_true, ch)) ** 2;

    run_frame_alone(frame, cfg, 1, 1);
    samples = apply_frame_refit(plan[frame_index_last()]);
    check_nodes_all_lanes(nodes, "refit of paper, cyan and magenta");
    for (int ch = 0; ch < 3; ch++)
      if (rgb_channel(model.node_value[0], ch) - rgb_channel(paper_true, ch) > 1
          || rgb_channel(paper_true, ch) - rgb_channel(model.node_value[0], ch) > 1)
        fail($sformatf("paper node %h did not converge to %h within one code", model.node_value[0], paper_true));
    for (int j = 0; j < 5; j++)
      if (model.node_value[magenta_sx.node[j]] != magenta_before[j])
        fail($sformatf("bench: magenta node %0d was expected to stay", magenta_sx.node[j]));
    after_error = 0;
    for (int ch = 0; ch < 3; ch++)
      after_error += (rgb_channel(model.node_value[cyan_sx.node[1]], ch) - rgb_channel(cyan_true, ch)) ** 2;
    if (after_error >= before_error) fail("bench: cyan node was expected to move toward the camera");
    read_ok(ADDR_SAMPLE_COUNT, count);
    if (count != samples) fail($sformatf("SAMPLE_COUNT %0d, expected %0d", count, samples));
  endtask

  //--------------------------------------------------------------------------
  // Refit: throughput with samples in every tile row

  // Three frames streamed without gaps, outputs always ready. In every lane and tile row,
  // local tiles 0 and 1 give the lane's two samples and tile 2 finds both candidate places
  // full. Between the frame ends both streams must still move two beats every
  // CYCLES_PER_PIXEL cycles. The reference leads by a line, so its window starts a row later.
  task automatic test_refit_throughput();
    int rows = 6;
    int frames = 3;
    rcc_config cfg = config_of(rows, 25, 3, 255, 128, 24, 8);
    rcc_frame made [$];
    rcc_frame frame;
    int first = plan.size();
    int nodes [$];
    int samples = 0;
    int planned = frames * (rows / 3) * 8;
    int window_samples = 0;
    int window_planned = 0;
    bit [31:0] count_before;
    bit [31:0] count_start;
    bit [31:0] count_end;
    bit [31:0] count_after;
    longint cam_first;
    longint cam_beats = (rows - 2) * LINE_BEATS;
    longint cam_cycles;
    longint cam_expected = cam_beats * CYCLES_PER_PIXEL / 2;
    longint ref_first;
    longint ref_beats = (rows - 3) * LINE_BEATS;
    longint ref_cycles;
    longint ref_expected = ref_beats * CYCLES_PER_PIXEL / 2;

    ref_gap_percent = 0;
    cam_gap_percent = 0;
    res_ready_percent = 100;
    sum_ready_percent = 100;
    cfg.refit_enable = 1;
    cfg.refit_shift = 1;
    for (int i = 0; i < 8; i++) stimulus::add_nodes(nodes, stimulus::distinct_ink(i));
    for (int f = 0; f < frames; f++) begin
      frame = new(rows);
      stimulus::fill_busy(frame);
      for (int tile_row = 0; tile_row < rows / 3; tile_row++)
        for (int lane = 0; lane < 4; lane++) begin
          stimulus::paint_tile(frame, lane, 0, tile_row, 25, 3, stimulus::distinct_ink(lane), 0);
          stimulus::paint_tile(frame, lane, 1, tile_row, 25, 3, stimulus::distinct_ink(4 + lane), 0);
          stimulus::paint_tile(frame, lane, 2, tile_row, 25, 3, stimulus::distinct_ink(lane), 0);
        end
      load_frame_nodes(frame);
      stimulus::make_camera(model, frame, cfg, 0, 0);
      for (int tile_row = 0; tile_row < rows / 3; tile_row++)
        for (int lane = 0; lane < 4; lane++) begin
          stimulus::offset_tile_camera(frame, lane, 0, tile_row, 25, 3, 40 - 10 * lane, -30, 20);
          stimulus::offset_tile_camera(frame, lane, 1, tile_row, 25, 3, -25, 35, 10 * lane);
        end
      made.push_back(frame);
    end
    for (int tile_row = 0; tile_row < rows / 3; tile_row++)
      if (3 * tile_row + 2 >= 1 && 3 * tile_row + 2 <= rows - 2) window_planned += 8;

    write_config(cfg);
    read_ok(ADDR_SAMPLE_COUNT, count_before);
    foreach (made[f]) queue_frame(made[f]);
    write_ctrl(1, 1, cfg.refit_shift);

    // Each frame's samples go into the model table once the frame is predicted, which is
    // long before the next frame starts and is predicted from that table.
    for (int f = 0; f < frames; f++) begin
      wait_frame_started(first + f);
      while (!plan[first + f].predicted) @(posedge clk_pixel);
      samples += apply_frame_refit(plan[first + f]);
      if (f == 1) begin
        cam_first = plan[first + 1].start_beat + LINE_BEATS;
        ref_first = plan[first + 1].start_beat + 2 * LINE_BEATS;
        wait_cam_beat(cam_first);
        read_ok(ADDR_SAMPLE_COUNT, count_start);
        wait_cam_beat(cam_first + cam_beats);
        read_ok(ADDR_SAMPLE_COUNT, count_end);
      end
    end
    write_ctrl(0, 1, cfg.refit_shift);
    wait_outputs_done(200000, "refit throughput");

    // throughput of the second frame
    foreach (plan[first + 1].frame.samples[i])
      if (plan[first + 1].frame.samples[i].beat >= LINE_BEATS && plan[first + 1].frame.samples[i].beat < (rows - 1) * LINE_BEATS)
        window_samples++;
    cam_cycles = cam_beat_cycle[cam_first + cam_beats] - cam_beat_cycle[cam_first];
    ref_cycles = ref_beat_cycle[ref_first + ref_beats] - ref_beat_cycle[ref_first];
    read_ok(ADDR_SAMPLE_COUNT, count_after);
    $display("refit throughput: camera rows 1 to %0d of frame 1, %0d beats in %0d cycles; reference rows 2 to %0d, %0d beats in %0d cycles",
             rows - 2, cam_beats, cam_cycles, rows - 2, ref_beats, ref_cycles);
    $display("refit throughput: SAMPLE_COUNT rose by %0d in the window and by %0d in all, the model has %0d and %0d samples",
             count_end - count_start, count_after - count_before, window_samples, samples);
    $display("FIGURE cycles_per_kpixel %0d", ceil_div(cam_cycles * 1000, 2 * cam_beats));
    if (cam_cycles != cam_expected)
      fail($sformatf("refit throughput: %0d camera beats took %0d cycles, expected %0d (%0d cycles per 1,000 pixels, expected %0d)",
                     cam_beats, cam_cycles, cam_expected, ceil_div(cam_cycles * 1000, 2 * cam_beats),
                     ceil_div(cam_expected * 1000, 2 * cam_beats)));
    if (ref_cycles != ref_expected)
      fail($sformatf("refit throughput: %0d reference beats took %0d cycles, expected %0d", ref_beats, ref_cycles, ref_expected));

    // samples, in the window and in all
    if (window_samples < window_planned)
      fail($sformatf("bench: %0d samples in the throughput window, planned %0d", window_samples, window_planned));
    if (count_end - count_start != window_samples)
      fail($sformatf("SAMPLE_COUNT rose by %0d over the throughput window, expected %0d", count_end - count_start, window_samples));
    if (samples < planned)
      fail($sformatf("bench: refit throughput frames have %0d samples, planned %0d", samples, planned));
    if (count_after - count_before != samples)
      fail($sformatf("SAMPLE_COUNT rose by %0d, expected %0d", count_after - count_before, samples));
    check_nodes_all_lanes(nodes, "refit throughput");
  endtask

  //--------------------------------------------------------------------------
  // Scan shift in the middle of a refit frame

  // One flat tile per lane and tile row, each of its own ink, the lanes' tiles ending
  // 400 beats apart
  task automatic make_shift_refit_frame(rcc_config cfg, output rcc_frame frame);
    frame = new(cfg.frame_height);
    stimulus::fill_busy(frame);
    for (int tile_row = 0; tile_row < 2; tile_row++)
      for (int lane = 0; lane < 4; lane++)
        stimulus::paint_tile(frame, lane, 3 + 8 * lane, tile_row, 25, 3, stimulus::distinct_ink(4 * tile_row + lane), 0);
    load_frame_nodes(frame);
    stimulus::make_camera(model, frame, cfg, 0, 0);
    for (int tile_row = 0; tile_row < 2; tile_row++)
      for (int lane = 0; lane < 4; lane++)
        stimulus::offset_tile_camera(frame, lane, 3 + 8 * lane, tile_row, 25, 3, 45 - 10 * lane, -35, 20 * tile_row - 25);
  endtask

  // A test session as the integration notes give it, entered while a refit frame runs
  // and left through both resets. The RTL has no chains, so in shift its logic runs on
  // with the clock gates open, and no assertion may fire. Each sample of the cut frame
  // must then be in all four tables or in none, and every register must read its reset
  // value.
  task automatic shift_refit_session(rcc_config cfg);
    rcc_frame frame;
    frame_record record;
    bit [29:0] prior [NODE_COUNT];
    bit [29:0] after [NODE_COUNT];
    bit [29:0] seen;
    bit all_old;
    bit all_new;
    rcc_sample sample;
    int cut_beat;
    int shift_cycles;
    int landed = 0;

    // the frame to be cut, with CTRL 0x13
    make_shift_refit_frame(cfg, frame);
    write_config(cfg);
    queue_frame(frame);
    record = plan[frame_index_last()];
    write_ctrl(1, 1, 1);
    wait_frame_started(frame_index_last());
    write_ctrl(0, 1, 1);
    while (!record.predicted) @(posedge clk_pixel);
    if (record.frame.samples.size() != 8)
      fail($sformatf("bench: cut frame has %0d samples, planned 8", record.frame.samples.size()));
    prior = model.node_value;

    // enter shift while the first tile row's samples are on their way
    cut_beat = $urandom_range(5500, 4000);
    wait_cam_beat(record.start_beat + cut_beat);
    pixel_stopped = 1;
    fabric_stopped = 1;
    shift_stopped = 1;
    wait (!clk_pixel && !clk_fabric && !clk_shift);
    #(SHIFT_PERIOD + 0.5);
    test_mode = 1;
    #(SHIFT_PERIOD + 0.5);
    scan_en = 1;
    #(SHIFT_PERIOD + 0.5);
    shift_stopped = 0;

    // In shift no port but the chains has a meaning, so every input but the
    // resets and the test controls takes random values.
    shift_cycles = $urandom_range(800, 500);
    repeat (shift_cycles) begin
      @(negedge clk_shift);
      scan_in = 10'($urandom);
      {ref_valid, cam_valid, res_ready, sum_ready} = 4'($urandom);
      ref_data = {$urandom, $urandom, $urandom};
      cam_data = {$urandom, $urandom};
      {ahb_hsel, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot} = 14'($urandom);
      ahb_haddr = 16'($urandom);
      ahb_hwdata = $urandom;
    end

    // leave: scan_en low, both resets under clk_shift, test_mode low, then the
    // functional clocks and both resets as at power-up
    @(negedge clk_shift);
    shift_stopped = 1;
    {ref_valid, cam_valid, res_ready, sum_ready} = '0;
    {ahb_hsel, ahb_htrans, ahb_hwrite} = '0;
    ahb_haddr = '0;
    scan_in = '0;
    #(SHIFT_PERIOD + 0.5);
    scan_en = 0;
    #(SHIFT_PERIOD + 0.5);
    rst_pixel_n = 0;
    rst_fabric_n = 0;
    shift_stopped = 0;
    repeat (PIXEL_RESET_CYCLES) @(posedge clk_shift);
    @(negedge clk_shift);
    shift_stopped = 1;
    #(SHIFT_PERIOD + 0.5);
    test_mode = 0;
    #(SHIFT_PERIOD + 0.5);
    pixel_stopped = 0;
    fabric_stopped = 0;
    start_resets();
    shift_stopped = 0;
    check_registers_reset("registers after the shift");

    // each sample of the cut frame is in all four tables or in none
    foreach (record.frame.samples[i]) begin
      sample = record.frame.samples[i];
      after = prior;
      stimulus::update(sample, 1, after);
      all_old = 1;
      all_new = 1;
      for (int j = 0; j < 5; j++) begin
        read_node_all_lanes(sample.sx.node[j], seen, "refit cut by a shift");
        if (seen != prior[sample.sx.node[j]]) all_old = 0;
        if (seen != after[sample.sx.node[j]]) all_new = 0;
      end
      if (!all_old && !all_new)
        fail($sformatf("sample of lane %0d, tile row %0d partly landed across the shift", sample.lane, sample.tile_row));
      if (all_new && !all_old) begin
        landed++;
        for (int j = 0; j < 5; j++) model.node_value[sample.sx.node[j]] = after[sample.sx.node[j]];
      end
    end
    $display("shift refit: %0d shift cycles from camera beat %0d, %0d of %0d samples landed before them",
             shift_cycles, cut_beat, landed, record.frame.samples.size());
  endtask

  // Three sessions, since the RTL's logic can stall in shift before it breaks an
  // invariant, then the settings again and a frame checked against the model
  task automatic test_shift_refit();
    rcc_config cfg = config_of(6, 25, 3, 255, 128, 24, 8);
    rcc_frame frame;
    int nodes [$];
    int samples;
    bit [31:0] count;

    cfg.refit_enable = 1;
    cfg.refit_shift = 1;
    // The samples are judged one by one, so no two of them may share a node.
    for (int i = 0; i < 8; i++) stimulus::add_nodes(nodes, stimulus::distinct_ink(i));
    if (nodes.size() != 40) fail("bench: the inks of the shift refit frame share a node");

    repeat (3) shift_refit_session(cfg);

    make_shift_refit_frame(cfg, frame);
    run_frame_alone(frame, cfg, 1, 1);
    samples = apply_frame_refit(plan[frame_index_last()]);
    check_nodes_all_lanes(nodes, "refit frame after the shift");
    read_ok(ADDR_SAMPLE_COUNT, count);
    if (count != samples) fail($sformatf("SAMPLE_COUNT %0d after the shift, expected %0d", count, samples));
  endtask

  //--------------------------------------------------------------------------

  // Splits a run's test list at its commas
  function automatic void test_list(string text, ref string names [$]);
    int start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "lane_refit": test_lane_refit();
      "seams": test_seams();
      "frames": test_frames();
      "backpressure": test_backpressure();
      "ahb": test_ahb();
      "resets": test_resets();
      "refit_lanes": begin
        test_refit_lanes();
        test_refit_ties();
      end
      "refit_spot": test_refit_spot();
      "refit_race": test_refit_race();
      "refit_reset": test_refit_reset();
      "refit_converge": test_refit_converge();
      "refit_throughput": test_refit_throughput();
      "shift_refit": test_shift_refit();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run may name several tests, separated by commas, which run in turn
  initial begin
    string names [$];
    init_bench();
    start_resets();
    $display("test %s, seed %0d, clk_pixel %0.2f ns", test_name, seed, pixel_period);
    test_list(test_name, names);
    foreach (names[i]) run_test(names[i]);
    finish_run();
  end

endmodule
