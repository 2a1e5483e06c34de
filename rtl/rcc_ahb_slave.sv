// AHB-Lite slave on clk_fabric. Every served access becomes one four-phase handshake with
// the pixel domain: we hold the command in registers without reset, raise req, and wait
// for ack. The pixel side also reports busy (it has seen req and not yet seen it drop)
// and up (out of reset), so after any reset we raise no new req until both sides are quiet.
module rcc_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Handshake to the pixel domain
  output logic        req,
  output logic        held_write,
  output logic        held_table,
  output logic [11:0] held_index,
  output logic [31:0] held_wdata,
  input  logic        pixel_ack,
  input  logic        pixel_busy,
  input  logic        pixel_up,
  input  logic [31:0] pixel_rdata
);

  localparam logic [12:0] LAST_NODE = 13'd2400;
  localparam logic [2:0] QUIET_CYCLES = 3'd4;

  // Synchronizers
  // These follow pixel-domain levels and keep running through a fabric reset, so the slave
  // knows the true state of the pixel side as soon as the reset ends.
  logic ack_sync;
  logic busy_sync;
  logic up_sync;

  rcc_sync u_ack_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .in   (pixel_ack),
    .out  (ack_sync)
  );

  rcc_sync u_busy_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .in   (pixel_busy),
    .out  (busy_sync)
  );

  rcc_sync u_up_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .in   (pixel_up),
    .out  (up_sync)
  );

  // Address decode
  logic       transfer;
  logic       table_access;
  logic [5:0] word;
  logic       register_mapped;
  logic       read_only;
  logic       refused;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign table_access = ahb_haddr[15] && (ahb_haddr[14:2] <= LAST_NODE);
  assign word = ahb_haddr[7:2];
  assign register_mapped = (ahb_haddr[15:8] == 8'h00)
                        && ((word <= 6'd6) || (word >= 6'd8 && word <= 6'd13) || word == 6'd16 || word == 6'd17);
  assign read_only = (word == 6'd0) || (word == 6'd2) || (word == 6'd17);
  assign refused = (ahb_hsize != 3'b010)
                || (ahb_haddr[1:0] != 2'b00)
                || !(table_access || register_mapped)
                || (ahb_hwrite && !table_access && read_only)
                || !up_sync;

  // Handshake state
  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic        next_write;
  logic        next_table;
  logic [11:0] next_index;
  logic [2:0]  quiet_count;
  logic        clear;
  logic        launch;

  // The quiet time covers a req pulse that the pixel side may still pick up after a reset.
  assign clear = !req && !ack_sync && !busy_sync && (quiet_count == 3'd0);
  assign launch = (state == START) && up_sync && clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      next_write <= 1'b0;
      next_table <= 1'b0;
      next_index <= '0;
      req <= 1'b0;
      quiet_count <= QUIET_CYCLES;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (transfer && refused) begin
            state <= ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (transfer) begin
            state <= START;
            ahb_hreadyout <= 1'b0;
            next_write <= ahb_hwrite;
            next_table <= table_access;
            next_index <= table_access ? ahb_haddr[13:2] : {6'd0, word};
          end
        end

        START: begin
          if (!up_sync) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (clear) begin
            state <= WAIT;
            req <= 1'b1;
          end
        end

        WAIT: begin
          if (ack_sync) begin
            state <= IDLE;
            req <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= pixel_rdata;
          end else if (!up_sync) begin
            state <= ERROR;
            req <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase

      if (req && !(state == WAIT && !ack_sync && up_sync)) begin
        quiet_count <= QUIET_CYCLES;
      end else if (quiet_count != 3'd0) begin
        quiet_count <= quiet_count - 3'd1;
      end
    end
  end

  // Held command
  // No reset here, so a fabric reset cannot change what the pixel side is reading.
  always_ff @(posedge clk) begin
    if (launch) begin
      held_write <= next_write;
      held_table <= next_table;
      held_index <= next_index;
      held_wdata <= ahb_hwdata;
    end
  end

endmodule
