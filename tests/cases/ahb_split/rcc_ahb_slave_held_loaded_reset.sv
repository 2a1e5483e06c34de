// rcc_ahb_slave whose held_loaded has an asynchronous reset, so that a fabric reset next to the edge where req rises can reach the held flops' load enable and not req's input: a bad input for make check-ahb-split
// AHB-Lite slave on clk_fabric. Every served access becomes one four-phase handshake with
// the pixel domain: we hold the command in registers without reset, raise req, and wait
// for ack. The pixel side also reports busy (it has seen req and not yet seen it drop)
// and up (out of reset), so after any reset we raise no new req until both sides are quiet.
// An access not answered by the fourth clk_fabric edge after rst_pixel_n falls is answered
// ERROR, even in its last cycle.
module rcc_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_fabric_n,
  input  logic        rst_pixel_n,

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

  // The pixel reset pin as a level, for the clear of clean
  logic rst_pixel_sync_n;

  rcc_sync u_rst_pixel_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .in   (rst_pixel_n),
    .out  (rst_pixel_sync_n)
  );

  // Address decode
  logic       transfer;
  logic       table_access;
  logic [5:0] word;
  logic       register_mapped;
  logic       read_only;
  logic       bad_access;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign table_access = ahb_haddr[15] && (ahb_haddr[14:2] <= LAST_NODE);
  assign word = ahb_haddr[7:2];
  assign register_mapped = (ahb_haddr[15:8] == 8'h00)
                        && ((word <= 6'd6) || (word >= 6'd8 && word <= 6'd13) || word == 6'd16 || word == 6'd17);
  assign read_only = (word == 6'd0) || (word == 6'd2) || (word == 6'd17);
  assign bad_access = (ahb_hsize != 3'b010)
                   || (ahb_haddr[1:0] != 2'b00)
                   || !(table_access || register_mapped)
                   || (ahb_hwrite && !table_access && read_only);

  // Address phase during the reset release
  // The bus can complete an address phase at the first edges after rst_fabric_n rises, while
  // rst_n is still low in the synchronizer. These flops have no reset so that they catch it,
  // and early then holds hreadyout low until the slave is out of reset and takes the access.
  // early_held limits a capture to two cycles, so a transfer still on the bus when the
  // reset is asserted does not hold hreadyout low for the whole reset.
  // early and early_held are cleared by the rst_fabric_n pin itself, which keeps them out of
  // X in four-state simulation. A master held by the same pin starts no transfer before the
  // second edge after the pin rises, so their release meets a low input.
  logic        early;
  logic        early_held;
  logic        phase_write;
  logic        phase_table;
  logic        phase_bad;
  logic [11:0] phase_index;

  always_ff @(posedge clk) begin
    if (transfer) begin
      phase_write <= ahb_hwrite;
      phase_table <= table_access;
      phase_bad <= bad_access;
      phase_index <= table_access ? ahb_haddr[13:2] : {6'd0, word};
    end
  end

  always_ff @(posedge clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      early <= 1'b0;
      early_held <= 1'b0;
    end else begin
      early <= !rst_n && (transfer || (early && !early_held));
      early_held <= !rst_n && early;
    end
  end

  // Access taken this cycle, from the bus or from the capture above
  logic        take;
  logic        take_write;
  logic        take_table;
  logic [11:0] take_index;
  logic        refused;

  assign take = transfer || early;
  assign take_write = early ? phase_write : ahb_hwrite;
  assign take_table = early ? phase_table : table_access;
  assign take_index = early ? phase_index : (table_access ? ahb_haddr[13:2] : {6'd0, word});
  assign refused = (early ? phase_bad : bad_access) || !up_sync;

  // Handshake state
  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic        ready;
  logic        answering;
  logic        clean;
  logic        next_write;
  logic        next_table;
  logic [11:0] next_index;
  logic [2:0]  quiet_count;
  logic        lost_answer;
  logic        start_access;
  logic        clear;
  logic        launch;
  logic        held_loaded;
  logic        load_held;

  // An OKAY in its last cycle is withdrawn when clean is cleared.
  assign ahb_hreadyout = ready && !early && !lost_answer;
  assign lost_answer = answering && !clean;
  assign start_access = (state == IDLE) && take && !refused && !lost_answer;

  // The quiet time covers a req pulse that the pixel side may still pick up after a reset.
  // The held command loads at a launch edge with held_loaded clear, and req rises only at a
  // launch edge with held_loaded set, at which the held flops keep their values. A reset
  // next to the edge where req rises therefore cannot change the command: not through the
  // slave's own flops, and not through the bus, whose write data a master in reset may
  // change as the pin falls. held_loaded decides both at that edge, so the held command
  // loads again (from the bus as it is then) only at an edge where req stays low.
  assign clear = !req && !ack_sync && !busy_sync && (quiet_count == 3'd0);
  assign launch = (state == START) && up_sync && clean && clear;
  assign load_held = launch && !held_loaded;

  // Cleared synchronously by the pin through u_rst_pixel_sync, not by the pin itself. clean
  // feeds most flops here and hreadyout, and a pin falling next to an edge would otherwise
  // let them take different sides of the fall (state idle with ready low, or req high with
  // state in ERROR). The clear lands at the second to fourth edge after the fall.
  always_ff @(posedge clk) begin
    if (!rst_pixel_sync_n) begin
      clean <= 1'b0;
    end else if (start_access) begin
      clean <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b1;
      answering <= 1'b0;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      req <= 1'b0;
      quiet_count <= QUIET_CYCLES;
      held_loaded <= 1'b0;
    end else begin
      answering <= 1'b0;
      held_loaded <= launch;

      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (lost_answer || (take && refused)) begin
            state <= ERROR;
            ready <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (take) begin
            state <= START;
            ready <= 1'b0;
          end
        end

        START: begin
          if (!up_sync || !clean) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (clear && held_loaded) begin
            state <= WAIT;
            req <= 1'b1;
          end
        end

        WAIT: begin
          if (ack_sync) begin
            req <= 1'b0;
            ahb_hrdata <= pixel_rdata;
            if (clean) begin
              state <= IDLE;
              ready <= 1'b1;
              answering <= 1'b1;
            end else begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end
          end else if (!up_sync || !clean) begin
            state <= ERROR;
            req <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
          ready <= 1'b1;
        end
      endcase

      if (req && !(state == WAIT && !ack_sync && up_sync && clean)) begin
        quiet_count <= QUIET_CYCLES;
      end else if (quiet_count != 3'd0) begin
        quiet_count <= quiet_count - 3'd1;
      end
    end
  end

  // Next command
  // No reset, as for the phase registers: the held command is loaded from these, and a
  // fabric reset reaching them before a launch edge and the state after it would
  // otherwise launch a partly cleared command. They load on the same decision as the
  // move to START; a reset that clears state before that edge leaves an idle slave.
  always_ff @(posedge clk) begin
    if ((state == IDLE) && take && !refused && !lost_answer) begin
      next_write <= take_write;
      next_table <= take_table;
      next_index <= take_index;
    end
  end

  // Held command
  // No reset here, so a fabric reset cannot change what the pixel side is reading.
  always_ff @(posedge clk) begin
    if (load_held) begin
      held_write <= next_write;
      held_table <= next_table;
      held_index <= next_index;
      held_wdata <= ahb_hwdata;
    end
  end

endmodule
