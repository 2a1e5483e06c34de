// Deliberate test case: rcc_refit_engine without the bit 18 correction of the error, which make refit-equiv must reject.
// Refit of the table and the ordered write path to the four table copies. Each lane's samples
// wait in an input register in the spine, and a round-robin arbiter moves one at a time into
// the pending register. One entry (the pending sample, an AHB table write or an AHB table
// read) enters the sample register every grid period of 2 * CYCLES_PER_PIXEL cycles, reads its
// nodes from lane 1 (or lane TABLE_LANE for a read) in the refit read slot, takes newer values
// from the store of the previous entry, runs the LMS update over two cycles on one shared set
// of multipliers and writes all four lanes in one cycle.
module rcc_refit_engine
  import rcc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // Control
  input  logic                         refit_enable,
  input  logic [2:0]                   refit_shift,
  input  logic [1:0]                   table_lane,
  output logic [31:0]                  sample_count,

  // Lane samples
  input  logic [3:0]                   smp_valid,
  output logic [3:0]                   smp_ready,
  input  logic [4*SAMPLE_BITS-1:0]     smp_data,

  // AHB table accesses
  input  logic                         table_request,
  input  logic                         table_write,
  input  logic [11:0]                  table_node,
  input  logic [RGB_BITS-1:0]          table_wdata,
  output logic                         table_accept,
  output logic                         table_done,
  output logic [RGB_BITS-1:0]          table_rdata,

  // Lane table ports
  output logic [3:0]                   tbl_valid,
  output logic                         tbl_write,
  output logic [4:0]                   tbl_en,
  output logic [9:0]                   tbl_bank,
  output logic [5*BANK_ADDR_BITS-1:0]  tbl_addr,
  output logic [5*RGB_BITS-1:0]        tbl_wdata,
  input  logic [4*192-1:0]             tbl_rdata
);

  localparam int GRID = 2 * CYCLES_PER_PIXEL;

  // With entries on the fixed grid, the write of the entry two slots back has landed before
  // our SRAM read (CYCLES_PER_PIXEL 2 and 3), so only the previous entry can be missing from
  // the table. The store_covers_read assertion below checks this.
  localparam int STORE_DEPTH = 1;

  // Entry ages, counted in edges after the sample register loads
  localparam int SELECT_AGE = 3;
  localparam int PREDICT_AGE = 4;
  localparam int UPDATE_AGE = 5;
  localparam int WRITE_PORT_AGE = (CYCLES_PER_PIXEL == 2) ? 5 : 6;
  localparam int LANDED_AGE = WRITE_PORT_AGE + 3;

  typedef logic [BANK_ADDR_BITS+1:0] location_t;

  // Node n sits in bank n mod 3 at address n div 3. Because 4 is 1 mod 3, the bank is the sum
  // of the base-4 digits mod 3, and n - bank is then divided exactly by multiplying with the
  // inverse of 3 modulo 1024 (683).
  function automatic location_t locate(input logic [NODE_BITS-1:0] node);
    logic [4:0]                digit_sum;
    logic [1:0]                bank;
    logic [BANK_ADDR_BITS-1:0] address;
    digit_sum = '0;
    for (int d = 0; d < NODE_BITS / 2; d++) begin
      digit_sum = digit_sum + 5'(node[2*d +: 2]);
    end
    bank = 2'(digit_sum % 5'd3);
    address = BANK_ADDR_BITS'((node - NODE_BITS'(bank)) * 12'd683);
    return {bank, address};
  endfunction

  // Grid phase, in step with the lanes' slot counters
  logic [$clog2(GRID)-1:0] grid_phase;
  logic                    grid_edge;

  assign grid_edge = grid_phase == ($clog2(GRID))'(GRID - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_phase <= '0;
    end else if (grid_edge) begin
      grid_phase <= '0;
    end else begin
      grid_phase <= grid_phase + 1'b1;
    end
  end

  // Lane input registers
  // Each sample is registered near the spine before it meets the other lanes, and smp_ready
  // comes from a flop. One entry per lane is enough at one sample per grid period and takes
  // half the flops of a skid buffer. The data loads whenever the entry is empty, to keep the
  // long smp_valid wire off the 135 enables.
  logic [3:0]             lane_valid;
  logic [3:0]             lane_ready;
  logic [3:0]             lane_take;
  logic [3:0]             lane_valid_next;
  logic [SAMPLE_BITS-1:0] lane_sample [4];

  assign lane_take = smp_valid & smp_ready;
  assign lane_valid_next = lane_take | (lane_valid & ~lane_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      smp_ready <= '0;
      for (int l = 0; l < 4; l++) begin
        lane_sample[l] <= '0;
      end
    end else begin
      lane_valid <= lane_valid_next;
      smp_ready <= ~lane_valid_next;
      for (int l = 0; l < 4; l++) begin
        if (!lane_valid[l]) begin
          lane_sample[l] <= smp_data[l*SAMPLE_BITS +: SAMPLE_BITS];
        end
      end
    end
  end

  // Arbiter
  logic [1:0]             next_lane;
  logic [1:0]             pick;
  logic                   take_table;
  logic                   take_sample;
  logic                   load_entry;
  logic                   pending_valid;
  logic [SAMPLE_BITS-1:0] pending;
  logic                   load_pending;
  logic                   table_located;
  location_t              table_location;

  always_comb begin
    pick = next_lane;
    for (int i = 3; i >= 0; i--) begin
      if (lane_valid[2'(next_lane + 2'(i))]) begin
        pick = 2'(next_lane + 2'(i));
      end
    end
  end

  assign take_table = grid_edge && table_request && table_located;
  assign take_sample = grid_edge && !table_request && refit_enable && pending_valid;
  assign load_entry = take_table || take_sample;
  assign load_pending = refit_enable && (|lane_valid) && (!pending_valid || take_sample);
  assign table_accept = take_table;

  // Samples offered while the refit is off are taken and dropped.
  always_comb begin
    if (!refit_enable) begin
      lane_ready = 4'b1111;
    end else begin
      lane_ready = '0;
      lane_ready[pick] = load_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_lane <= '0;
    end else if (load_pending) begin
      next_lane <= pick + 2'd1;
    end
  end

  // Located table node
  // The held node is located in the cycle after table_request rises, and the request is taken
  // a cycle later for it, so the path from the crossing into the sample register is a mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_located <= 1'b0;
      table_location <= '0;
    end else begin
      table_located <= table_request && !take_table;
      if (table_request) begin
        table_location <= locate(table_node);
      end
    end
  end

  // Pending register
  // The node to bank and address split runs from here, a cycle after the lane is chosen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending <= '0;
    end else begin
      if (load_pending) begin
        pending <= lane_sample[pick];
      end
      if (!refit_enable) begin
        pending_valid <= 1'b0;
      end else if (load_pending) begin
        pending_valid <= 1'b1;
      end else if (take_sample) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // New entry
  logic [4:0]            entry_en;
  location_t             entry_location [5];
  logic [WEIGHT_BITS-1:0] entry_weight  [5];
  logic [RGB_BITS-1:0]   entry_mean;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      entry_location[k] = locate(pending[k*NODE_BITS +: NODE_BITS]);
      entry_weight[k] = pending[5*NODE_BITS + k*WEIGHT_BITS +: WEIGHT_BITS];
    end
    entry_mean = pending[SAMPLE_BITS-1 -: RGB_BITS];
    entry_en = 5'b11111;
    if (take_table) begin
      entry_location[0] = table_location;
      entry_mean = table_wdata;
      entry_en = 5'b00001;
    end
  end

  // Sample register
  logic                   s_sample;
  logic                   s_force;
  logic                   s_read;
  logic [1:0]             s_lane;
  logic [4:0]             s_en;
  location_t              s_location [5];
  logic [WEIGHT_BITS-1:0] s_weight   [5];
  logic [RGB_BITS-1:0]    s_mean;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_sample <= 1'b0;
      s_force <= 1'b0;
      s_read <= 1'b0;
      s_lane <= '0;
      s_en <= '0;
      s_mean <= '0;
      for (int k = 0; k < 5; k++) begin
        s_location[k] <= '0;
        s_weight[k] <= '0;
      end
    end else if (load_entry) begin
      s_sample <= take_sample;
      s_force <= take_table && table_write;
      s_read <= take_table && !table_write;
      s_lane <= take_table ? table_lane : 2'd1;
      s_en <= entry_en;
      s_mean <= entry_mean;
      for (int k = 0; k < 5; k++) begin
        s_location[k] <= entry_location[k];
        s_weight[k] <= entry_weight[k];
      end
    end
  end

  // Entry ages
  logic [LANDED_AGE:0] entry_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_age <= '0;
    end else begin
      entry_age <= {entry_age[LANDED_AGE-1:0], load_entry};
    end
  end

  // In-flight store, newest first
  logic [4:0]          store_en       [STORE_DEPTH];
  location_t           store_location [STORE_DEPTH][5];
  logic [RGB_BITS-1:0] store_value    [STORE_DEPTH][5];

  // Select, straight from the lane capture registers
  logic [191:0]        read_words;
  logic [191:0]        table_lane_words;
  logic [RGB_BITS-1:0] raw_node   [5];
  logic [RGB_BITS-1:0] fresh_node [5];

  assign read_words = tbl_rdata[1*192 +: 192];
  assign table_lane_words = tbl_rdata[s_lane*192 +: 192];

  // Vertex k reads port A of its bank below 3 and port B from 3 on.
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      if (k == 0 && s_read) begin
        raw_node[k] = table_lane_words[s_location[k][BANK_ADDR_BITS +: 2]*64 +: RGB_BITS];
      end else begin
        raw_node[k] = read_words[s_location[k][BANK_ADDR_BITS +: 2]*64 + ((k >= 3) ? 32 : 0) +: RGB_BITS];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      fresh_node[k] = raw_node[k];
      for (int i = STORE_DEPTH - 1; i >= 0; i--) begin
        for (int v = 0; v < 5; v++) begin
          if (store_en[i][v] && store_location[i][v] == s_location[k]) begin
            fresh_node[k] = store_value[i][v];
          end
        end
      end
    end
    if (s_force) begin
      fresh_node[0] = s_mean;
    end
  end

  logic                   a_sample;
  logic                   a_force;
  logic                   a_read;
  logic [4:0]             a_en;
  location_t              a_location [5];
  logic [WEIGHT_BITS-1:0] a_weight   [5];
  logic [RGB_BITS-1:0]    a_mean;
  logic [RGB_BITS-1:0]    a_node     [5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_sample <= 1'b0;
      a_force <= 1'b0;
      a_read <= 1'b0;
      a_en <= '0;
      a_mean <= '0;
      for (int k = 0; k < 5; k++) begin
        a_location[k] <= '0;
        a_weight[k] <= '0;
        a_node[k] <= '0;
      end
    end else if (entry_age[SELECT_AGE]) begin
      a_sample <= s_sample;
      a_force <= s_force;
      a_read <= s_read;
      a_en <= s_en;
      a_mean <= s_mean;
      for (int k = 0; k < 5; k++) begin
        a_location[k] <= s_location[k];
        a_weight[k] <= s_weight[k];
        a_node[k] <= fresh_node[k];
      end
    end
  end

  // Read-back result
  assign table_rdata = a_node[0];

  // Shared multipliers
  // The a_* registers hold one entry for a whole grid period, so the prediction cycle
  // (w_k * N_k,c) and the update cycle (w_k * e_c) of that entry can use the same 15
  // multipliers. Each multiplier's second operand is a register of its own, loaded with
  // the node with the a_* registers and with the error a cycle later, so that no select
  // stands between the flops and the multipliers (the update path missed setup by 2.4 ns
  // with a select there).
  logic signed [CHANNEL_BITS:0] factor      [5][3];
  logic signed [CHANNEL_BITS:0] error_value [3];
  logic signed [20:0]           product     [5][3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 5; k++) begin
        for (int c = 0; c < 3; c++) begin
          factor[k][c] <= '0;
        end
      end
    end else if (entry_age[SELECT_AGE]) begin
      for (int k = 0; k < 5; k++) begin
        for (int c = 0; c < 3; c++) begin
          factor[k][c] <= $signed({1'b0, fresh_node[k][c*CHANNEL_BITS +: CHANNEL_BITS]});
        end
      end
    end else if (entry_age[PREDICT_AGE]) begin
      for (int k = 0; k < 5; k++) begin
        for (int c = 0; c < 3; c++) begin
          factor[k][c] <= error_value[c];
        end
      end
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_vertex
    for (genvar c = 0; c < 3; c++) begin : g_channel
      rcc_refit_multiplier u_multiplier (
        .weight  (a_weight[k]),
        .factor  (factor[k][c]),
        .product (product[k][c])
      );
    end
  end

  // Prediction and error
  // The prediction is bits 8 to 17 of 128 plus the five products, and the error is the
  // mean minus the prediction. Both come out of one sum: mean * 2^8 + 255 - (128 + products)
  // holds the error in bits 8 to 18, and with each -product written as ~product + 1 it is
  // mean * 2^8 + 132 plus the five inverted products. Those six rows go through three
  // levels of carry-save adders and one adder. Bit 18 and up of 128 plus the products are
  // not part of the prediction, so a second tree alongside gives bit 18 of that sum, which
  // is taken out of bit 18 of the error.
  function automatic carry_save_t add_six_rows(input row_t [5:0] rows);
    carry_save_t first [2];
    carry_save_t second;
    first[0] = add_rows(rows[0], rows[1], rows[2]);
    first[1] = add_rows(rows[3], rows[4], rows[5]);
    second = add_rows(first[0].sum, first[0].carry, first[1].sum);
    return add_rows(second.sum, second.carry, first[1].carry);
  endfunction

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      row_t [5:0] sum_rows;
      row_t [5:0] difference_rows;
      row_t       total;
      row_t       difference;

      sum_rows[5] = row_t'(128);
      difference_rows[5] = row_t'({a_mean[c*CHANNEL_BITS +: CHANNEL_BITS], 8'd132});
      for (int k = 0; k < 5; k++) begin
        sum_rows[k] = row_t'(product[k][c]);
        difference_rows[k] = ~row_t'(product[k][c]);
      end

      total = carry_propagate(add_six_rows(sum_rows));
      difference = carry_propagate(add_six_rows(difference_rows));
      error_value[c] = difference[18:8];
    end
  end

  logic b_sample;
  logic b_force;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_sample <= 1'b0;
      b_force <= 1'b0;
    end else if (entry_age[PREDICT_AGE]) begin
      b_sample <= a_sample;
      b_force <= a_force;
    end
  end

  // Node update
  // The node moves by the product rounded at bit 8 + refit_shift, that is by
  // (w * e + 2^(7+s)) >>> (8+s). Added to the node this equals
  // (2 * node + (w * e >>> (7+s)) + 1) >>> 1, which needs one adder fewer. The +1 fills
  // bit 0 of 2 * node, so that sum is a single two-input adder.
  logic [RGB_BITS-1:0] updated_node [5];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [20:0]             quotient;
        carry_save_t                    addends;
        logic signed [CHANNEL_BITS+3:0] doubled;
        logic signed [CHANNEL_BITS+1:0] sum;
        quotient = product[k][c] >>> (4'd7 + 4'(refit_shift));
        addends.sum = row_t'({a_node[k][c*CHANNEL_BITS +: CHANNEL_BITS], 1'b1});
        addends.carry = row_t'(14'(quotient));
        doubled = 14'(carry_propagate(addends));
        sum = 12'(doubled >>> 1);
        if (sum < 0) begin
          updated_node[k][c*CHANNEL_BITS +: CHANNEL_BITS] = '0;
        end else if (sum > 12'sd1023) begin
          updated_node[k][c*CHANNEL_BITS +: CHANNEL_BITS] = '1;
        end else begin
          updated_node[k][c*CHANNEL_BITS +: CHANNEL_BITS] = sum[CHANNEL_BITS-1:0];
        end
      end
      if (b_force) begin
        updated_node[k] = a_node[k];
      end
    end
  end

  // Store shift, the newest entry also holds the broadcast write data
  logic update_cycle;

  assign update_cycle = entry_age[UPDATE_AGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < STORE_DEPTH; i++) begin
        store_en[i] <= '0;
        for (int v = 0; v < 5; v++) begin
          store_location[i][v] <= '0;
          store_value[i][v] <= '0;
        end
      end
    end else if (update_cycle) begin
      for (int i = STORE_DEPTH - 1; i > 0; i--) begin
        store_en[i] <= store_en[i-1];
        store_location[i] <= store_location[i-1];
        store_value[i] <= store_value[i-1];
      end
      store_en[0] <= (b_sample || b_force) ? a_en : 5'b00000;
      for (int v = 0; v < 5; v++) begin
        store_location[0][v] <= a_location[v];
        store_value[0][v] <= updated_node[v];
      end
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_wdata
    assign tbl_wdata[k*RGB_BITS +: RGB_BITS] = store_value[0][k];
  end

  // Table port registers
  logic write_port;

  assign write_port = entry_age[WRITE_PORT_AGE] && (b_sample || b_force);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_valid <= '0;
      tbl_write <= 1'b0;
      tbl_en <= '0;
      tbl_bank <= '0;
      tbl_addr <= '0;
    end else if (load_entry) begin
      tbl_valid <= take_sample ? 4'b0010 : (table_write ? 4'b0000 : 4'b0001 << table_lane);
      tbl_write <= 1'b0;
      tbl_en <= entry_en;
      for (int k = 0; k < 5; k++) begin
        tbl_bank[2*k +: 2] <= entry_location[k][BANK_ADDR_BITS +: 2];
        tbl_addr[k*BANK_ADDR_BITS +: BANK_ADDR_BITS] <= entry_location[k][BANK_ADDR_BITS-1:0];
      end
    end else if (write_port) begin
      tbl_valid <= 4'b1111;
      tbl_write <= 1'b1;
      tbl_en <= a_en;
      for (int k = 0; k < 5; k++) begin
        tbl_bank[2*k +: 2] <= a_location[k][BANK_ADDR_BITS +: 2];
        tbl_addr[k*BANK_ADDR_BITS +: BANK_ADDR_BITS] <= a_location[k][BANK_ADDR_BITS-1:0];
      end
    end else begin
      tbl_valid <= '0;
    end
  end

  // Completion
  logic landed;

  assign landed = entry_age[LANDED_AGE];
  assign table_done = (entry_age[PREDICT_AGE] && a_read) || (landed && b_force);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (landed && b_sample) begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // Slot rules
  // A command driven during grid phase p is applied by the lane while the slot counter
  // holds (p + 1) mod CYCLES_PER_PIXEL.
  logic [$clog2(GRID)-1:0] applied_phase;

  assign applied_phase = (grid_phase == ($clog2(GRID))'(GRID - 1)) ? '0 : grid_phase + 1'b1;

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

  grid_aligned: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode)
    load_entry |-> grid_phase == ($clog2(GRID))'(GRID - 1));

  read_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode)
    ((|tbl_valid) && !tbl_write) |-> (applied_phase == 1) && (tbl_valid == 4'b0010 || !s_sample));

  write_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode)
    ((|tbl_valid) && tbl_write) |-> (tbl_valid == 4'b1111)
      && (32'(applied_phase) % CYCLES_PER_PIXEL == CYCLES_PER_PIXEL - 1) && (applied_phase != 1));

  write_in_time: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode)
    write_port |=> (&tbl_valid) && tbl_write);

  landing_limit: assert property (@(posedge clk) LANDED_AGE <= 10);

  // Every older entry whose write lands after our SRAM read must still be in the store.
  store_covers_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode)
    entry_age[SELECT_AGE] |-> $countones(entry_age[LANDED_AGE:SELECT_AGE+1]) <= STORE_DEPTH);

  // The multipliers and their factor registers serve one entry at a time.
  shared_multipliers: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode)
    !(entry_age[PREDICT_AGE] && entry_age[UPDATE_AGE]));

endmodule
