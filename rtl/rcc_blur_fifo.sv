// Blurred pixel buffer toward the compare side
module rcc_blur_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 31
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    pop;

  assign pop = read_valid && read_ready;
  assign read_valid = (count != '0);
  assign read_data = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      if (write_valid) begin
        entry[write_pointer] <= write_data;
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(write_valid) - (POINTER_BITS+1)'(pop);
    end
  end

  // The lane reserves an entry before every write
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_valid && count == (POINTER_BITS+1)'(DEPTH) && !pop));
    end
  end

endmodule
