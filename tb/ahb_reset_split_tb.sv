`timescale 1ns / 100fs

// The AHB slave when rst_pixel_n or rst_fabric_n falls next to a clk_fabric edge.
//
// A zero-delay simulation gives every flop the same view of a reset at an edge, so it can
// never show decisions split by the fall. Two copies of the slave therefore run side by side
// on the same bus and pixel side, and the pin falls 1 ps before the chosen edge in copy a and
// 1 ps after it in copy b. For rst_pixel_n, right after that edge each flop of b that differs
// from a takes a's value or keeps its own at random, as flops that see the fall on different
// sides of the edge would, and the master takes hreadyout from either copy. For rst_fabric_n
// the mix comes half a picosecond before the edge: each bit that a's reset has changed takes
// a's value in b too (the reset reached that flop before the edge) or keeps b's (after), and
// the edge then clocks b from that mixture, and after the edge each bit of the flops without
// reset takes a's value or keeps b's. Copy b then runs on alone, and the pixel side executes
// what b holds, which must be the command on the bus or nothing.
//
// A reset bit cleared just before the edge can reach the inputs of some flops in time and
// miss others. A third copy c therefore meets the edge with b's mixture and, on top of it,
// some more of the bits that a's reset changed, chosen at random; after the edge each bit of
// the flops without reset in b may also take c's value. The flops with reset in b, req among
// them, are clocked from b's mixture alone, so a bit that c clears is one that b's req did not
// see in time.
//
// Every fabric-reset mix runs with two masters: one whose write data stays on the bus through
// the reset, and one held in reset by the same pin whose data register the pin clears, so that
// HWDATA goes to 0 as the pin falls in copy a, before the edge. AHB-Lite asks a master in
// reset only for an idle transfer, so either is legal.
//
// SPLIT_NO_HELD_LOADED leaves out held_loaded, for the older slaves of the checks' self-test
// that have no such flop.
module ahb_reset_split_tb;

  localparam real FABRIC_PERIOD = 20.0;
  localparam real PIXEL_PERIOD = 10.0;
  localparam int PIXEL_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int ANSWER_LIMIT = 100;
  localparam int MIXES = 12;
  localparam int FABRIC_MIXES = 48;

  // Window of the specification, in clk_fabric edges after the fall: an access answered at
  // up to NORMAL_EDGES edges gets its normal answer, and one answered after ERROR_EDGES ends
  // with ERROR. An edge at the same instant as the fall counts as 0.
  localparam int NORMAL_EDGES = 2;
  localparam int ERROR_EDGES = 4;

  // register words
  localparam int ID = 0;
  localparam int STATUS = 2;
  localparam int THRESHOLD = 5;
  localparam int SPOT_R_HI = 9;
  localparam int SAMPLE_COUNT = 17;

  int seed;
  int error_count;
  int trials;
  int splits;
  int hangs;
  int failed_trials;
  int fabric_trials;
  int fabric_splits;
  int fabric_hangs;
  int fabric_failed;
  int wrong_commands;
  string trial_text;
  bit clearing_master;

  bit clk_fabric;
  bit clk_pixel;
  bit fabric_pin_a;
  bit fabric_pin_b;
  bit fabric_pin_c;
  wire rst_n_a;
  wire rst_n_b;
  wire rst_n_c;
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
  wire [31:0] hrdata_c;
  wire        hreadyout_c;
  wire        hresp_c;
  wire        req_c;
  wire        held_write_c;
  wire        held_table_c;
  wire [11:0] held_index_c;
  wire [31:0] held_wdata_c;

  // pixel side, shared
  bit        ack;
  bit        busy;
  bit        up;
  bit [31:0] rdata;

  assign hready = (split_edge && pick_a) ? hreadyout_a : hreadyout_b;

  rcc_fabric_reset fabric_reset_a (
    .clk         (clk_fabric),
    .rst_fabric_n(fabric_pin_a),
    .test_mode   (1'b0),
    .rst_n       (rst_n_a)
  );

  rcc_fabric_reset fabric_reset_b (
    .clk         (clk_fabric),
    .rst_fabric_n(fabric_pin_b),
    .test_mode   (1'b0),
    .rst_n       (rst_n_b)
  );

  rcc_fabric_reset fabric_reset_c (
    .clk         (clk_fabric),
    .rst_fabric_n(fabric_pin_c),
    .test_mode   (1'b0),
    .rst_n       (rst_n_c)
  );

  rcc_ahb_slave a (
    .clk          (clk_fabric),
    .rst_n        (rst_n_a),
    .rst_fabric_n (fabric_pin_a),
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
    .rst_n        (rst_n_b),
    .rst_fabric_n (fabric_pin_b),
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

  // Copy c follows b's pixel pin; it is used only next to a fabric-reset edge.
  rcc_ahb_slave c (
    .clk          (clk_fabric),
    .rst_n        (rst_n_c),
    .rst_fabric_n (fabric_pin_c),
    .rst_pixel_n  (pin_b),
    .ahb_hsel     (hsel),
    .ahb_haddr    (haddr),
    .ahb_htrans   (htrans),
    .ahb_hwrite   (hwrite),
    .ahb_hsize    (hsize),
    .ahb_hwdata   (hwdata),
    .ahb_hready   (hready),
    .ahb_hrdata   (hrdata_c),
    .ahb_hreadyout(hreadyout_c),
    .ahb_hresp    (hresp_c),
    .req          (req_c),
    .held_write   (held_write_c),
    .held_table   (held_table_c),
    .held_index   (held_index_c),
    .held_wdata   (held_wdata_c),
    .pixel_ack    (ack),
    .pixel_busy   (busy),
    .pixel_up     (up),
    .pixel_rdata  (rdata)
  );

  function automatic void fail(string message);
    error_count++;
    $display("SPLIT FAIL %s (at %0.3f ns, %s)", message, $realtime, trial_text);
  endfunction

  // A conditional between string literals of different lengths pads the shorter one with
  // NUL characters in Verilator, so choose goes through string arguments.
  function automatic string choose(bit pick, string yes, string no);
    if (pick) return yes;
    return no;
  endfunction

  function automatic string command_text(bit write, bit table_access, bit [11:0] index);
    return $sformatf("%s %s of %s %0d", choose(table_access, "table", "register"), choose(write, "write", "read"),
                     choose(table_access, "node", "word"), index);
  endfunction

  function automatic string data_text(bit write, bit [31:0] wdata);
    if (write) return $sformatf(" with %h", wdata);
    return "";
  endfunction

  // Clocks
  initial begin
    #3.3;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  initial begin
    forever #(PIXEL_PERIOD / 2.0) clk_pixel = ~clk_pixel;
  end

  // Command on the bus
  // Set by the master with each access and compared with every command that the pixel side
  // executes until the next access. executions counts the exact ones. A refused access must
  // execute nothing.
  bit        bus_write;
  bit        bus_table;
  bit [11:0] bus_index;
  bit [31:0] bus_wdata;
  bit        bus_refused;
  int        executions;

  function automatic void executed(bit write, bit table_access, bit [11:0] index, bit [31:0] wdata);
    if (bus_refused || write != bus_write || table_access != bus_table || index != bus_index
        || (write && wdata != bus_wdata)) begin
      wrong_commands++;
      fail($sformatf("wrong command: %s%s%s executed as %s%s", choose(bus_refused, "refused ", ""),
                     command_text(bus_write, bus_table, bus_index), data_text(bus_write, bus_wdata),
                     command_text(write, table_access, index), data_text(write, wdata)));
      return;
    end
    executions++;
    if (executions > 1)
      fail($sformatf("%s executed %0d times", command_text(bus_write, bus_table, bus_index), executions));
  endfunction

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
  bit [31:0]    registers [4096];
  bit [31:0]    nodes [4096];

  // Runt requests
  // A req that rises and falls between two clk_pixel edges (a fabric reset dropping it a
  // picosecond after the edge that raised it) is taken by the first synchronizer flop when
  // take_runt is set and missed otherwise, since a real flop may resolve either way.
  bit req_rose;
  bit req_seen;
  bit take_runt;
  int runts;
  int runts_taken;

  always @(posedge req_b) req_rose = 1;

  always @(posedge clk_pixel) begin
    req_seen = req_b;
    if (req_rose && !req_b) begin
      runts++;
      if (take_runt) begin
        req_seen = 1;
        runts_taken++;
      end
    end
    req_rose = 0;

    pixel_reset_sync <= {pixel_reset_sync[1:0], pin_b};
    pixel_rst_n <= pixel_reset_sync[2];
    req_sync <= {req_sync[0], req_seen};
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
            executed(held_write_b, held_table_b, held_index_b, held_wdata_b);
            if (held_write_b && held_table_b) nodes[held_index_b] <= held_wdata_b;
            else if (held_write_b) registers[held_index_b] <= held_wdata_b;
            else rdata <= held_table_b ? nodes[held_index_b] : registers[held_index_b];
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

  function automatic bit [31:0] stored(int address);
    if (address[15]) return nodes[address[13:2]];
    return registers[address[7:2]];
  endfunction

  // Splitting the flops of b
  // The flops inside the slave's synchronizers keep b's value. Their other value is the one
  // that b takes when the pin falls next to the edge before.
  int mix_mode;
  int differing;
  int differing_bits;
  int taken_bits;
  int unsigned mix_state;
  logic [63:0] taken;
  string mixed_names;

`define SPLIT_FLOP(name) \
  if (a.name !== b.name) begin \
    differing++; \
    if (mix_mode == 1 || (mix_mode > 1 && $urandom_range(1))) begin \
      b.name = a.name; \
      mixed_names = {mixed_names, " ", `"name`"}; \
    end \
  end

`define MIX_BITS(name) \
  if (a.name !== b.name) begin \
    taken = (a.name ^ b.name) & mix_bits(); \
    differing_bits += $countones(a.name ^ b.name); \
    taken_bits += $countones(taken); \
    b.name = b.name ^ taken; \
    if (taken != 0) mixed_names = {mixed_names, $sformatf(" %s(%0h)", `"name`", taken)}; \
  end

