// IEEE 1149.1 test access port for memory BIST control and capture group select.
module tap_ctl (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // TEST CONTROL
  output logic        bist_start,
  output logic [1:0]  capture_group,

  // BIST STATUS FROM THE CORE
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_fail
);

  // CONTROLLER STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  // INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE        = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL    = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS  = 4'h9;
  localparam logic [3:0] IR_CAPTURE_GROUP = 4'hA;
  localparam logic [3:0] IR_BYPASS        = 4'hF;

  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE     = 32'h1000_C0D3;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic [5:0]  dr_length;
  logic        status_busy;
  logic        status_done;
  logic [11:0] status_fail;
  logic        status_pass;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end
    else begin
      state <= state_next;
    end
  end

  // BIST STATUS
  // The fail bits are read after done, when they no longer change, so a
  // bit-wise synchronizer is enough.
  sync_cell #(
    .WIDTH (14)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     ({bist_fail, bist_done, bist_busy}),
    .q     ({status_fail, status_done, status_busy})
  );

  assign status_pass = status_done && status_fail == 12'd0;

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= IR_CAPTURE;
    end
    else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end
    else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir <= IR_IDCODE;
    end
    else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end
    else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // DATA REGISTERS
  // Every unused code selects the bypass register.
  always_comb begin
    dr_capture = '0;
    dr_length  = 6'd1;
    case (ir)
      IR_IDCODE: begin
        dr_capture = IDCODE;
        dr_length  = 6'd32;
      end
      IR_MBIST_CTRL: begin
        dr_capture[0] = bist_start;
        dr_length     = 6'd1;
      end
      IR_MBIST_STATUS: begin
        dr_capture[14:0] = {status_fail, status_pass, status_done, status_busy};
        dr_length        = 6'd15;
      end
      IR_CAPTURE_GROUP: begin
        dr_capture[1:0] = capture_group;
        dr_length       = 6'd2;
      end
      IR_BYPASS: begin
        dr_length = 6'd1;
      end
      default: begin
        dr_length = 6'd1;
      end
    endcase
  end

  always_comb begin
    dr_shifted                = {1'b0, dr_shift[31:1]};
    dr_shifted[dr_length - 1] = tdi;
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end
    else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end
    else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      bist_start    <= 1'b0;
      capture_group <= 2'd0;
    end
    else if (state == TEST_LOGIC_RESET) begin
      bist_start    <= 1'b0;
      capture_group <= 2'd0;
    end
    else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      bist_start <= dr_shift[0];
    end
    else if (state == UPDATE_DR && ir == IR_CAPTURE_GROUP) begin
      capture_group <= dr_shift[1:0];
    end
  end

  // TEST DATA OUT
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end
    else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end
    else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end
    else begin
      tdo <= 1'b0;
    end
  end

endmodule
