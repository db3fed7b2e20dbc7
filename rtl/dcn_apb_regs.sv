// APB3 register file on pclk: geometry, commands and status through the crossings.
module dcn_apb_regs
  import dcn_pkg::*;
(
  input  logic        pclk,
  input  logic        request_n,                         // synchronized APB reset, a cycle ahead
  input  logic        reset_n,                           // APB logic reset
  input  logic        scan_en,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        command_request,
  output logic [1:0]  command_bits,
  input  logic        command_acknowledge,
  input  logic        command_accepted,
  output logic        status_request,
  input  logic        status_acknowledge,
  input  logic [22:0] status_snapshot,                   // {tiles_done, saturation, params_complete, framing_error, busy}
  input  logic        core_in_reset,
  output logic [9:0]  tiles_x,                           // frame width / 8
  output logic [9:0]  tiles_y,                           // frame height / 8
  output logic [18:0] tile_count
);

  localparam logic [31:0] ID_VALUE = {16'h0DC0, 12'h000, 4'(LANES)};
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0002;
  localparam int MAX_TILES = 262144;

  // ADDRESS DECODE
  typedef enum logic [2:0] {
    REG_ID,
    REG_COMMAND,
    REG_WIDTH,
    REG_HEIGHT,
    REG_TILES,
    REG_STATUS,
    REG_NONE
  } register_t;

  register_t register_index;

  always_comb begin
    register_index = REG_NONE;
    if (apb_paddr[1:0] == 2'b00 && apb_paddr[11:5] == '0) begin
      case (apb_paddr[4:2])
        3'd0: register_index = REG_ID;
        3'd1: register_index = REG_COMMAND;
        3'd2: register_index = REG_WIDTH;
        3'd3: register_index = REG_HEIGHT;
        3'd4: register_index = REG_TILES;
        3'd5: register_index = REG_STATUS;
        default: register_index = REG_NONE;
      endcase
    end
  end

  // VALUE CHECKS
  logic frame_size_ok;
  logic tile_count_ok;
  logic value_ok;

  // Only the fields are judged; the other bits of a write are ignored.
  assign frame_size_ok = apb_pwdata[2:0] == 3'b000 && apb_pwdata[12:0] != '0 && apb_pwdata[12:0] <= 13'd4096;
  assign tile_count_ok = apb_pwdata[18:0] != '0 && apb_pwdata[18:0] <= 19'(MAX_TILES);
  assign value_ok = register_index == REG_TILES ? tile_count_ok : frame_size_ok;

  // STATUS WORD
  function automatic logic [31:0] status_word(input logic [22:0] snapshot);
    return {5'd0, snapshot[22:4], 3'd0, snapshot[3], snapshot[2], snapshot[1], 1'b0, snapshot[0]};
  endfunction

  // TRANSFER CONTROL
  // Every access waits at least one cycle, because PREADY comes from a flop.
  // Status reads and geometry writes wait for a fresh snapshot and commands
  // for the core's answer; either wait ends early when core-in-reset is seen.
  typedef enum logic [1:0] {
    IDLE,
    COMMAND_WAIT,
    SNAPSHOT_WAIT
  } state_t;

  state_t state;
  logic access;
  logic command_idle;
  logic status_idle;
  logic respond;
  logic respond_error;
  logic [31:0] respond_data;
  logic geometry_write;
  logic command_start;
  logic status_start;
  state_t state_next;

  assign access = apb_psel & apb_penable & ~apb_pready & request_n;
  assign command_idle = ~command_request & ~command_acknowledge;
  assign status_idle = ~status_request & ~status_acknowledge;

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = '0;
    geometry_write = 1'b0;
    command_start = 1'b0;
    status_start = 1'b0;
    state_next = state;
    case (state)
      IDLE: begin
        if (access) begin
          case (register_index)
            REG_ID: begin
              respond = 1'b1;
              respond_error = apb_pwrite;
              respond_data = apb_pwrite ? '0 : ID_VALUE;
            end
            REG_COMMAND: begin
              if (!apb_pwrite) begin
                respond = 1'b1;
              end else if (core_in_reset) begin
                respond = 1'b1;
                respond_error = 1'b1;
              end else if (command_idle) begin
                command_start = 1'b1;
                state_next = COMMAND_WAIT;
              end
            end
            REG_WIDTH,
            REG_HEIGHT,
            REG_TILES: begin
              if (!apb_pwrite) begin
                respond = 1'b1;
                case (register_index)
                  REG_WIDTH: respond_data = 32'({tiles_x, 3'b000});
                  REG_HEIGHT: respond_data = 32'({tiles_y, 3'b000});
                  default: respond_data = 32'(tile_count);
                endcase
              end else if (!value_ok) begin
                respond = 1'b1;
                respond_error = 1'b1;
              end else if (core_in_reset) begin
                respond = 1'b1;
                geometry_write = 1'b1;
              end else if (command_idle && status_idle) begin
                status_start = 1'b1;
                state_next = SNAPSHOT_WAIT;
              end
            end
            REG_STATUS: begin
              if (apb_pwrite) begin
                respond = 1'b1;
                respond_error = 1'b1;
              end else if (core_in_reset) begin
                respond = 1'b1;
                respond_data = STATUS_IN_RESET;
              end else if (status_idle) begin
                status_start = 1'b1;
                state_next = SNAPSHOT_WAIT;
              end
            end
            default: begin
              respond = 1'b1;
              respond_error = 1'b1;
            end
          endcase
        end
      end
      COMMAND_WAIT: begin
        if (core_in_reset) begin
          respond = 1'b1;
          respond_error = 1'b1;
          state_next = IDLE;
        end else if (command_acknowledge) begin
          respond = 1'b1;
          respond_error = ~command_accepted;
          state_next = IDLE;
        end
      end
      SNAPSHOT_WAIT: begin
        if (core_in_reset || status_acknowledge) begin
          respond = 1'b1;
          state_next = IDLE;
          if (apb_pwrite) begin
            // Write only when the snapshot shows no job; a core in reset runs none.
            if (!core_in_reset && status_snapshot[0]) begin
              respond_error = 1'b1;
            end else begin
              geometry_write = 1'b1;
            end
          end else if (core_in_reset) begin
            respond_data = STATUS_IN_RESET;
          end else begin
            respond_data = status_word(status_snapshot);
          end
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      state <= IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      command_request <= 1'b0;
      status_request <= 1'b0;
    end else begin
      state <= state_next;
      apb_pready <= respond;
      apb_pslverr <= respond & respond_error;
      apb_prdata <= respond_data;
      if (command_start) begin
        command_request <= 1'b1;
      end else if (state == COMMAND_WAIT && respond) begin
        command_request <= 1'b0;
      end
      if (status_start) begin
        status_request <= 1'b1;
      end else if (state == SNAPSHOT_WAIT && respond) begin
        status_request <= 1'b0;
      end
    end
  end

  // COMMAND WORD
  // Held from the request's rise until the next command, so the core reads
  // it steady.
  always_ff @(posedge pclk) begin
    if (command_start) begin
      command_bits <= apb_pwdata[1:0];
    end
  end

  // GEOMETRY REGISTERS
  // Frame sizes are multiples of 8, so only the tile counts along each axis are kept.
  logic width_load;
  logic height_load;
  logic tiles_load;
  logic width_clk;
  logic height_clk;
  logic tiles_clk;

  assign width_load = ~reset_n | (geometry_write & register_index == REG_WIDTH);
  assign height_load = ~reset_n | (geometry_write & register_index == REG_HEIGHT);
  assign tiles_load = ~reset_n | (geometry_write & register_index == REG_TILES);

  dcn_clock_gate u_width_gate (
    .clk         (pclk),
    .enable      (width_load),
    .test_enable (scan_en),
    .gated_clk   (width_clk)
  );

  dcn_clock_gate u_height_gate (
    .clk         (pclk),
    .enable      (height_load),
    .test_enable (scan_en),
    .gated_clk   (height_clk)
  );

  dcn_clock_gate u_tiles_gate (
    .clk         (pclk),
    .enable      (tiles_load),
    .test_enable (scan_en),
    .gated_clk   (tiles_clk)
  );

  always_ff @(posedge width_clk) begin
    if (!reset_n) begin
      tiles_x <= 10'd1;
    end else begin
      tiles_x <= apb_pwdata[12:3];
    end
  end

  always_ff @(posedge height_clk) begin
    if (!reset_n) begin
      tiles_y <= 10'd1;
    end else begin
      tiles_y <= apb_pwdata[12:3];
    end
  end

  always_ff @(posedge tiles_clk) begin
    if (!reset_n) begin
      tile_count <= 19'd1;
    end else begin
      tile_count <= apb_pwdata[18:0];
    end
  end

endmodule
