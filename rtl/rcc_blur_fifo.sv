// Blurred pixel buffer toward the compare side, with entries that can be reserved and filled later
module rcc_blur_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 31,
  localparam int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    write_valid,
  input  logic [WIDTH-1:0]        write_data,
  input  logic                    reserve_valid,
  output logic [POINTER_BITS-1:0] write_index,
  input  logic                    fill_valid,
  input  logic [POINTER_BITS-1:0] fill_index,
  output logic                    read_valid,
  input  logic                    read_ready,
  output logic [WIDTH-1:0]        read_data
);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [DEPTH-1:0]        filled;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    push;
  logic                    pop;
  logic [POINTER_BITS-1:0] data_index;

  assign push = write_valid || reserve_valid;
  assign pop = read_valid && read_ready;
  assign read_valid = (count != '0) && filled[read_pointer];
  assign read_data = entry[read_pointer];
  assign write_index = write_pointer;
  assign data_index = fill_valid ? fill_index : write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      filled <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if ((write_valid || fill_valid) && data_index == POINTER_BITS'(i)) begin
          entry[i] <= write_data;
        end
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
      for (int i = 0; i < DEPTH; i++) begin
        if ((write_valid || fill_valid) && data_index == POINTER_BITS'(i)) begin
          filled[i] <= 1'b1;
        end else if (pop && read_pointer == POINTER_BITS'(i)) begin
          filled[i] <= 1'b0;
        end
      end
    end
  end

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

  // The lane reserves an entry before every write, and a reserved entry is filled once
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (test_mode || !(push && count == (POINTER_BITS+1)'(DEPTH) && !pop));
      assert (test_mode || !(write_valid && reserve_valid));
      assert (test_mode || !(write_valid && fill_valid));
      if (reserve_valid) begin
        assert (test_mode || !filled[write_pointer]);
      end
      if (fill_valid) begin
        assert (test_mode || !filled[fill_index]);
      end
    end
  end

endmodule
