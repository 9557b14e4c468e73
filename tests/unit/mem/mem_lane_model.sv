// Stand-in for an update lane: one state and one tile read-modify-write per sample.
module mem_lane_model
  import mem_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold_done,
  input  logic        bat_start,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [11:0] smp_i1,
  input  logic [11:0] smp_i2,
  input  logic        smp_skip,
  input  logic [8:0]  smp_col,
  output logic        bat_done,
  output logic        bat_skipped,
  output logic        st_req,
  output logic        st_we,
  output logic [7:0]  st_addr,
  output logic [63:0] st_wdata,
  input  logic        st_gnt,
  input  logic        st_rvalid,
  input  logic [63:0] st_rdata,
  output logic        tu_req,
  output logic        tu_we,
  output logic        tu_par,
  output logic [5:0]  tu_word,
  output logic [63:0] tu_wdata,
  input  logic        tu_gnt,
  input  logic        tu_rvalid,
  input  logic [63:0] tu_rdata,
  output logic        upd_busy,
  output int          samples
);

  typedef enum logic [3:0] {
    L_IDLE, L_SMP, L_SRD, L_SWAIT, L_SWR, L_TRD, L_TWAIT, L_TWR, L_END
  } lstate_t;

  lstate_t     st;
  logic [11:0] i1;
  logic [11:0] i2;
  logic        skip;
  logic [8:0]  col;
  logic [8:0]  next_col;
  logic [63:0] word;
  logic [6:0]  tile;

  assign tile      = 7'(col >> 2);
  assign smp_ready = st == L_SMP;
  assign st_req    = st == L_SRD || st == L_SWR;
  assign st_we     = st == L_SWR;
  assign st_addr   = 8'(col >> 1);
  assign st_wdata  = word;
  assign tu_req    = st == L_TRD || st == L_TWR;
  assign tu_we     = st == L_TWR;
  assign tu_par    = tile[0];
  assign tu_word   = tile[6:1];
  assign tu_wdata  = word;
  assign upd_busy  = st != L_IDLE;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st          <= L_IDLE;
      bat_done    <= 1'b0;
      bat_skipped <= 1'b0;
      next_col    <= '0;
      samples     <= 0;
    end else begin
      bat_done <= 1'b0;
      case (st)
        L_IDLE: begin
          if (bat_start) begin
            st          <= L_SMP;
            bat_skipped <= 1'b0;
            next_col    <= '0;
          end
        end
        L_SMP: begin
          if (smp_valid) begin
            if (smp_col != next_col) begin
              $error("%m: column %0d where %0d was due", smp_col, next_col);
            end
            i1   <= smp_i1;
            i2   <= smp_i2;
            skip <= smp_skip;
            col  <= smp_col;
            next_col <= next_col + 9'd1;
            samples  <= samples + 1;
            if (smp_skip) begin
              bat_skipped <= 1'b1;
            end
            st <= L_SRD;
          end
        end
        L_SRD: if (st_gnt) st <= L_SWAIT;
        L_SWAIT: begin
          if (st_rvalid) begin
            word <= st_rdata;
            if (!skip) begin
              if (col[0]) begin
                word[63:32] <= state_mix(st_rdata[63:32], i1, i2);
              end else begin
                word[31:0] <= state_mix(st_rdata[31:0], i1, i2);
              end
            end
            st <= L_SWR;
          end
        end
        L_SWR: if (st_gnt) st <= L_TRD;
        L_TRD: if (tu_gnt) st <= L_TWAIT;
        L_TWAIT: begin
          if (tu_rvalid) begin
            word <= skip ? tu_rdata : tile_mix(tu_rdata, i1, i2, int'(col[1:0]));
            st   <= L_TWR;
          end
        end
        L_TWR: begin
          if (tu_gnt) begin
            st <= col == 9'd479 ? L_END : L_SMP;
          end
        end
        default: begin
          if (!hold_done) begin
            bat_done <= 1'b1;
            st       <= L_IDLE;
          end
        end
      endcase
    end
  end

endmodule
