// Two-entry skid buffer, full throughput
module rcc_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             out_free;
  logic             skid_valid_next;

  assign push = in_valid && in_ready;
  assign out_free = !out_valid || out_ready;
  assign skid_valid_next = out_free ? 1'b0 : (skid_valid || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        if (skid_valid) begin
          out_valid <= 1'b1;
          out_data <= skid_data;
        end else begin
          out_valid <= push;
          if (push) begin
            out_data <= in_data;
          end
        end
      end else if (push) begin
        skid_data <= in_data;
      end
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

endmodule
