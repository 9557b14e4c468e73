// APB slave whose registers live in the core domain behind a toggle handshake.
module apb_regs (
  // APB DOMAIN
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,      // transfers are taken from psel and pready alone
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_enable,
  output logic        cfg_update,
  output logic [31:0] cfg_tile_base,
  output logic [31:0] cfg_state_base,
  output logic [11:0] cfg_num_lines,
  output logic [9:0]  cfg_v1,
  output logic [9:0]  cfg_v2,
  output logic [3:0][9:0] cfg_code_max,   // B, G, R, W
  input  logic        st_running,
  input  logic        st_batch_open,
  input  logic        st_retired,
  input  logic        err_sof,
  input  logic        err_eol,
  input  logic        err_sense,
  input  logic        err_axi,
  input  logic        clip_set      // valid code word at or above its ceiling
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_ERROR      = 12'h00C;
  localparam logic [11:0] ADDR_TILE_BASE  = 12'h010;
  localparam logic [11:0] ADDR_STATE_BASE = 12'h014;
  localparam logic [11:0] ADDR_NUM_LINES  = 12'h018;
  localparam logic [11:0] ADDR_SENSE_V    = 12'h01C;
  localparam logic [11:0] ADDR_RETIRED    = 12'h020;
  localparam logic [11:0] ADDR_CODE_MAX_W = 12'h024;
  localparam logic [11:0] ADDR_CODE_MAX_R = 12'h028;
  localparam logic [11:0] ADDR_CODE_MAX_G = 12'h02C;
  localparam logic [11:0] ADDR_CODE_MAX_B = 12'h030;
  localparam logic [11:0] ADDR_CLIPPED    = 12'h034;

  localparam logic [31:0] ID_VALUE        = 32'h4F43_4D50;
  localparam logic [11:0] NUM_LINES_RESET = 12'd2160;
  localparam logic [9:0]  V1_RESET        = 10'd400;
  localparam logic [9:0]  V2_RESET        = 10'd700;
  localparam logic [9:0]  CODE_MAX_RESET  = 10'd1023;

  // APB side
  logic        apb_up;
  logic        down_seen;      // the APB side has seen the core down
  logic        request_toggle;
  logic        pending;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        core_up_seen;
  logic        link_up_seen;
  logic        ack_seen;
  logic        ack_late;
  logic        aligned;
  logic        start;
  logic        refuse;
  logic        finish;

  // core side
  logic        apb_up_seen;
  logic        down_seen_core;
  logic        request_seen;
  logic        request_late;
  logic        down_known;
  logic [3:0]  up_stages;
  logic        core_up;
  logic        link_up;
  logic        ack_toggle;
  logic        request;
  logic        resp_error;
  logic [31:0] resp_rdata;

  // registers
  logic        ctrl_enable;
  logic        ctrl_update;
  logic [31:12] tile_base;
  logic [31:11] state_base;
  logic [11:0] num_lines;
  logic [9:0]  sense_v1;
  logic [9:0]  sense_v2;
  logic [3:0]  error_flags;   // AXI, SENSE, EOL, SOF
  logic [15:0] retired;
  logic [3:0][9:0] code_max;  // B, G, R, W
  logic        clipped;

  // decode
  logic [31:0] read_data;
  logic        mapped;
  logic        writable;
  logic        config_reg;
  logic        locked;
  logic        access_error;
  logic        write;
  logic [3:0]  error_clear;
  logic        clip_clear;

  // CORE STATE INTO THE APB DOMAIN
  // The core-up bit leaves reset at 1 so that an access in the first cycles
  // after an APB reset waits for the link instead of being refused. The
  // acknowledge takes one stage more than the core-up bit, so that a core
  // reset is always seen before the acknowledge that it clears.
  sync_cell #(
    .WIDTH       (3),
    .RESET_VALUE (3'b100)
  ) u_core_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     ({core_up, link_up, ack_toggle}),
    .q     ({core_up_seen, link_up_seen, ack_seen})
  );

  // APB TRANSFER CONTROL
  // A transfer is handed over in its setup phase when the link is idle,
  // otherwise as soon as it becomes idle during the access phase.
  assign aligned = ack_late == request_toggle;
  assign start   = psel && !pending && !pready && core_up_seen && link_up_seen && aligned;
  assign refuse  = psel && !pready && !core_up_seen;
  assign finish  = pending && core_up_seen && aligned;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_up         <= 1'b0;
      down_seen      <= 1'b1;
      ack_late       <= 1'b0;
      request_toggle <= 1'b0;
      pending        <= 1'b0;
      pready         <= 1'b0;
      pslverr        <= 1'b0;
      prdata         <= '0;
    end
    else begin
      apb_up    <= 1'b1;
      down_seen <= !core_up_seen;
      ack_late  <= ack_seen;
      pready    <= 1'b0;
      pslverr   <= 1'b0;
      prdata    <= '0;
      if (start) begin
        request_toggle <= !request_toggle;
        pending        <= 1'b1;
      end
      if (refuse) begin
        pending <= 1'b0;
        pready  <= 1'b1;
        pslverr <= 1'b1;
      end
      else if (finish) begin
        pending <= 1'b0;
        pready  <= 1'b1;
        pslverr <= resp_error;
        prdata  <= resp_rdata;
      end
    end
  end

  // The request fields have no reset, so that an APB reset cannot change them
  // while the core samples them.
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_write <= pwrite;
      hold_addr  <= paddr;
      hold_wdata <= pwdata;
    end
  end

  // APB STATE INTO THE CORE DOMAIN
  sync_cell #(
    .WIDTH       (3),
    .RESET_VALUE (3'b000)
  ) u_apb_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({apb_up, down_seen, request_toggle}),
    .q     ({apb_up_seen, down_seen_core, request_seen})
  );

  // CORE HANDSHAKE
  // The request takes one stage more than the APB-up bit, so a toggle made by
  // an APB reset is never taken for a request. The acknowledge follows the
  // request whether or not it is served, which realigns the link after either
  // reset. After a core reset the link comes up only once the APB side has
  // seen the core down and stopped handing over, and the last toggle has come
  // through, so a transfer from before the reset is never served after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_known   <= 1'b0;
      up_stages    <= '0;
      link_up      <= 1'b0;
      request_late <= 1'b0;
      ack_toggle   <= 1'b0;
    end
    else begin
      down_known   <= down_known || down_seen_core;
      up_stages    <= {up_stages[2:0], down_known};
      link_up      <= core_up && apb_up_seen;
      request_late <= request_seen;
      ack_toggle   <= request_late;
    end
  end

  assign core_up = up_stages[3];
  assign request = core_up && apb_up_seen && request_late != ack_toggle;

  // ADDRESS DECODE
  always_comb begin
    read_data  = '0;
    mapped     = 1'b1;
    writable   = 1'b0;
    config_reg = 1'b0;
    case (hold_addr)
      ADDR_ID: begin
        read_data = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_data[1:0] = {ctrl_update, ctrl_enable};
        writable       = 1'b1;
      end
      ADDR_STATUS: begin
        read_data[1:0] = {st_batch_open, st_running};
      end
      ADDR_ERROR: begin
        read_data[3:0] = error_flags;
        writable       = 1'b1;
      end
      ADDR_TILE_BASE: begin
        read_data[31:12] = tile_base;
        writable         = 1'b1;
        config_reg       = 1'b1;
      end
      ADDR_STATE_BASE: begin
        read_data[31:11] = state_base;
        writable         = 1'b1;
        config_reg       = 1'b1;
      end
      ADDR_NUM_LINES: begin
        read_data[11:0] = num_lines;
        writable        = 1'b1;
        config_reg      = 1'b1;
      end
      ADDR_SENSE_V: begin
        read_data[9:0]   = sense_v1;
        read_data[25:16] = sense_v2;
        writable         = 1'b1;
        config_reg       = 1'b1;
      end
      ADDR_RETIRED: begin
        read_data[15:0] = retired;
      end
      ADDR_CODE_MAX_W: begin
        read_data[9:0] = code_max[0];
        writable       = 1'b1;
      end
      ADDR_CODE_MAX_R: begin
        read_data[9:0] = code_max[1];
        writable       = 1'b1;
      end
      ADDR_CODE_MAX_G: begin
        read_data[9:0] = code_max[2];
        writable       = 1'b1;
      end
      ADDR_CODE_MAX_B: begin
        read_data[9:0] = code_max[3];
        writable       = 1'b1;
      end
      ADDR_CLIPPED: begin
        read_data[0] = clipped;
        writable     = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign locked       = ctrl_enable || ctrl_update;
  assign access_error = !mapped || (hold_write && (!writable || (config_reg && locked)));
  assign write        = request && hold_write && !access_error;
  assign error_clear  = (write && hold_addr == ADDR_ERROR) ? hold_wdata[3:0] : 4'd0;
  assign clip_clear   = write && hold_addr == ADDR_CLIPPED && hold_wdata[0];

  // RESPONSE
  // The response has no reset and changes only with the acknowledge, so the
  // APB side never samples it while a core reset is changing it.
  always_ff @(posedge clk) begin
    if (request) begin
      resp_error <= access_error;
      resp_rdata <= (hold_write || !mapped) ? 32'd0 : read_data;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_update <= 1'b0;
      tile_base   <= '0;
      state_base  <= '0;
      num_lines   <= NUM_LINES_RESET;
      sense_v1    <= V1_RESET;
      sense_v2    <= V2_RESET;
      code_max    <= {4{CODE_MAX_RESET}};
    end
    else if (write) begin
      case (hold_addr)
        ADDR_CTRL: begin
          ctrl_enable <= hold_wdata[0];
          ctrl_update <= hold_wdata[1];
        end
        ADDR_TILE_BASE: begin
          tile_base <= hold_wdata[31:12];
        end
        ADDR_STATE_BASE: begin
          state_base <= hold_wdata[31:11];
        end
        ADDR_NUM_LINES: begin
          num_lines <= hold_wdata[11:0];
        end
        ADDR_SENSE_V: begin
          sense_v1 <= hold_wdata[9:0];
          sense_v2 <= hold_wdata[25:16];
        end
        ADDR_CODE_MAX_W: begin
          code_max[0] <= hold_wdata[9:0];
        end
        ADDR_CODE_MAX_R: begin
          code_max[1] <= hold_wdata[9:0];
        end
        ADDR_CODE_MAX_G: begin
          code_max[2] <= hold_wdata[9:0];
        end
        ADDR_CODE_MAX_B: begin
          code_max[3] <= hold_wdata[9:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ERROR FLAGS, CLIP FLAG AND RETIRE COUNT
  // A flag raised in the cycle of its clear stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flags <= '0;
      clipped     <= 1'b0;
      retired     <= '0;
    end
    else begin
      error_flags <= (error_flags & ~error_clear) | {err_axi, err_sense, err_eol, err_sof};
      clipped     <= (clipped && !clip_clear) || clip_set;
      if (st_retired) begin
        retired <= retired + 16'd1;
      end
    end
  end

  // CONFIGURATION OUTPUTS
  assign cfg_enable     = ctrl_enable;
  assign cfg_update     = ctrl_update;
  assign cfg_tile_base  = {tile_base, 12'd0};
  assign cfg_state_base = {state_base, 11'd0};
  assign cfg_num_lines  = num_lines;
  assign cfg_v1         = sense_v1;
  assign cfg_v2         = sense_v2;
  assign cfg_code_max   = code_max;

endmodule
