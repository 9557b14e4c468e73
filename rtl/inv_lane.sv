// Inversion lane: code = Vth + gain * sqrt(drive), rounded and clamped to 10 bits.
module inv_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [11:0] in_drive,   // linear drive code
  input  logic [11:0] in_vth,     // quarter codes
  input  logic [11:0] in_gain,    // 8 fraction bits
  input  logic        in_sof,
  input  logic        in_eol,

  output logic        out_valid,
  output logic [9:0]  out_code,
  output logic        out_sof,
  output logic        out_eol
);

  localparam int LATENCY = 9;

  // SQRT SEGMENT TABLE
  // Word lengths and coefficients come from the reference model's word-length
  // analysis. Segment s covers normalized drives s*64 to s*64+63, and
  // sqrt = (c0 + (c1 * offset >> 4)) >> 2 with 9 fraction bits. Segments 0 to
  // 15 are reached only by drive 0 and return zero.
  function automatic logic [26:0] segment_coeff(input logic [5:0] segment);
    case (segment)
      6'd16: segment_coeff = {17'd65543, 10'd504};
      6'd17: segment_coeff = {17'd67558, 10'd490};
      6'd18: segment_coeff = {17'd69517, 10'd476};
      6'd19: segment_coeff = {17'd71420, 10'd464};
      6'd20: segment_coeff = {17'd73277, 10'd452};
      6'd21: segment_coeff = {17'd75086, 10'd442};
      6'd22: segment_coeff = {17'd76851, 10'd432};
      6'd23: segment_coeff = {17'd78580, 10'd422};
      6'd24: segment_coeff = {17'd80269, 10'd414};
      6'd25: segment_coeff = {17'd81923, 10'd406};
      6'd26: segment_coeff = {17'd83546, 10'd398};
      6'd27: segment_coeff = {17'd85136, 10'd391};
      6'd28: segment_coeff = {17'd86696, 10'd384};
      6'd29: segment_coeff = {17'd88235, 10'd377};
      6'd30: segment_coeff = {17'd89742, 10'd371};
      6'd31: segment_coeff = {17'd91226, 10'd365};
      6'd32: segment_coeff = {17'd92686, 10'd359};
      6'd33: segment_coeff = {17'd94122, 10'd354};
      6'd34: segment_coeff = {17'd95537, 10'd349};
      6'd35: segment_coeff = {17'd96932, 10'd344};
      6'd36: segment_coeff = {17'd98307, 10'd339};
      6'd37: segment_coeff = {17'd99663, 10'd334};
      6'd38: segment_coeff = {17'd101001, 10'd330};
      6'd39: segment_coeff = {17'd102321, 10'd326};
      6'd40: segment_coeff = {17'd103624, 10'd322};
      6'd41: segment_coeff = {17'd104912, 10'd318};
      6'd42: segment_coeff = {17'd106183, 10'd314};
      6'd43: segment_coeff = {17'd107439, 10'd311};
      6'd44: segment_coeff = {17'd108682, 10'd307};
      6'd45: segment_coeff = {17'd109909, 10'd304};
      6'd46: segment_coeff = {17'd111125, 10'd300};
      6'd47: segment_coeff = {17'd112326, 10'd297};
      6'd48: segment_coeff = {17'd113515, 10'd294};
      6'd49: segment_coeff = {17'd114691, 10'd291};
      6'd50: segment_coeff = {17'd115854, 10'd288};
      6'd51: segment_coeff = {17'd117008, 10'd285};
      6'd52: segment_coeff = {17'd118149, 10'd283};
      6'd53: segment_coeff = {17'd119280, 10'd280};
      6'd54: segment_coeff = {17'd120401, 10'd277};
      6'd55: segment_coeff = {17'd121509, 10'd275};
      6'd56: segment_coeff = {17'd122609, 10'd272};
      6'd57: segment_coeff = {17'd123699, 10'd270};
      6'd58: segment_coeff = {17'd124779, 10'd268};
      6'd59: segment_coeff = {17'd125849, 10'd266};
      6'd60: segment_coeff = {17'd126913, 10'd263};
      6'd61: segment_coeff = {17'd127966, 10'd261};
      6'd62: segment_coeff = {17'd129010, 10'd259};
      6'd63: segment_coeff = {17'd130047, 10'd257};
      default: segment_coeff = '0;
    endcase
  endfunction

  // VALID AND FRAME FLAGS
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] sof_pipe;
  logic [LATENCY-1:0] eol_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      sof_pipe   <= '0;
      eol_pipe   <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
      sof_pipe   <= {sof_pipe[LATENCY-2:0], in_sof};
      eol_pipe   <= {eol_pipe[LATENCY-2:0], in_eol};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_sof   = sof_pipe[LATENCY-1];
  assign out_eol   = eol_pipe[LATENCY-1];

  // STAGE 1: CAPTURE
  // Also the transport stage from the pixel port on the west edge.
  logic [11:0] s1_drive;
  logic [11:0] s1_vth;
  logic [11:0] s1_gain;

  always_ff @(posedge clk) begin
    s1_drive <= in_drive;
    s1_vth   <= in_vth;
    s1_gain  <= in_gain;
  end

  // STAGE 2: NORMALIZE
  // The drive is shifted left by an even count so that one of its top two
  // bits is set, and sqrt(drive) = sqrt(norm) / 2^shift.
  logic [5:0]  pair_set;
  logic [2:0]  shift;
  logic [11:0] norm;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      pair_set[k] = s1_drive[2*k] | s1_drive[2*k+1];
    end
    if (pair_set[5]) begin
      shift = 3'd0;
    end else if (pair_set[4]) begin
      shift = 3'd1;
    end else if (pair_set[3]) begin
      shift = 3'd2;
    end else if (pair_set[2]) begin
      shift = 3'd3;
    end else if (pair_set[1]) begin
      shift = 3'd4;
    end else begin
      shift = 3'd5;
    end
    case (shift)
      3'd0:    norm = s1_drive;
      3'd1:    norm = {s1_drive[9:0], 2'b0};
      3'd2:    norm = {s1_drive[7:0], 4'b0};
      3'd3:    norm = {s1_drive[5:0], 6'b0};
      3'd4:    norm = {s1_drive[3:0], 8'b0};
      default: norm = {s1_drive[1:0], 10'b0};
    endcase
  end

  logic [11:0] s2_norm;
  logic [2:0]  s2_shift;
  logic [12:0] s2_vth;     // Vth plus half a code, for rounding
  logic [11:0] s2_gain;

  always_ff @(posedge clk) begin
    s2_norm  <= norm;
    s2_shift <= shift;
    s2_vth   <= {1'b0, s1_vth} + 13'd2;
    s2_gain  <= s1_gain;
  end

  // STAGE 3: TABLE LOOKUP
  logic [16:0] s3_c0;
  logic [9:0]  s3_c1;
  logic [5:0]  s3_offset;
  logic [2:0]  s3_shift;
  logic [12:0] s3_vth;
  logic [11:0] s3_gain;

  always_ff @(posedge clk) begin
    {s3_c0, s3_c1} <= segment_coeff(s2_norm[11:6]);
    s3_offset      <= s2_norm[5:0];
    s3_shift       <= s2_shift;
    s3_vth         <= s2_vth;
    s3_gain        <= s2_gain;
  end

  // STAGE 4: SLOPE TERM
  logic [15:0] slope_term;

  assign slope_term = s3_c1 * s3_offset;

  logic [16:0] s4_c0;
  logic [11:0] s4_slope;
  logic [2:0]  s4_shift;
  logic [12:0] s4_vth;
  logic [11:0] s4_gain;

  always_ff @(posedge clk) begin
    s4_c0    <= s3_c0;
    s4_slope <= slope_term[15:4];
    s4_shift <= s3_shift;
    s4_vth   <= s3_vth;
    s4_gain  <= s3_gain;
  end

  // STAGE 5: SQUARE ROOT
  logic [16:0] root_sum;

  assign root_sum = s4_c0 + {5'b0, s4_slope};

  logic [14:0] s5_root;    // sqrt(norm), 9 fraction bits
  logic [2:0]  s5_shift;
  logic [12:0] s5_vth;
  logic [11:0] s5_gain;

  always_ff @(posedge clk) begin
    s5_root  <= root_sum[16:2];
    s5_shift <= s4_shift;
    s5_vth   <= s4_vth;
    s5_gain  <= s4_gain;
  end

  // STAGE 6: PARTIAL PRODUCTS
  // The 12 x 15 product is split over two stages: three 12 x 5 products here,
  // their sum in the next stage.
  logic [16:0] s6_part0;
  logic [16:0] s6_part1;
  logic [16:0] s6_part2;
  logic [2:0]  s6_shift;
  logic [12:0] s6_vth;

  always_ff @(posedge clk) begin
    s6_part0 <= s5_gain * s5_root[4:0];
    s6_part1 <= s5_gain * s5_root[9:5];
    s6_part2 <= s5_gain * s5_root[14:10];
    s6_shift <= s5_shift;
    s6_vth   <= s5_vth;
  end

  // STAGE 7: PRODUCT
  logic [26:0] product;

  assign product = {s6_part2, 10'b0} + {5'b0, s6_part1, 5'b0} + {10'b0, s6_part0};

  logic [19:0] s7_product;   // gain * sqrt(norm), 10 fraction bits
  logic [2:0]  s7_shift;
  logic [12:0] s7_vth;

  always_ff @(posedge clk) begin
    s7_product <= product[26:7];
    s7_shift   <= s6_shift;
    s7_vth     <= s6_vth;
  end

  // STAGE 8: DENORMALIZE, ADD VTH, ROUND AND CLAMP
  // Only product bits from 2^-2 up reach the code, since Vth has two fraction bits.
  logic [11:0] product_quarters;
  logic [13:0] sum;          // quarter codes

  always_comb begin
    case (s7_shift)
      3'd0:    product_quarters = s7_product[19:8];
      3'd1:    product_quarters = {1'b0, s7_product[19:9]};
      3'd2:    product_quarters = {2'b0, s7_product[19:10]};
      3'd3:    product_quarters = {3'b0, s7_product[19:11]};
      3'd4:    product_quarters = {4'b0, s7_product[19:12]};
      default: product_quarters = {5'b0, s7_product[19:13]};
    endcase
  end

  assign sum = {2'b0, product_quarters} + {1'b0, s7_vth};

  logic [9:0] s8_code;

  always_ff @(posedge clk) begin
    if (sum[13:12] != 2'b0) begin
      s8_code <= 10'd1023;
    end else begin
      s8_code <= sum[11:2];
    end
  end

  // STAGE 9: TRANSPORT
  // A plain register, placed toward the code register at the east edge.
  always_ff @(posedge clk) begin
    out_code <= s8_code;
  end

endmodule
