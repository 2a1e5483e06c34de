`timescale 1ns / 1ps

// The AHB slave when rst_pixel_n falls next to a clk_fabric edge.
//
// A zero-delay simulation gives every flop the same view of the pin at an edge, so it can
// never show decisions split by the fall. Two copies of the slave therefore run side by side
// on the same bus and pixel side, and the pin falls 1 ps before the chosen edge in copy a and
// 1 ps after it in copy b. Right after that edge each flop of b that differs from a takes a's
// value or keeps its own at random, as flops that see the fall on different sides of the edge
// would, and the master takes hreadyout from either copy. Copy b then runs on alone.
module ahb_reset_split_tb;

  localparam real FABRIC_PERIOD = 20.0;
  localparam real PIXEL_PERIOD = 10.0;
  localparam int PIXEL_RESET_CYCLES = 16;
  localparam int ANSWER_LIMIT = 100;
  localparam int MIXES = 12;

  // Window of the specification, in clk_fabric edges after the fall: an access answered at
  // up to NORMAL_EDGES edges gets its normal answer, and one answered after ERROR_EDGES ends
  // with ERROR. An edge at the same instant as the fall counts as 0.
  localparam int NORMAL_EDGES = 2;
  localparam int ERROR_EDGES = 4;

  int seed;
  int error_count;
  int trials;
  int splits;
  int hangs;
  int failed_trials;

  bit clk_fabric;
  bit clk_pixel;
  bit rst_n;
  bit rst_fabric_n;
  bit pin_a;
  bit pin_b;

  // AHB-Lite master
  bit        hsel;
  bit [15:0] haddr;
  bit [1:0]  htrans;
  bit        hwrite;
  bit [2:0]  hsize;
  bit [31:0] hwdata;
  bit        pick_a;
  bit        split_edge;
  wire       hready;

  wire [31:0] hrdata_a;
  wire [31:0] hrdata_b;
  wire        hreadyout_a;
  wire        hreadyout_b;
  wire        hresp_a;
  wire        hresp_b;
  wire        req_a;
  wire        req_b;
  wire        held_write_a;
  wire        held_write_b;
  wire        held_table_a;
  wire        held_table_b;
  wire [11:0] held_index_a;
  wire [11:0] held_index_b;
  wire [31:0] held_wdata_a;
  wire [31:0] held_wdata_b;

  // pixel side, shared
  bit        ack;
  bit        busy;
  bit        up;
  bit [31:0] rdata;

  assign hready = (split_edge && pick_a) ? hreadyout_a : hreadyout_b;

  rcc_ahb_slave a (
    .clk          (clk_fabric),
    .rst_n        (rst_n),
    .rst_fabric_n (rst_fabric_n),
    .rst_pixel_n  (pin_a),
    .ahb_hsel     (hsel),
    .ahb_haddr    (haddr),
    .ahb_htrans   (htrans),
    .ahb_hwrite   (hwrite),
    .ahb_hsize    (hsize),
    .ahb_hwdata   (hwdata),
    .ahb_hready   (hready),
    .ahb_hrdata   (hrdata_a),
    .ahb_hreadyout(hreadyout_a),
    .ahb_hresp    (hresp_a),
    .req          (req_a),
    .held_write   (held_write_a),
    .held_table   (held_table_a),
    .held_index   (held_index_a),
    .held_wdata   (held_wdata_a),
    .pixel_ack    (ack),
    .pixel_busy   (busy),
    .pixel_up     (up),
    .pixel_rdata  (rdata)
  );

  rcc_ahb_slave b (
    .clk          (clk_fabric),
    .rst_n        (rst_n),
    .rst_fabric_n (rst_fabric_n),
    .rst_pixel_n  (pin_b),
    .ahb_hsel     (hsel),
    .ahb_haddr    (haddr),
    .ahb_htrans   (htrans),
    .ahb_hwrite   (hwrite),
    .ahb_hsize    (hsize),
    .ahb_hwdata   (hwdata),
    .ahb_hready   (hready),
    .ahb_hrdata   (hrdata_b),
    .ahb_hreadyout(hreadyout_b),
    .ahb_hresp    (hresp_b),
    .req          (req_b),
    .held_write   (held_write_b),
    .held_table   (held_table_b),
    .held_index   (held_index_b),
    .held_wdata   (held_wdata_b),
    .pixel_ack    (ack),
    .pixel_busy   (busy),
    .pixel_up     (up),
    .pixel_rdata  (rdata)
  );

  function automatic void fail(string message);
    error_count++;
    $display("SPLIT FAIL %s (at %0.3f ns, split %0d, hreadyout of %s)", message, $realtime, mix_mode, pick_a ? "a" : "b");
  endfunction

  // Clocks
  initial begin
    #3.3;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  initial begin
    forever #(PIXEL_PERIOD / 2.0) clk_pixel = ~clk_pixel;
  end

  // Pixel side
  // The register file's side of the four-phase handshake as the specification gives it: req
  // through two flops, the access done once, ack held until req is seen low, and a request
  // that is high when the reset ends counted as seen. The pin reaches it through three flops
  // and one register. Table accesses take longer than register accesses.
  typedef enum logic [1:0] {
    PIXEL_IDLE,
    PIXEL_EXECUTE,
    PIXEL_DONE,
    PIXEL_WAIT_LOW
  } pixel_state_t;

  pixel_state_t pixel_state;
  bit [2:0]     pixel_reset_sync;
  bit           pixel_rst_n;
  bit [1:0]     req_sync;
  int           execute_left;
  bit [31:0]    memory [4096];

  always @(posedge clk_pixel) begin
    pixel_reset_sync <= {pixel_reset_sync[1:0], pin_b};
    pixel_rst_n <= pixel_reset_sync[2];
    req_sync <= {req_sync[0], req_b};
    if (!pixel_rst_n) begin
      pixel_state <= req_sync[1] ? PIXEL_WAIT_LOW : PIXEL_IDLE;
      busy <= req_sync[1];
      ack <= 0;
      up <= 0;
    end
    else begin
      up <= 1;
      case (pixel_state)
        PIXEL_IDLE: begin
          if (req_sync[1]) begin
            pixel_state <= PIXEL_EXECUTE;
            execute_left <= held_table_b ? 12 : 1;
            busy <= 1;
          end
        end
        PIXEL_EXECUTE: begin
          if (execute_left == 0) begin
            if (held_write_b) memory[held_index_b] <= held_wdata_b;
            else rdata <= memory[held_index_b];
            pixel_state <= PIXEL_DONE;
            ack <= 1;
          end
          else execute_left <= execute_left - 1;
        end
        default: begin
          if (!req_sync[1]) begin
            pixel_state <= PIXEL_IDLE;
            ack <= 0;
            busy <= 0;
          end
        end
      endcase
    end
  end

  // Splitting the flops of b
  // The flops inside the slave's synchronizers keep b's value. Their other value is the one
  // that b takes when the pin falls next to the edge before.
  int mix_mode;
  int differing;
  string mixed_names;

`define SPLIT_FLOP(name) \
  if (a.name !== b.name) begin \
    differing++; \
    if (mix_mode == 1 || (mix_mode > 1 && $urandom_range(1))) begin \
      b.name = a.name; \
      mixed_names = {mixed_names, " ", `"name`"}; \
    end \
  end

`define COPY_FLOP(name) a.name = b.name;

  task automatic split_flops();
    differing = 0;
    mixed_names = "";
    if (a.state !== b.state) begin
      differing++;
      if (mix_mode == 1 || (mix_mode > 1 && $urandom_range(1))) begin
        void'($cast(b.state, int'(a.state)));
        mixed_names = {mixed_names, " state"};
      end
    end
    `SPLIT_FLOP(ready)
    `SPLIT_FLOP(answering)
    `SPLIT_FLOP(clean)
    `SPLIT_FLOP(ahb_hresp)
    `SPLIT_FLOP(ahb_hrdata)
    `SPLIT_FLOP(next_write)
    `SPLIT_FLOP(next_table)
    `SPLIT_FLOP(next_index)
    `SPLIT_FLOP(req)
    `SPLIT_FLOP(quiet_count)
    `SPLIT_FLOP(held_write)
    `SPLIT_FLOP(held_table)
    `SPLIT_FLOP(held_index)
    `SPLIT_FLOP(held_wdata)
    `SPLIT_FLOP(early)
    `SPLIT_FLOP(early_held)
    `SPLIT_FLOP(phase_write)
    `SPLIT_FLOP(phase_table)
    `SPLIT_FLOP(phase_bad)
    `SPLIT_FLOP(phase_index)
    if (differing > 1) splits++;
  endtask

  task automatic align_copies();
    void'($cast(a.state, int'(b.state)));
    `COPY_FLOP(ready)
    `COPY_FLOP(answering)
    `COPY_FLOP(clean)
    `COPY_FLOP(ahb_hresp)
    `COPY_FLOP(ahb_hrdata)
    `COPY_FLOP(next_write)
    `COPY_FLOP(next_table)
    `COPY_FLOP(next_index)
    `COPY_FLOP(req)
    `COPY_FLOP(quiet_count)
    `COPY_FLOP(held_write)
    `COPY_FLOP(held_table)
    `COPY_FLOP(held_index)
    `COPY_FLOP(held_wdata)
    `COPY_FLOP(early)
    `COPY_FLOP(early_held)
    `COPY_FLOP(phase_write)
    `COPY_FLOP(phase_table)
    `COPY_FLOP(phase_bad)
    `COPY_FLOP(phase_index)
  endtask

  // Bus checks
  // An ERROR response takes two cycles, and with no data phase open the slave is ready and OKAY.
  bit data_phase;
  bit error_first;
  bit bus_live;

  always @(posedge clk_fabric) begin
    if (bus_live) begin
      if (data_phase) begin
        if (error_first && !(hresp_b && hready))
          fail("ERROR response without its second cycle");
        if (hresp_b && hready && !error_first)
          fail("ERROR response without its first cycle");
        error_first = hresp_b && !hready;
      end
      else if (!hready || hresp_b) begin
        fail($sformatf("hreadyout %0d hresp %0d with no data phase", hready, hresp_b));
      end
    end
  end

  // One access. It goes on the bus between edges, the next edge takes it, and it returns the
  // edge that answered it.
  task automatic access(input bit write, input int address, input bit [31:0] wdata, output bit error,
                        output bit [31:0] data, output real take_time, output real answer_time, output bit hung);
    int waits = 0;
    @(negedge clk_fabric);
    hsel = 1;
    haddr = 16'(address);
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    @(posedge clk_fabric);
    if (!hready) fail("address phase met a wait state");
    take_time = $realtime;
    data_phase = 1;
    error_first = 0;
    #1;
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    haddr = 0;
    hwdata = wdata;
    hung = 0;
    forever begin
      @(posedge clk_fabric);
      if (hready) break;
      waits++;
      if (waits > ANSWER_LIMIT) begin
        hung = 1;
        break;
      end
    end
    error = hresp_b;
    data = hrdata_b;
    answer_time = $realtime;
    #1;
    data_phase = 0;
  endtask

  // Pin of both copies next to an edge. The master takes hreadyout of a at that edge when all
  // of b's flops take a's values, of b when none do, and of either copy in a random split.
  task automatic drop_pin_at(real edge_time);
    #(edge_time - $realtime - 0.001);
    pin_a = 0;
    case (mix_mode)
      0: pick_a = 0;
      1: pick_a = 1;
      default: pick_a = $urandom_range(1);
    endcase
    split_edge = 1;
    #0.002;
    pin_b = 0;
    #0.5;
    split_flops();
    split_edge = 0;
  endtask

  // After a failed trial both copies go through a fabric reset, so that the next trial starts
  // from a slave that works.
  task automatic recover();
    bus_live = 0;
    rst_n = 0;
    rst_fabric_n = 0;
    repeat (8) @(posedge clk_fabric);
    #1;
    rst_fabric_n = 1;
    rst_n = 1;
    repeat (17) @(posedge clk_fabric);
    bus_live = 1;
  endtask

  // Pixel reset next to edge number fall_edge of one access, counted from the edge that takes it
  task automatic trial(bit write, int address, int fall_edge, int mode);
    bit error;
    bit hung;
    bit [31:0] data;
    bit [31:0] old_value = memory[address[13:2]];
    bit [31:0] new_value = $urandom;
    real take_time;
    real answer_time;
    real fall_time;
    int edges;
    bit follow_error;
    bit follow_hung;
    bit [31:0] follow_data;
    real unused_take;
    real unused_answer;
    string what;

    if (write) what = $sformatf("write of %h", address);
    else what = $sformatf("read of %h", address);

    align_copies();
    mix_mode = mode;
    trials++;
    fork
      begin
        @(negedge clk_fabric);
        access(write, address, new_value, error, data, take_time, answer_time, hung);
      end
      begin
        @(negedge clk_fabric);
        fall_time = $realtime + 1.5 * FABRIC_PERIOD + fall_edge * FABRIC_PERIOD;
        drop_pin_at(fall_time);
      end
    join
    if (take_time < fall_time - fall_edge * FABRIC_PERIOD - 0.01 || take_time > fall_time - fall_edge * FABRIC_PERIOD + 0.01)
      fail($sformatf("bench: access taken at %0.3f, planned %0.3f", take_time, fall_time - fall_edge * FABRIC_PERIOD));
    if (hung) begin
      hangs++;
      fail($sformatf("the bus hangs: %s, pin falling next to edge %0d, flops taken from a:%s", what, fall_edge,
                     mixed_names));
      pin_a = 1;
      pin_b = 1;
      return;
    end

    // outcome against the window
    edges = (answer_time > fall_time) ? int'($ceil((answer_time - fall_time - 0.0005) / FABRIC_PERIOD)) : 0;
    if (answer_time < fall_time - 0.5 && error)
      fail($sformatf("%s answered before the fall got ERROR (edge %0d)", what, fall_edge));
    if (edges <= NORMAL_EDGES && answer_time > fall_time - 0.5 && error && edges > 0)
      fail($sformatf("%s answered %0d edges after the fall got ERROR", what, edges));
    if (edges > ERROR_EDGES && !error)
      fail($sformatf("%s answered OKAY %0d clk_fabric edges after the fall, flops taken from a:%s", what, edges,
                     mixed_names));
    if (!write && !error && data != old_value)
      fail($sformatf("%s returned %h, expected %h", what, data, old_value));

    // pixel reset of the minimum length, then the next access must be served normally
    #(fall_time + PIXEL_RESET_CYCLES * PIXEL_PERIOD - $realtime);
    pin_a = 1;
    pin_b = 1;
    repeat (17) @(posedge clk_fabric);
    access(0, address, 0, follow_error, follow_data, unused_take, unused_answer, follow_hung);
    if (follow_hung) hangs++;
    if (follow_hung || follow_error) begin
      fail($sformatf("the bus hangs or refuses after the pixel reset: hung %0d error %0d after a %s, pin falling next to edge %0d, flops taken from a:%s",
                     follow_hung, follow_error, what, fall_edge, mixed_names));
      return;
    end
    if (write && !error && follow_data != new_value)
      fail($sformatf("%s answered OKAY was lost", what));
    if (follow_data != old_value && follow_data != new_value)
      fail($sformatf("%h holds %h, neither old %h nor new %h", address, follow_data, old_value, new_value));
  endtask

  initial begin
    int length;
    int stop_after;
    bit error;
    bit hung;
    bit [31:0] data;
    real take_time;
    real answer_time;
    int failed_before;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stop_after=%d", stop_after)) stop_after = 1;
    void'($urandom(seed));
    foreach (memory[i]) memory[i] = $urandom;
    pin_a = 0;
    pin_b = 0;
    rst_n = 0;
    rst_fabric_n = 0;
    #(PIXEL_RESET_CYCLES * PIXEL_PERIOD + 0.37);
    rst_fabric_n = 1;
    rst_n = 1;
    pin_a = 1;
    pin_b = 1;
    repeat (17) @(posedge clk_fabric);
    bus_live = 1;

    // a register read and a table write, the pin next to every edge of each, with the two
    // pure outcomes first and then random splits
    for (int kind = 0; kind < 2; kind++) begin
      access(kind == 1, (kind == 1) ? 'h8000 + 4 * 77 : 'h0014, memory[77], error, data, take_time, answer_time, hung);
      length = int'((answer_time - take_time) / FABRIC_PERIOD + 0.5);
      $display("split: %s takes %0d clk_fabric edges", (kind == 1) ? "a table write" : "a register read", length);
      for (int fall_edge = -1; fall_edge <= length + 1; fall_edge++)
        for (int mode = 0; mode < 2 + MIXES; mode++) begin
          failed_before = error_count;
          trial(kind == 1, (kind == 1) ? 'h8000 + 4 * (100 + fall_edge + 2) : 'h0014, fall_edge, mode);
          if (error_count > failed_before) begin
            failed_trials++;
            recover();
          end
          if (error_count >= stop_after) begin
            $display("split: %0d trials, %0d with decisions split by the fall, %0d hangs", trials, splits, hangs);
            $display("SPLIT FAIL %0d errors, %0d of %0d trials failed", error_count, failed_trials, trials);
            $finish;
          end
        end
    end
    $display("split: %0d trials, %0d with decisions split by the fall, %0d hangs", trials, splits, hangs);
    if (error_count > 0) $display("SPLIT FAIL %0d errors, %0d of %0d trials failed", error_count, failed_trials, trials);
    else $display("SPLIT PASS");
    $finish;
  end

  initial begin
    #5ms;
    $display("SPLIT FAIL watchdog");
    $finish;
  end

endmodule