`define COPY_FLOP(name) a.name = b.name; c.name = b.name;

// Copy c: b's mixture, then more of the bits that a's reset changed: in half the trials the
// bits of one flop chosen at random, in the others a random choice of all of them
`define LATE_COUNT(name) if (a.name !== b.name) late_count++;

`define LATE_BITS(name) \
  c.name = b.name; \
  if (a.name !== c.name) begin \
    late_index++; \
    if (late_one) taken = (late_index == late_pick) ? 64'(a.name ^ c.name) : '0; \
    else taken = (a.name ^ c.name) & late_bits(); \
    c.name = c.name ^ taken; \
    if (taken != 0) late_names = {late_names, $sformatf(" %s(%0h)", `"name`", taken)}; \
  end

// After the edge, a flop without reset in b takes c's value or keeps its own: every bit, no
// bit or a random choice, as race_mode says
`define RACE_C(name) \
  if (c.name !== b.name) begin \
    taken = (c.name ^ b.name) & race_bits(); \
    b.name = b.name ^ taken; \
    if (taken != 0) raced_names = {raced_names, $sformatf(" %s(%0h)", `"name`", taken)}; \
  end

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
`ifndef SPLIT_NO_HELD_LOADED
    `SPLIT_FLOP(held_loaded)
`endif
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

  // The bits of a fabric-reset mix come from a generator of their own, so that one mix can be
  // run again with the runt request taken and missed. The flops of rcc_fabric_reset are not
  // mixed, because rst_n falls with the pin in either copy and the mix already gives each
  // flop behind it its own side of the edge.
  function automatic logic [63:0] mix_bits();
    logic [63:0] bits;
    if (mix_mode == 0) return '0;
    if (mix_mode == 1) return '1;
    for (int half = 0; half < 2; half++) begin
      mix_state ^= mix_state << 13;
      mix_state ^= mix_state >> 17;
      mix_state ^= mix_state << 5;
      bits = {bits[31:0], 32'(mix_state)};
    end
    return bits;
  endfunction

  // Copy c's extra bits and its race come from a generator of their own, seeded with the mix,
  // in every mix mode: the pure mixes of b are where the extra bits matter most.
  int unsigned late_state;
  bit late_one;
  int late_count;
  int late_index;
  int late_pick;
  string late_names;
  string raced_names;

  int race_mode;

  function automatic logic [63:0] race_bits();
    if (race_mode == 0) return '0;
    if (race_mode == 1) return '1;
    return late_bits();
  endfunction

  function automatic logic [63:0] late_bits();
    logic [63:0] bits;
    for (int half = 0; half < 2; half++) begin
      late_state ^= late_state << 13;
      late_state ^= late_state >> 17;
      late_state ^= late_state << 5;
      bits = {bits[31:0], 32'(late_state)};
    end
    return bits;
  endfunction

  // Copy c meets the edge with b's mixture and some more of a's reset bits
  task automatic late_reset_bits();
    late_names = "";
    late_count = 0;
    late_index = 0;
    if (a.state !== b.state) late_count++;
    `LATE_COUNT(ready)
    `LATE_COUNT(answering)
    `LATE_COUNT(clean)
    `LATE_COUNT(ahb_hresp)
    `LATE_COUNT(ahb_hrdata)
    `LATE_COUNT(next_write)
    `LATE_COUNT(next_table)
    `LATE_COUNT(next_index)
    `LATE_COUNT(req)
    `LATE_COUNT(quiet_count)
`ifndef SPLIT_NO_HELD_LOADED
    `LATE_COUNT(held_loaded)
`endif
    `LATE_COUNT(held_write)
    `LATE_COUNT(held_table)
    `LATE_COUNT(held_index)
    `LATE_COUNT(held_wdata)
    `LATE_COUNT(early)
    `LATE_COUNT(early_held)
    `LATE_COUNT(phase_write)
    `LATE_COUNT(phase_table)
    `LATE_COUNT(phase_bad)
    `LATE_COUNT(phase_index)
    late_one = late_bits() % 2 == 0;
    late_pick = (late_count > 0) ? int'(late_bits() % 64'(late_count)) + 1 : 0;
    void'($cast(c.state, int'(b.state)));
    if (a.state !== c.state) begin
      late_index++;
      if (late_one) taken = (late_index == late_pick) ? 64'(int'(a.state) ^ int'(c.state)) : '0;
      else taken = 64'(int'(a.state) ^ int'(c.state)) & late_bits();
      void'($cast(c.state, int'(c.state) ^ int'(taken[1:0])));
      if (taken != 0) late_names = {late_names, $sformatf(" state(%0h)", taken)};
    end
    `LATE_BITS(ready)
    `LATE_BITS(answering)
    `LATE_BITS(clean)
    `LATE_BITS(ahb_hresp)
    `LATE_BITS(ahb_hrdata)
    `LATE_BITS(next_write)
    `LATE_BITS(next_table)
    `LATE_BITS(next_index)
    `LATE_BITS(req)
    `LATE_BITS(quiet_count)
