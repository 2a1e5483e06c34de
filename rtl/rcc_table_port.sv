// Table bank port register, vertex routing and read capture.
// The port register holds either the pixel read of five vertices (slot 0) or one
// command of the top's table port, for exactly one interval. Vertex k uses port A of
// its bank for k below 3 and port B above, and the six capture registers take the
// SRAM outputs at every edge.
module rcc_table_port
  import rcc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [1:0]                   slot,

  // Pixel read
  input  logic                         pixel_read,
  input  logic [5*NODE_BITS-1:0]       pixel_nodes,
  output logic [1:0]                   pixel_first_bank,

  // Table port
  input  logic                         tbl_valid,
  input  logic                         tbl_write,
  input  logic [4:0]                   tbl_en,
  input  logic [9:0]                   tbl_bank,
  input  logic [5*BANK_ADDR_BITS-1:0]  tbl_addr,
  input  logic [5*RGB_BITS-1:0]        tbl_wdata,
  output logic [191:0]                 tbl_rdata,

  // Banks 0 to 2
  output logic [2:0]                   bank_write,
  output logic [2:0]                   bank_a_enable,
  output logic [3*BANK_ADDR_BITS-1:0]  bank_a_address,
  output logic [3*32-1:0]              bank_a_wdata,
  input  logic [3*32-1:0]              bank_a_rdata,
  output logic [2:0]                   bank_b_enable,
  output logic [3*BANK_ADDR_BITS-1:0]  bank_b_address,
  output logic [3*32-1:0]              bank_b_wdata,
  input  logic [3*32-1:0]              bank_b_rdata
);

  localparam int P = CYCLES_PER_PIXEL;

  // Pixel vertices to bank and address
  logic [1:0]                pixel_bank [5];
  logic [BANK_ADDR_BITS-1:0] pixel_address [5];

  // floor(n / 3) is (n * 2731) >> 13 for every node below 2,401.
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic [NODE_BITS-1:0] node;
      logic [24:0]          scaled;
      logic [NODE_BITS-1:0] remainder;
      node = pixel_nodes[NODE_BITS*k +: NODE_BITS];
      scaled = 25'(node) * 25'd2731;
      pixel_address[k] = scaled[22:13];
      remainder = node - 12'(pixel_address[k]) * 12'd3;
      pixel_bank[k] = remainder[1:0];
    end
  end

  // Port register
  logic [4:0]                  command_enable;
  logic                        command_write;
  logic [9:0]                  command_bank;
  logic [5*BANK_ADDR_BITS-1:0] command_address;
  logic [5*RGB_BITS-1:0]       command_wdata;

  // Bank and address load in every cycle without a pixel read, so that tbl_valid only
  // drives the enable and write flags. They are used only while an enable is set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_enable <= '0;
      command_write <= 1'b0;
      command_bank <= '0;
      command_address <= '0;
    end else if (pixel_read) begin
      command_enable <= 5'b11111;
      command_write <= 1'b0;
      for (int k = 0; k < 5; k++) begin
        command_bank[2*k +: 2] <= pixel_bank[k];
        command_address[BANK_ADDR_BITS*k +: BANK_ADDR_BITS] <= pixel_address[k];
      end
    end else begin
      command_enable <= tbl_valid ? tbl_en : 5'b00000;
      command_write <= tbl_valid && tbl_write;
      command_bank <= tbl_bank;
      command_address <= tbl_addr;
    end
  end

  // Write data loads with tbl_write alone. Between commands its contents are never used.
  logic wdata_clk;

  rcc_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (tbl_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (!rst_n) begin
      command_wdata <= '0;
    end else begin
      command_wdata <= tbl_wdata;
    end
  end

  assign pixel_first_bank = command_bank[1:0];

  // Vertex routing
  logic [2:0] a_hit [3];
  logic [1:0] b_hit [3];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      for (int k = 0; k < 3; k++) begin
        a_hit[b][k] = command_enable[k] && command_bank[2*k +: 2] == 2'(b);
      end
      for (int k = 0; k < 2; k++) begin
        b_hit[b][k] = command_enable[k+3] && command_bank[2*(k+3) +: 2] == 2'(b);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      bank_write[b] = command_write;
      bank_a_enable[b] = |a_hit[b];
      bank_a_address[BANK_ADDR_BITS*b +: BANK_ADDR_BITS] = '0;
      bank_a_wdata[32*b +: 32] = '0;
      for (int k = 0; k < 3; k++) begin
        if (a_hit[b][k]) begin
          bank_a_address[BANK_ADDR_BITS*b +: BANK_ADDR_BITS] |= command_address[BANK_ADDR_BITS*k +: BANK_ADDR_BITS];
          bank_a_wdata[32*b +: 32] |= {2'b00, command_wdata[RGB_BITS*k +: RGB_BITS]};
        end
      end
      bank_b_enable[b] = |b_hit[b];
      bank_b_address[BANK_ADDR_BITS*b +: BANK_ADDR_BITS] = '0;
      bank_b_wdata[32*b +: 32] = '0;
      for (int k = 0; k < 2; k++) begin
        if (b_hit[b][k]) begin
          bank_b_address[BANK_ADDR_BITS*b +: BANK_ADDR_BITS] |= command_address[BANK_ADDR_BITS*(k+3) +: BANK_ADDR_BITS];
          bank_b_wdata[32*b +: 32] |= {2'b00, command_wdata[RGB_BITS*(k+3) +: RGB_BITS]};
        end
      end
    end
  end

  // Read capture, straight from the macro pins
  logic [31:0] capture_a [3];
  logic [31:0] capture_b [3];

  // No reset on these: the read takes most of the period, so nothing may sit between
  // the macro output and the flop. Their contents after reset do not matter.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      capture_a[b] <= bank_a_rdata[32*b +: 32];
      capture_b[b] <= bank_b_rdata[32*b +: 32];
    end
  end

  assign tbl_rdata = {capture_b[2], capture_a[2], capture_b[1], capture_a[1], capture_b[0], capture_a[0]};

  // Slot rules
  logic [1:0] next_slot;

  assign next_slot = (slot == 2'(P - 1)) ? 2'd0 : slot + 2'd1;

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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (test_mode || !(pixel_read && tbl_valid));
      if (tbl_valid) begin
        if (P == 2) begin
          assert (test_mode || next_slot == 2'd1);
        end else begin
          assert (test_mode || next_slot == (tbl_write ? 2'd2 : 2'd1));
        end
      end
    end
  end

  // One vertex per bank port. A macro never sees a read beside a write, because the
  // port register carries one command and its write flag is shared by all six ports.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int b = 0; b < 3; b++) begin
        assert (test_mode || (!(a_hit[b][0] && a_hit[b][1]) && !(a_hit[b][0] && a_hit[b][2]) && !(a_hit[b][1] && a_hit[b][2])));
        assert (test_mode || !(b_hit[b][0] && b_hit[b][1]));
      end
    end
  end

endmodule
