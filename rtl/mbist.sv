// March C- engine that tests the twelve SRAM macros in parallel through their BIST ports.
module mbist
  import ocmp_pkg::*;
#(
  parameter int NUM_RAMS = 12
) (
  input  logic                     clk,             // gclk_bist
  input  logic                     rst_n,

  // CONTROL AND STATUS
  input  logic                     bist_start,      // level, synchronized
  output logic                     bist_busy,
  output logic                     bist_done,
  output logic                     bist_pass,
  output logic [NUM_RAMS-1:0]      bist_fail,
  output logic                     wake_bist,

  // DRAIN
  output logic                     drain,
  input  logic                     drain_done,
  output logic                     bist_clear,

  // PORT BUS
  output logic                     bist_en,
  output logic                     bist_men,
  output logic                     bist_wen,
  output logic                     bist_ren,
  output logic [RAM_ADDR_BITS-1:0] bist_addr,
  output logic                     bist_din_even,
  output logic                     bist_din_odd,
  output logic                     bist_check,
  output logic                     bist_exp_even,
  output logic                     bist_exp_odd,
  output logic                     bist_fail_clear,
  input  logic [NUM_RAMS-1:0]      ram_fail
);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    PRE,       // last cycle with A_BIST_EN low
    ENABLE,    // first cycle with A_BIST_EN high
    RUN,
    POST,      // last cycle with A_BIST_EN high
    DISABLE,   // first cycle with A_BIST_EN low
    FLUSH,
    CLEAR
  } state_t;

  localparam int LAST_ELEMENT = 5;
  localparam int FLUSH_CYCLES = 3;

  state_t                   state;
  logic                     armed;            // bist_start seen low since the last start
  logic                     stopped;          // bist_start fell before the March ended
  logic                     finished;
  logic                     background;       // 0: all zeros, 1: 0101...
  logic [2:0]               element;
  logic                     phase;            // 0: read, 1: write of a read-write element
  logic [RAM_ADDR_BITS-1:0] count;
  logic [1:0]               flush_count;

  // MARCH ELEMENTS
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  logic                     has_read;
  logic                     has_write;
  logic                     read_value;
  logic                     write_value;
  logic                     down;
  logic                     op_read;
  logic                     last_op;
  logic                     last_address;
  logic [RAM_ADDR_BITS-1:0] address;

  assign has_read     = element != 3'd0;
  assign has_write    = element != 3'(LAST_ELEMENT);
  assign read_value   = element == 3'd2 || element == 3'd4;
  assign write_value  = element == 3'd1 || element == 3'd3;
  assign down         = element == 3'd3 || element == 3'd4;
  assign op_read      = has_read && !(has_write && phase);
  assign last_op      = !(has_read && has_write) || phase;
  assign last_address = &count;
  assign address      = down ? ~count : count;

  // SEQUENCE
  logic start;
  logic stop;

  assign start = armed && bist_start;
  assign stop  = !bist_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      armed       <= 1'b0;
      stopped     <= 1'b0;
      finished    <= 1'b0;
      background  <= 1'b0;
      element     <= '0;
      phase       <= 1'b0;
      count       <= '0;
      flush_count <= '0;
    end else begin
      if (!bist_start) begin
        armed <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state    <= DRAIN;
            armed    <= 1'b0;
            stopped  <= 1'b0;
            finished <= 1'b0;
          end
        end

        DRAIN: begin
          if (stop) begin
            stopped <= 1'b1;
          end
          if (drain_done) begin
            state <= (stop || stopped) ? CLEAR : PRE;
          end
        end

        PRE: begin
          state <= stop ? CLEAR : ENABLE;
        end

        ENABLE: begin
          state      <= stop ? POST : RUN;
          background <= 1'b0;
          element    <= '0;
          phase      <= 1'b0;
          count      <= '0;
        end

        RUN: begin
          if (last_op) begin
            phase <= 1'b0;
            count <= count + 1'b1;
          end else begin
            phase <= 1'b1;
          end

          if (last_op && last_address) begin
            if (element == 3'(LAST_ELEMENT)) begin
              element    <= '0;
              background <= 1'b1;
            end else begin
              element <= element + 1'b1;
            end
          end

          if (last_op && last_address && element == 3'(LAST_ELEMENT) && background) begin
            state    <= POST;
            finished <= 1'b1;
          end else if (stop) begin
            state <= POST;
          end
        end

        POST: begin
          state <= DISABLE;
        end

        DISABLE: begin
          state       <= FLUSH;
          flush_count <= '0;
        end

        // The last read is compared three cycles after it leaves the bus.
        FLUSH: begin
          flush_count <= flush_count + 1'b1;
          if (flush_count == 2'(FLUSH_CYCLES - 1)) begin
            state <= CLEAR;
          end
        end

        CLEAR: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // STATUS
  // Status leaves through synchronizers in the TAP domain, so every status
  // output comes straight from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_fail <= '0;
    end else if (state == IDLE && start) begin
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_fail <= '0;
    end else if (state == FLUSH && flush_count == 2'(FLUSH_CYCLES - 1)) begin
      bist_fail <= ram_fail;
    end else if (state == CLEAR) begin
      bist_busy <= 1'b0;
      bist_done <= finished;
      bist_pass <= finished && !(|bist_fail);
    end
  end

  assign drain      = bist_busy;
  assign bist_clear = state == CLEAR;
  assign wake_bist  = bist_busy || (bist_start == armed);

  // PORT BUS
  logic       run_op;
  logic       write_even;
  logic       write_odd;
  logic [2:0] compare_pipe [3];   // check, expected even, expected odd

  assign run_op     = state == RUN;
  assign write_even = background ^ write_value;
  assign write_odd  = write_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en         <= 1'b0;
      bist_men        <= 1'b0;
      bist_wen        <= 1'b0;
      bist_ren        <= 1'b0;
      bist_addr       <= '0;
      bist_din_even   <= 1'b0;
      bist_din_odd    <= 1'b0;
      bist_fail_clear <= 1'b0;
    end else begin
      bist_en         <= state == ENABLE || state == RUN || state == POST;
      bist_men        <= run_op;
      bist_wen        <= run_op && !op_read;
      bist_ren        <= run_op && op_read;
      bist_fail_clear <= state == IDLE && start;
      if (run_op) begin
        bist_addr <= address;
      end
      if (run_op && !op_read) begin
        bist_din_even <= write_even;
        bist_din_odd  <= write_odd;
      end
    end
  end

  // The comparison in each port sees the captured word three cycles after
  // the read leaves this bus, so the expected value is delayed to match.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pipe[0] <= '0;
      compare_pipe[1] <= '0;
      compare_pipe[2] <= '0;
      bist_check      <= 1'b0;
      bist_exp_even   <= 1'b0;
      bist_exp_odd    <= 1'b0;
    end else begin
      compare_pipe[0] <= {run_op && op_read, background ^ read_value, read_value};
      compare_pipe[1] <= compare_pipe[0];
      compare_pipe[2] <= compare_pipe[1];
      {bist_check, bist_exp_even, bist_exp_odd} <= compare_pipe[2];
    end
  end

endmodule