`ifndef SPLIT_NO_HELD_LOADED
    `LATE_BITS(held_loaded)
`endif
    `LATE_BITS(held_write)
    `LATE_BITS(held_table)
    `LATE_BITS(held_index)
    `LATE_BITS(held_wdata)
    `LATE_BITS(early)
    `LATE_BITS(early_held)
    `LATE_BITS(phase_write)
    `LATE_BITS(phase_table)
    `LATE_BITS(phase_bad)
    `LATE_BITS(phase_index)
    fabric_reset_c.u_sync.stage = fabric_reset_b.u_sync.stage;
  endtask

  task automatic mix_reset_bits();
    differing_bits = 0;
    taken_bits = 0;
    mixed_names = "";
    if (a.state !== b.state) begin
      taken = 64'(int'(a.state) ^ int'(b.state)) & mix_bits();
      differing_bits += $countones(int'(a.state) ^ int'(b.state));
      taken_bits += $countones(taken);
      void'($cast(b.state, int'(b.state) ^ int'(taken[1:0])));
      if (taken != 0) mixed_names = {mixed_names, $sformatf(" state(%0h)", taken)};
    end
    `MIX_BITS(ready)
    `MIX_BITS(answering)
    `MIX_BITS(clean)
    `MIX_BITS(ahb_hresp)
    `MIX_BITS(ahb_hrdata)
    `MIX_BITS(next_write)
    `MIX_BITS(next_table)
    `MIX_BITS(next_index)
    `MIX_BITS(req)
    `MIX_BITS(quiet_count)
`ifndef SPLIT_NO_HELD_LOADED
    `MIX_BITS(held_loaded)
`endif
    `MIX_BITS(held_write)
    `MIX_BITS(held_table)
    `MIX_BITS(held_index)
    `MIX_BITS(held_wdata)
    `MIX_BITS(early)
    `MIX_BITS(early_held)
    `MIX_BITS(phase_write)
    `MIX_BITS(phase_table)
    `MIX_BITS(phase_bad)
    `MIX_BITS(phase_index)
    if (taken_bits > 0 && taken_bits < differing_bits) fabric_splits++;
  endtask

  task automatic align_copies();
    void'($cast(a.state, int'(b.state)));
    void'($cast(c.state, int'(b.state)));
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
`ifndef SPLIT_NO_HELD_LOADED
    `COPY_FLOP(held_loaded)
