// Pixel port: input register, column and line count, frame checks and pixel wake.
module pix_in #(
  parameter int PIPE_DEPTH = 10   // lane stages plus the code register
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [47:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,

  input  logic        cfg_enable,
  input  logic [11:0] cfg_num_lines,
  input  logic        lane_ready,
  input  logic        drain,

  output logic        px_valid,
  output logic [47:0] px_data,
  output logic [8:0]  px_col,
  output logic        px_sof,
  output logic        px_eol,
  output logic        line_end,
  output logic        wake_pix,
  output logic        pix_idle,
  output logic        err_sof,
  output logic        err_eol
);

  import ocmp_pkg::*;

  localparam logic [8:0] LAST_COL = 9'(NUM_COLS - 1);

  logic        accept;
  logic        last_col;      // column is 479
  logic [8:0]  column;        // column of the next accepted pixel
  logic [11:0] line;          // line of the next accepted pixel
  logic        last_line;     // line is the last of the frame
  logic        line_closed;   // line ended or drained, lanes not yet reported empty
  logic        await_line;    // no line ready in the lanes since the last one ended
  logic [3:0]  flush;         // cycles until the lanes are empty
  logic        stop;          // display disabled or drained
  logic        stop_q;

  assign accept = pix_valid && pix_ready;
  assign stop   = drain || !cfg_enable;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_col   <= '0;
      px_sof   <= 1'b0;
      px_eol   <= 1'b0;
      line_end <= 1'b0;
      err_sof  <= 1'b0;
      err_eol  <= 1'b0;
    end else begin
      px_valid <= accept;
      line_end <= accept && last_col;
      err_sof  <= accept && pix_sof && ((column != 9'd0) || (line != 12'd0));
      err_eol  <= accept && (pix_eol != last_col);
      if (accept) begin
        px_col <= column;
        px_sof <= pix_sof;
        px_eol <= pix_eol;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      px_data <= pix_data;
    end
  end

  // COLUMN AND LINE COUNT
  // The count follows accepted pixels only. A misplaced sof or eol is
  // reported but does not move it. A drain or a disable restarts it at the
  // top of a frame, since the display then starts again at line 0.
  // The compares are registered to keep the port inputs off them, and
  // last_line may lag a line change by a cycle, as it is used 480 accepts later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column    <= '0;
      last_col  <= 1'b0;
      line      <= '0;
      last_line <= 1'b0;
    end else begin
      last_line <= (line == cfg_num_lines - 12'd1);
      if (stop) begin
        column   <= '0;
        last_col <= 1'b0;
        line     <= '0;
      end else if (accept) begin
        column   <= last_col ? 9'd0 : column + 9'd1;
        last_col <= (column == LAST_COL - 9'd1);
        if (last_col) begin
          line <= last_line ? 12'd0 : line + 12'd1;
        end
      end
    end
  end

  // PORT READY
  // The lanes lower lane_ready a cycle or two after the last column, so the
  // port closes on its own count and opens again only after lane_ready has
  // been seen low. A drain or a disable closes it the same way, so that a
  // line cut short is never resumed from the tiles still held in the lanes.
  logic line_closed_next;

  assign line_closed_next = (accept && last_col) || (line_closed && lane_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_closed <= 1'b0;
      await_line  <= 1'b1;
      pix_ready   <= 1'b0;
    end else begin
      line_closed <= line_closed_next || stop;
      if (stop || (accept && last_col)) begin
        await_line <= 1'b1;
      end else if (lane_ready && !line_closed) begin
        await_line <= 1'b0;
      end
      pix_ready <= cfg_enable && lane_ready && !drain && !line_closed_next;
    end
  end

  // WAKE AND IDLE
  // The pixel clock runs from the cycle of an accept until the code register
  // has returned to invalid, and while the lanes wait for the next line so
  // that they see disp_go and fetch its first tiles. A disable or the start of
  // a drain also runs it for a flush, so that the tile reads of a line that
  // has just started, or that the lanes have in flight, settle before the
  // clock stops. The wait term ends a cycle after the stop, when the flush
  // has taken over, so that the clock has no gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush    <= '0;
      pix_idle <= 1'b1;
      stop_q   <= 1'b1;
    end else begin
      stop_q <= stop;
      if (px_valid || (stop && !stop_q)) begin
        flush <= 4'(PIPE_DEPTH);
      end else if (flush != 4'd0) begin
        flush <= flush - 4'd1;
      end
      pix_idle <= !accept && !px_valid && (flush <= 4'd1);
    end
  end

  assign wake_pix = accept || px_valid || (flush != 4'd0) || (await_line && !stop_q);

endmodule
