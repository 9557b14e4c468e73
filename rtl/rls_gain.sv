// Covariance update and folded gains of a batch, on one serial adder.
module rls_gain
  import upd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   gain_start,
  input  logic [9:0]             gain_v1,
  input  logic [9:0]             gain_v2,
  input  logic [95:0]            gain_p,
  output logic                   gain_done,
  output logic [GAIN_K_BITS-1:0] gain_k,
  output logic [95:0]            gain_p_new
);

  localparam int ACC_BITS = 37;
  localparam int G_BITS   = 33;
  localparam int MQ_BITS  = K_BITS;
  localparam int DIV_STEPS = K_BITS - 1;

  typedef enum logic [3:0] {
    OP_IDLE,
    OP_G1,
    OP_G2,
    OP_S,
    OP_KA,
    OP_KB,
    OP_P11,
    OP_P12,
    OP_P22,
    OP_C,
    OP_M1A,
    OP_M1B
  } op_t;

  typedef enum logic [2:0] {
    PH_LOAD,
    PH_ABS,
    PH_CHECK,
    PH_RUN,
    PH_FINISH
  } phase_t;

  op_t    op;
  phase_t phase;
  logic   second;                        // working on h2
  logic [4:0] count;

  logic signed [P_BITS-1:0] p11;
  logic signed [P_BITS-1:0] p12;
  logic signed [P_BITS-1:0] p22;
  logic [9:0] v1;
  logic [9:0] v2;
  logic signed [G_BITS-1:0] g1;          // also c during the fold
  logic signed [G_BITS-1:0] g2;
  logic signed [K_BITS-1:0] k1a;         // M1a after the fold
  logic signed [K_BITS-1:0] k1b;         // M1b after the fold
  logic signed [K_BITS-1:0] k2a;
  logic signed [K_BITS-1:0] k2b;

  logic signed [ACC_BITS-1:0] acc;       // high product, or remainder
  logic signed [ACC_BITS-1:0] mc;        // multiplicand, or divisor s
  logic signed [ACC_BITS-1:0] addend;    // y of y + product or y - product, or the dividend
  logic [MQ_BITS-1:0]         mq;        // multiplier and low product, or quotient
  logic overflow;
  logic negative;

  // OPERATION DECODE
  logic is_divide;
  logic is_long;                         // 28-bit signed multiplier, result scaled by 2^-24
  logic signed [ACC_BITS-1:0] mc_source;
  logic signed [ACC_BITS-1:0] y_source;
  logic [MQ_BITS-1:0]         q_source;
  logic signed [G_BITS-1:0]   dividend;
  logic [9:0] v;

  assign v = second ? v2 : v1;
  assign is_divide = (op == OP_KA) || (op == OP_KB);
  assign is_long = (op == OP_P11) || (op == OP_P12) || (op == OP_P22) || (op == OP_M1A) || (op == OP_M1B);
  assign dividend = (op == OP_KA) ? g1 : g2;

  always_comb begin
    mc_source = '0;
    y_source = '0;
    q_source = MQ_BITS'(v);
    case (op)
      OP_G1: begin
        mc_source = ACC_BITS'(p11);
        y_source = ACC_BITS'(p12);
      end
      OP_G2: begin
        mc_source = ACC_BITS'(p12);
        y_source = ACC_BITS'(p22);
      end
      OP_S: begin
        mc_source = ACC_BITS'(g1);
        y_source = ACC_BITS'(g2);
      end
      OP_P11: begin
        mc_source = ACC_BITS'(g1);
        y_source = ACC_BITS'(p11);
        q_source = second ? k2a : k1a;
      end
      OP_P12: begin
        mc_source = ACC_BITS'(g2);
        y_source = ACC_BITS'(p12);
        q_source = second ? k2a : k1a;
      end
      OP_P22: begin
        mc_source = ACC_BITS'(g2);
        y_source = ACC_BITS'(p22);
        q_source = second ? k2b : k1b;
      end
      OP_C: begin
        mc_source = ACC_BITS'(k1a);
        y_source = ACC_BITS'(k1b);
        q_source = MQ_BITS'(v2);
      end
      OP_M1A: begin
        mc_source = ACC_BITS'(g1);
        y_source = ACC_BITS'(k1a);
        q_source = k2a;
      end
      OP_M1B: begin
        mc_source = ACC_BITS'(g1);
        y_source = ACC_BITS'(k1b);
        q_source = k2b;
      end
      default: begin
      end
    endcase
  end

  // SERIAL ADDER
  logic signed [ACC_BITS-1:0] alu_a;
  logic signed [ACC_BITS-1:0] alu_b;
  logic                       alu_sub;
  logic                       alu_carry;
  logic signed [ACC_BITS-1:0] alu_sum;
  logic signed [ACC_BITS-1:0] shifted;
  logic signed [ACC_BITS-1:0] product;
  logic [K_BITS-2:0]          quotient;
  logic                       last_step;

  assign shifted = {acc[ACC_BITS-2:0], mq[MQ_BITS-1]};
  assign product = is_long ? {acc[ACC_BITS-5:0], mq[MQ_BITS-1 -: 4]} : acc;
  assign quotient = overflow ? '1 : mq[K_BITS-2:0];
  assign last_step = (count == 5'd1);

  // A long product is subtracted truncated toward zero, so a decrement too
  // small to see leaves P as it is. Flooring it instead wears P down by an LSB
  // a step once the batches have made it small, and P then turns negative.
  logic product_negative;
  logic product_inexact;

  assign product_negative = acc[ACC_BITS-1];
  assign product_inexact = |mq[MQ_BITS-5:0];

  always_comb begin
    alu_a = '0;
    alu_b = '0;
    alu_sub = 1'b0;
    alu_carry = 1'b0;
    case (phase)
      PH_ABS: begin
        alu_b = addend;
        alu_sub = addend[ACC_BITS-1];
        alu_carry = alu_sub;
      end
      PH_CHECK: begin
        alu_a = acc;
        alu_b = mc;
        alu_sub = 1'b1;
        alu_carry = 1'b1;
      end
      PH_RUN: begin
        if (is_divide) begin
          alu_a = shifted;
          alu_b = mc;
          alu_sub = 1'b1;
          alu_carry = 1'b1;
        end else begin
          alu_a = acc;
          alu_b = mq[0] ? mc : '0;
          alu_sub = is_long && last_step;
          alu_carry = alu_sub;
        end
      end
      PH_FINISH: begin
        if (is_divide) begin
          alu_b = ACC_BITS'({1'b0, quotient});
          alu_sub = negative;
          alu_carry = negative;
        end else if (is_long) begin
          alu_a = addend;
          alu_b = product;
          alu_sub = 1'b1;
          alu_carry = !(product_negative && product_inexact);
        end else begin
          alu_a = product;
          alu_b = addend;
        end
      end
      default: begin
      end
    endcase
  end

  assign alu_sum = alu_a + (alu_sub ? ~alu_b : alu_b) + ACC_BITS'(alu_carry);

  // RESULT SATURATION
  function automatic logic signed [P_BITS-1:0] saturate_p(logic signed [ACC_BITS-1:0] value);
    if (value > ACC_BITS'(signed'({1'b0, {(P_BITS-1){1'b1}}})))
      return {1'b0, {(P_BITS-1){1'b1}}};
    if (value < ACC_BITS'(signed'({1'b1, {(P_BITS-1){1'b0}}})))
      return {1'b1, {(P_BITS-1){1'b0}}};
    return value[P_BITS-1:0];
  endfunction

  function automatic logic signed [K_BITS-1:0] saturate_k(logic signed [ACC_BITS-1:0] value);
    if (value > ACC_BITS'(signed'({1'b0, {(K_BITS-1){1'b1}}})))
      return {1'b0, {(K_BITS-1){1'b1}}};
    if (value < ACC_BITS'(signed'({1'b1, {(K_BITS-1){1'b0}}})))
      return {1'b1, {(K_BITS-1){1'b0}}};
    return value[K_BITS-1:0];
  endfunction

  logic signed [ACC_BITS-1:0] s_clamped;
  logic signed [ACC_BITS-1:0] s_floor;

  assign s_floor = ACC_BITS'(signed'({1'b0, 1'b1, {WORK_FRAC{1'b0}}}));
  assign s_clamped = (alu_sum[ACC_BITS-1] || !(|alu_sum[ACC_BITS-2:WORK_FRAC])) ? s_floor : alu_sum;

  // SEQUENCER
  op_t next_op;

  always_comb begin
    case (op)
      OP_G1:   next_op = OP_G2;
      OP_G2:   next_op = OP_S;
      OP_S:    next_op = OP_KA;
      OP_KA:   next_op = OP_KB;
      OP_KB:   next_op = OP_P11;
      OP_P11:  next_op = OP_P12;
      OP_P12:  next_op = OP_P22;
      OP_P22:  next_op = second ? OP_C : OP_G1;
      OP_C:    next_op = OP_M1A;
      OP_M1A:  next_op = OP_M1B;
      default: next_op = OP_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op <= OP_IDLE;
      phase <= PH_LOAD;
      second <= 1'b0;
      count <= '0;
      gain_done <= 1'b0;
      p11 <= '0;
      p12 <= '0;
      p22 <= '0;
      v1 <= '0;
      v2 <= '0;
      g1 <= '0;
      g2 <= '0;
      k1a <= '0;
      k1b <= '0;
      k2a <= '0;
      k2b <= '0;
      acc <= '0;
      mc <= '0;
      addend <= '0;
      mq <= '0;
      overflow <= 1'b0;
      negative <= 1'b0;
    end else begin
      assert (!(gain_start && op != OP_IDLE));
      gain_done <= 1'b0;
      case (phase)
        PH_LOAD: begin
          if (op == OP_IDLE) begin
            if (gain_start) begin
              p11 <= gain_p[31:0];
              p12 <= gain_p[63:32];
              p22 <= gain_p[95:64];
              v1 <= gain_v1;
              v2 <= gain_v2;
              second <= 1'b0;
              op <= OP_G1;
            end
          end else if (is_divide) begin
            addend <= ACC_BITS'(dividend);
            phase <= PH_ABS;
          end else begin
            mc <= mc_source;
            addend <= y_source;
            acc <= (op == OP_S) ? (ACC_BITS'(1) <<< (WORK_FRAC + SENSE_V_BITS)) : '0;
            mq <= q_source;
            count <= is_long ? 5'(K_BITS) : 5'(SENSE_V_BITS);
            phase <= PH_RUN;
          end
        end

        PH_ABS: begin
          acc <= ACC_BITS'(alu_sum[G_BITS-1:3]);
          mq <= {alu_sum[2:0], {(MQ_BITS-3){1'b0}}};
          negative <= addend[ACC_BITS-1];
          count <= 5'(DIV_STEPS);
          phase <= PH_CHECK;
        end

        PH_CHECK: begin
          overflow <= !alu_sum[ACC_BITS-1];
          phase <= PH_RUN;
        end

        PH_RUN: begin
          if (is_divide) begin
            acc <= alu_sum[ACC_BITS-1] ? shifted : alu_sum;
            mq <= {mq[MQ_BITS-2:0], !alu_sum[ACC_BITS-1]};
          end else begin
            acc <= alu_sum >>> 1;
            mq <= {alu_sum[0], mq[MQ_BITS-1:1]};
          end
          count <= count - 5'd1;
          if (last_step)
            phase <= PH_FINISH;
        end

        PH_FINISH: begin
          case (op)
            OP_G1:  g1 <= alu_sum[G_BITS-1:0];
            OP_G2:  g2 <= alu_sum[G_BITS-1:0];
            OP_S:   mc <= s_clamped;
            OP_KA: begin
              if (second)
                k2a <= alu_sum[K_BITS-1:0];
              else
                k1a <= alu_sum[K_BITS-1:0];
            end
            OP_KB: begin
              if (second)
                k2b <= alu_sum[K_BITS-1:0];
              else
                k1b <= alu_sum[K_BITS-1:0];
            end
            OP_P11: p11 <= saturate_p(alu_sum);
            OP_P12: p12 <= saturate_p(alu_sum);
            OP_P22: begin
              p22 <= saturate_p(alu_sum);
              second <= 1'b1;
            end
            OP_C:   g1 <= alu_sum[G_BITS-1:0];
            OP_M1A: k1a <= saturate_k(alu_sum);
            OP_M1B: begin
              k1b <= saturate_k(alu_sum);
              gain_done <= 1'b1;
            end
            default: begin
            end
          endcase
          op <= next_op;
          phase <= PH_LOAD;
        end

        default: begin
          phase <= PH_LOAD;
        end
      endcase
    end
  end

  // OUTPUTS
  function automatic logic [FOLD_BITS-1:0] fold_round(logic signed [K_BITS-1:0] value);
    logic signed [K_BITS:0] sum;
    logic signed [K_BITS-WORK_FRAC+FOLD_FRAC:0] scaled;
    sum = value + (K_BITS+1)'(1 << (WORK_FRAC - FOLD_FRAC - 1));
    scaled = sum[K_BITS:WORK_FRAC-FOLD_FRAC];
    if (scaled > signed'((K_BITS-WORK_FRAC+FOLD_FRAC+1)'({1'b0, {(FOLD_BITS-1){1'b1}}})))
      return {1'b0, {(FOLD_BITS-1){1'b1}}};
    if (scaled < signed'({{(K_BITS-WORK_FRAC+FOLD_FRAC+1-FOLD_BITS){1'b1}}, 1'b1, {(FOLD_BITS-1){1'b0}}}))
      return {1'b1, {(FOLD_BITS-1){1'b0}}};
    return scaled[FOLD_BITS-1:0];
  endfunction

  assign gain_k = {fold_round(k2b), fold_round(k2a), fold_round(k1b), fold_round(k1a)};
  assign gain_p_new = {p22, p12, p11};

endmodule