`endif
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
    fabric_reset_a.u_sync.stage = fabric_reset_b.u_sync.stage;
    fabric_reset_c.u_sync.stage = fabric_reset_b.u_sync.stage;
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
    bus_write = write;
    bus_table = address[15];
    bus_index = address[15] ? 12'(address[13:2]) : 12'(address[7:2]);
    bus_wdata = wdata;
    bus_refused = refused_write(write, address);
    executions = 0;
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

  // the one refusal used here, a write to a read-only register
  function automatic bit refused_write(bit write, int address);
    return write && !address[15] && (address[7:2] == ID || address[7:2] == STATUS || address[7:2] == SAMPLE_COUNT);
  endfunction

  function automatic string access_text(bit write, int address);
    return command_text(write, address[15], address[15] ? 12'(address[13:2]) : 12'(address[7:2]));
  endfunction

  // Pixel pin of both copies next to an edge. The master takes hreadyout of a at that edge
  // when all of b's flops take a's values, of b when none do, and of either copy in a random
  // split.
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

  // Fabric pin of the copies next to an edge. Copy a's rst_n falls with its pin, 1 ps before
  // the edge, and so does the write data of a master whose data register the pin clears.
  // Half a picosecond later the bits that it cleared are mixed into b, and into c with more of
  // them; b and c meet the edge with those mixtures and fall into reset 1 ps after it.
  task automatic drop_fabric_at(real edge_time);
    #(edge_time - $realtime - 0.001);
    bus_live = 0;
    fabric_pin_a = 0;
    if (clearing_master) hwdata = 0;
    #0.0005;
    mix_reset_bits();
    late_reset_bits();
    #0.0015;
    fabric_pin_b = 0;
    fabric_pin_c = 0;
    #0.5;
    race_flops();
  endtask

  // A reset that clears a flop just before the edge also changes the inputs of the flops
  // without reset behind it, too late for some of them. So after the edge each of their bits
  // takes c's value (its input saw more of the reset than b's flops with reset did), then a's
  // value (its input saw all of it), or keeps b's.
  task automatic race_flops();
    string earlier = mixed_names;
    raced_names = "";
    race_mode = int'(late_bits() % 3);
    `RACE_C(held_write)
    `RACE_C(held_table)
    `RACE_C(held_index)
    `RACE_C(held_wdata)
    `RACE_C(next_write)
    `RACE_C(next_table)
    `RACE_C(next_index)
    `RACE_C(clean)
`ifndef SPLIT_NO_HELD_LOADED
    `RACE_C(held_loaded)
`endif
    earlier = {earlier, " c took:", choose(late_names == "", " none", late_names), " b took from c after the edge:",
               choose(raced_names == "", " none", raced_names)};
    mixed_names = "";
    `MIX_BITS(held_write)
    `MIX_BITS(held_table)
    `MIX_BITS(held_index)
    `MIX_BITS(held_wdata)
    `MIX_BITS(next_write)
    `MIX_BITS(next_table)
    `MIX_BITS(next_index)
    `MIX_BITS(clean)
