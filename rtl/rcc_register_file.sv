// Pixel side of the AHB crossing, the register map and the lane configuration bus.
// A synchronized req starts one access: registers are read or written one cycle later,
// table accesses go to the refit engine, and ack stays high until req is seen low.
// Every register write marks the lane registers it feeds, and the marked values are sent
// one per cycle whenever the distributor is not holding the bus for a frame start.
module rcc_register_file
  import rcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Crossing
  input  logic        req,
  input  logic        held_write,
  input  logic        held_table,
  input  logic [11:0] held_index,
  input  logic [31:0] held_wdata,
  output logic        ack,
  output logic        busy,
  output logic        up,
  output logic [31:0] rdata,

  // Table accesses
  output logic        table_request,
  output logic        table_write,
  output logic [11:0] table_node,
  output logic [29:0] table_wdata,
  input  logic        table_accept,
  input  logic        table_done,
  input  logic [29:0] table_rdata,

  // Control and status
  output logic        run,
  output logic        refit_enable,
  output logic [2:0]  refit_shift,
  output logic [11:0] frame_height,
  output logic [1:0]  table_lane,
  output logic        frame_start_allowed,
  input  logic        ref_busy,
  input  logic        cam_busy,
  input  logic [15:0] frame_count,
  input  logic [31:0] sample_count,

  // Lane configuration bus
  input  logic        cfg_hold,
  output logic        cfg_valid,
  output logic [4:0]  cfg_addr,
  output logic [11:0] cfg_data
);

  localparam logic [31:0] ID_VALUE = 32'h5243_4301;

  // Register words
  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_CTRL = 6'd1;
  localparam logic [5:0] WORD_STATUS = 6'd2;
  localparam logic [5:0] WORD_FRAME_HEIGHT = 6'd3;
  localparam logic [5:0] WORD_TILE = 6'd4;
  localparam logic [5:0] WORD_THRESHOLD = 6'd5;
  localparam logic [5:0] WORD_BLUR = 6'd6;
  localparam logic [5:0] WORD_SPOT_R_LO = 6'd8;
  localparam logic [5:0] WORD_SPOT_R_HI = 6'd9;
  localparam logic [5:0] WORD_SPOT_G_LO = 6'd10;
  localparam logic [5:0] WORD_SPOT_G_HI = 6'd11;
  localparam logic [5:0] WORD_SPOT_B_LO = 6'd12;
  localparam logic [5:0] WORD_SPOT_B_HI = 6'd13;
  localparam logic [5:0] WORD_TABLE_LANE = 6'd16;
  localparam logic [5:0] WORD_SAMPLE_COUNT = 6'd17;

  // Request synchronizer
  logic req_sync;

  rcc_sync u_req_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .in   (req),
    .out  (req_sync)
  );

  // Access sequence
  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    TABLE,
    DONE,
    WAIT_LOW
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [5:0] word;
  logic       register_write;

  assign word = held_index[5:0];
  assign register_write = (state == EXECUTE) && !held_table && held_write;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (req_sync) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        state_next = held_table ? TABLE : DONE;
      end
      TABLE: begin
        if (table_done) begin
          state_next = DONE;
        end
      end
      default: begin
        if (!req_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // A request that is high when the reset ends counts as seen, so it is never done twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= req_sync ? WAIT_LOW : IDLE;
      busy <= req_sync;
      ack <= 1'b0;
      up <= 1'b0;
      table_request <= 1'b0;
    end else begin
      state <= state_next;
      busy <= state_next != IDLE;
      ack <= state_next == DONE;
      up <= 1'b1;

      if (state == EXECUTE && held_table) begin
        table_request <= 1'b1;
      end else if (table_accept) begin
        table_request <= 1'b0;
      end
    end
  end

  assign table_write = held_write;
  assign table_node = held_index;
  assign table_wdata = held_wdata[29:0];

  // Frame starts wait while a register access is open or lane writes are pending, so a
  // frame uses a write exactly when the write was answered before the frame's first beat.
  logic [19:0] cfg_pending;

  assign frame_start_allowed = (state == IDLE) && !req_sync && (cfg_pending == '0);

  // Registers
  logic [9:0]  tile_width;
  logic [7:0]  tile_height;
  logic [7:0]  threshold;
  logic [8:0]  blur_centre;
  logic [7:0]  blur_edge;
  logic [7:0]  blur_corner;
  logic [8:0]  spot_point [12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      refit_enable <= 1'b0;
      refit_shift <= 3'd2;
      frame_height <= 12'd8;
      tile_width <= 10'd40;
      tile_height <= 8'd40;
      threshold <= 8'd16;
      blur_centre <= 9'd256;
      blur_edge <= '0;
      blur_corner <= '0;
      table_lane <= '0;
      for (int i = 0; i < 12; i++) begin
        spot_point[i] <= 9'd256;
      end
    end else if (register_write) begin
      case (word)
        WORD_CTRL: begin
          run <= held_wdata[0];
          refit_enable <= held_wdata[1];
          refit_shift <= held_wdata[6:4];
        end
        WORD_FRAME_HEIGHT: begin
          frame_height <= held_wdata[11:0];
        end
        WORD_TILE: begin
          tile_width <= held_wdata[9:0];
          tile_height <= held_wdata[23:16];
        end
        WORD_THRESHOLD: begin
          threshold <= held_wdata[7:0];
        end
        WORD_BLUR: begin
          blur_centre <= held_wdata[8:0];
          blur_edge <= held_wdata[23:16];
          blur_corner <= held_wdata[31:24];
        end
        WORD_TABLE_LANE: begin
          table_lane <= held_wdata[1:0];
        end
        default: begin
          if (word >= WORD_SPOT_R_LO && word <= WORD_SPOT_B_HI) begin
            spot_point[{word[2:0], 1'b0}] <= held_wdata[8:0];
            spot_point[{word[2:0], 1'b1}] <= held_wdata[24:16];
          end
        end
      endcase
    end
  end

  // Read data
  // No reset, so the fabric side can take it after ack even across a pixel reset.
  logic [31:0] register_value;

  always_comb begin
    case (word)
      WORD_ID: register_value = ID_VALUE;
      WORD_CTRL: register_value = {25'd0, refit_shift, 2'd0, refit_enable, run};
      WORD_STATUS: register_value = {frame_count, 14'd0, cam_busy, ref_busy};
      WORD_FRAME_HEIGHT: register_value = {20'd0, frame_height};
      WORD_TILE: register_value = {8'd0, tile_height, 6'd0, tile_width};
      WORD_THRESHOLD: register_value = {24'd0, threshold};
      WORD_BLUR: register_value = {blur_corner, blur_edge, 7'd0, blur_centre};
      WORD_SPOT_R_LO, WORD_SPOT_R_HI, WORD_SPOT_G_LO, WORD_SPOT_G_HI, WORD_SPOT_B_LO, WORD_SPOT_B_HI:
        register_value = {7'd0, spot_point[{word[2:0], 1'b1}], 7'd0, spot_point[{word[2:0], 1'b0}]};
      WORD_TABLE_LANE: register_value = {30'd0, table_lane};
      WORD_SAMPLE_COUNT: register_value = sample_count;
      default: register_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE && !held_table && !held_write) begin
      rdata <= register_value;
    end else if (state == TABLE && table_done && !held_write) begin
      rdata <= {2'b00, table_rdata};
    end
  end

  // Lane configuration bus
  logic [19:0] cfg_written;
  logic [19:0] cfg_sent;
  logic [4:0]  cfg_next_addr;
  logic        cfg_send;

  always_comb begin
    cfg_written = '0;
    if (register_write) begin
      case (word)
        WORD_FRAME_HEIGHT: cfg_written[CFG_FRAME_HEIGHT] = 1'b1;
        WORD_TILE: cfg_written[CFG_TILE_HEIGHT:CFG_TILE_WIDTH] = 2'b11;
        WORD_THRESHOLD: cfg_written[CFG_THRESHOLD] = 1'b1;
        WORD_BLUR: cfg_written[CFG_BLUR_CORNER:CFG_BLUR_CENTRE] = 3'b111;
        WORD_SPOT_R_LO, WORD_SPOT_R_HI, WORD_SPOT_G_LO, WORD_SPOT_G_HI, WORD_SPOT_B_LO, WORD_SPOT_B_HI:
          cfg_written = 20'b11 << (CFG_SPOT_R1 + {1'b0, word[2:0], 1'b0});
        default: cfg_written = '0;
      endcase
    end
  end

  // lowest pending address first
  always_comb begin
    cfg_next_addr = '0;
    for (int a = 19; a >= 0; a--) begin
      if (cfg_pending[a]) begin
        cfg_next_addr = 5'(a);
      end
    end
  end

  assign cfg_send = !cfg_hold && (cfg_pending != '0);

  always_comb begin
    cfg_sent = '0;
    if (cfg_send) begin
      cfg_sent[cfg_next_addr] = 1'b1;
    end
  end

  logic [11:0] cfg_value;

  always_comb begin
    case (cfg_next_addr)
      CFG_FRAME_HEIGHT: cfg_value = frame_height;
      CFG_TILE_WIDTH: cfg_value = {2'd0, tile_width};
      CFG_TILE_HEIGHT: cfg_value = {4'd0, tile_height};
      CFG_THRESHOLD: cfg_value = {4'd0, threshold};
      CFG_BLUR_CENTRE: cfg_value = {3'd0, blur_centre};
      CFG_BLUR_EDGE: cfg_value = {4'd0, blur_edge};
      CFG_BLUR_CORNER: cfg_value = {4'd0, blur_corner};
      default: cfg_value = {3'd0, spot_point[4'(cfg_next_addr - CFG_SPOT_R1)]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending <= '0;
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_pending <= (cfg_pending & ~cfg_sent) | cfg_written;
      cfg_valid <= cfg_send;
      if (cfg_send) begin
        cfg_addr <= cfg_next_addr;
        cfg_data <= cfg_value;
      end
    end
  end

endmodule