`ifndef SPLIT_NO_HELD_LOADED
    `MIX_BITS(held_loaded)
`endif
    mixed_names = {earlier, " b took from a after the edge:", mixed_names};
  endtask

  // After a failed trial both copies go through a fabric reset, so that the next trial starts
  // from a slave that works.
  task automatic recover();
    bus_live = 0;
    fabric_pin_a = 0;
    fabric_pin_b = 0;
    fabric_pin_c = 0;
    pin_a = 1;
    pin_b = 1;
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    #1;
    fabric_pin_a = 1;
    fabric_pin_b = 1;
    fabric_pin_c = 1;
    repeat (17) @(posedge clk_fabric);
    bus_live = 1;
  endtask

  // Pixel reset next to edge number fall_edge of one access, counted from the edge that takes it
  task automatic trial(bit write, int address, int fall_edge, int mode);
    bit error;
    bit hung;
    bit [31:0] data;
    bit [31:0] old_value = stored(address);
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
    trial_text = $sformatf("rst_pixel_n next to edge %0d, split %0d", fall_edge, mode);
    fork
      begin
        @(negedge clk_fabric);
        access(write, address, new_value, error, data, take_time, answer_time, hung);
      end
      begin
        @(negedge clk_fabric);
        fall_time = $realtime + 1.5 * FABRIC_PERIOD + fall_edge * FABRIC_PERIOD;
        drop_pin_at(fall_time);
        trial_text = {trial_text, $sformatf(", hreadyout of %s", pick_a ? "a" : "b")};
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

  // Fabric reset next to edge number fall_edge of one access. The access is abandoned unless it
  // was answered before the fall, and the pixel side must have done its command once or not
  // at all. A refused write follows a table write, whose command then waits in next_* as the
  // one that a wrong launch would execute.
  task automatic fabric_trial(bit write, int address, int fall_edge, int mode, int unsigned mix_seed, bit take,
                              bit clears);
    bit error;
    bit hung;
    bit [31:0] data;
    bit [31:0] old_value = stored(address);
    bit [31:0] new_value = $urandom;
    bit [31:0] expected;
    real take_time;
    real answer_time;
    real fall_time;
    int done;
    bit follow_error;
    bit follow_hung;
    bit [31:0] follow_data;
    real unused_take;
    real unused_answer;
    bit refused = refused_write(write, address);
    string what = access_text(write, address);

    align_copies();
    if (refused) begin
      access(1, 'h8000 + 4 * (400 + fall_edge + 2), $urandom, error, data, take_time, answer_time, hung);
      repeat (6) @(posedge clk_fabric);
    end
    mix_mode = mode;
    mix_state = mix_seed;
    late_state = mix_seed ^ 32'h9e3779b8;
    take_runt = take;
    clearing_master = clears;
    trials++;
    fabric_trials++;
    trial_text = $sformatf("rst_fabric_n next to edge %0d, mix %0d, runt req %s, %s", fall_edge, mode,
                           choose(take, "taken", "missed"),
                           choose(clears, "HWDATA cleared by the pin", "HWDATA held"));
    fork
      begin
        @(negedge clk_fabric);
        access(write, address, new_value, error, data, take_time, answer_time, hung);
      end
      begin
        @(negedge clk_fabric);
        fall_time = $realtime + 1.5 * FABRIC_PERIOD + fall_edge * FABRIC_PERIOD;
        drop_fabric_at(fall_time);
        trial_text = {trial_text, ", bits taken from a:", choose(mixed_names == "", " none", mixed_names)};
      end
    join
    if (take_time < fall_time - fall_edge * FABRIC_PERIOD - 0.01
        || take_time > fall_time - fall_edge * FABRIC_PERIOD + 0.01)
      fail($sformatf("bench: access taken at %0.3f, planned %0.3f", take_time, fall_time - fall_edge * FABRIC_PERIOD));
    if (hung) begin
      fabric_hangs++;
      fail($sformatf("the bus hangs: %s", what));
    end
    else if (answer_time < fall_time - 0.5) begin
      if (error != refused) fail($sformatf("%s answered before the fall got %s", what, choose(error, "ERROR", "OKAY")));
      if (!write && data != old_value) fail($sformatf("%s returned %h, expected %h", what, data, old_value));
    end

    // fabric reset of the minimum length, released off the edges
    #(fall_time + FABRIC_RESET_CYCLES * FABRIC_PERIOD + 7.0 - $realtime);
    fabric_pin_a = 1;
    fabric_pin_b = 1;
    fabric_pin_c = 1;
    repeat (17) @(posedge clk_fabric);
    done = executions;
    if (!hung && !error && answer_time < fall_time - 0.5 && done != 1)
      fail($sformatf("%s answered OKAY before the fall was executed %0d times", what, done));

    // the next access must be served normally and find the command done in full or not at all
    bus_live = 1;
    access(0, address, 0, follow_error, follow_data, unused_take, unused_answer, follow_hung);
    if (follow_hung) fabric_hangs++;
    if (follow_hung || follow_error) begin
      fail($sformatf("the bus hangs or refuses after the fabric reset: hung %0d error %0d after a %s",
                     follow_hung, follow_error, what));
      return;
    end
    expected = (write && done > 0) ? new_value : old_value;
    if (follow_data != expected)
      fail($sformatf("%s%s executed %0d times, then read back as %h, expected %h", what, data_text(write, new_value),
                     done, follow_data, expected));
  endtask

  task automatic summary();
    $display("split: rst_pixel_n %0d trials, %0d with decisions split by the fall, %0d hangs, %0d failed",
             trials - fabric_trials, splits, hangs, failed_trials - fabric_failed);
    $display("split: rst_fabric_n %0d trials, %0d with decisions split by the fall, %0d hangs, %0d runt requests, %0d taken, %0d failed",
             fabric_trials, fabric_splits, fabric_hangs, runts, runts_taken, fabric_failed);
    $display("split: %0d trials, %0d wrong commands executed, %0d trials failed", trials, wrong_commands,
             failed_trials);
    if (error_count > 0)
      $display("SPLIT FAIL %0d errors, %0d of %0d trials failed", error_count, failed_trials, trials);
    else $display("SPLIT PASS");
  endtask

  initial begin
    int length;
    int stop_after;
    int address;
    int failed_before;
    int unsigned mix_seed;
    bit write;
    bit error;
    bit hung;
    bit [31:0] data;
    real take_time;
    real answer_time;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stop_after=%d", stop_after)) stop_after = 1;
    void'($urandom(seed));
    foreach (nodes[i]) nodes[i] = $urandom;
    foreach (registers[i]) registers[i] = $urandom;
    pin_a = 0;
    pin_b = 0;
    fabric_pin_a = 0;
    fabric_pin_b = 0;
    fabric_pin_c = 0;
    #(PIXEL_RESET_CYCLES * PIXEL_PERIOD + 0.37);
    fabric_pin_a = 1;
    fabric_pin_b = 1;
    fabric_pin_c = 1;
    pin_a = 1;
    pin_b = 1;
    repeat (17) @(posedge clk_fabric);
    bus_live = 1;

    // A register read and a table write, the pixel pin next to every edge from the one before
    // the access to the second after its answer, with the two pure outcomes first and then
    // random splits. int' rounds, so length is exact.
    for (int kind = 0; kind < 2; kind++) begin
      write = kind == 1;
      address = write ? 'h8000 + 4 * 77 : 4 * THRESHOLD;
      access(write, address, nodes[77], error, data, take_time, answer_time, hung);
      length = int'((answer_time - take_time) / FABRIC_PERIOD);
      $display("split: rst_pixel_n, a %s takes %0d clk_fabric edges", access_text(write, address), length);
      for (int fall_edge = -1; fall_edge <= length + 2; fall_edge++)
        for (int mode = 0; mode < 2 + MIXES; mode++) begin
          failed_before = error_count;
          trial(write, write ? 'h8000 + 4 * (100 + fall_edge + 2) : address, fall_edge, mode);
          if (error_count > failed_before) begin
            failed_trials++;
            recover();
          end
          if (error_count >= stop_after) begin
            summary();
            $finish;
          end
        end
    end

    // A register write and read, a table write and read and a refused write, the fabric pin
    // next to the same edges. Every mix runs four times: with a runt request missed and then
    // taken, each with the write data held on the bus and then cleared by the pin.
    for (int kind = 0; kind < 5; kind++) begin
      write = kind != 1 && kind != 3;
      case (kind)
        0: address = 4 * SPOT_R_HI;
        1: address = 4 * THRESHOLD;
        2: address = 'h8000 + 4 * 200;
        3: address = 'h8000 + 4 * 300;
        default: address = 4 * ID;
      endcase
      access(write, address, $urandom, error, data, take_time, answer_time, hung);
      length = int'((answer_time - take_time) / FABRIC_PERIOD);
      $display("split: rst_fabric_n, a %s%s takes %0d clk_fabric edges", choose(kind == 4, "refused ", ""),
               access_text(write, address), length);
      for (int fall_edge = -1; fall_edge <= length + 2; fall_edge++)
        for (int mode = 0; mode < 2 + FABRIC_MIXES; mode++) begin
          mix_seed = $urandom | 1;
          for (int clears = 0; clears < 2; clears++)
            for (int take = 0; take < 2; take++) begin
              failed_before = error_count;
              fabric_trial(write, (kind == 2 || kind == 3) ? address + 4 * (fall_edge + 2) : address, fall_edge,
                           mode, mix_seed, take, clears);
              if (error_count > failed_before) begin
                failed_trials++;
                fabric_failed++;
                recover();
              end
              if (error_count >= stop_after) begin
                summary();
                $finish;
              end
            end
        end
    end

    summary();
    $finish;
  end

  initial begin
    #50ms;
    $display("SPLIT FAIL watchdog");
    $finish;
  end

endmodule
