// AXI4 manager port with registered outputs and buffered responses.
module axi_mst
  import ocmp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // READ REQUESTS AND DATA
  input  logic         arq_valid,
  output logic         arq_ready,
  input  logic [3:0]   arq_id,
  input  logic [31:0]  arq_addr,
  input  logic [7:0]   arq_len,
  output logic         rdq_valid,
  input  logic         rdq_ready,
  output logic [3:0]   rdq_id,
  output logic [127:0] rdq_data,
  output logic         rdq_last,

  // WRITE REQUESTS, DATA AND RESPONSES
  input  logic         awq_valid,
  output logic         awq_ready,
  input  logic [3:0]   awq_id,
  input  logic [31:0]  awq_addr,
  input  logic [7:0]   awq_len,
  input  logic         wq_valid,
  output logic         wq_ready,
  input  logic [127:0] wq_data,
  input  logic         wq_last,
  output logic         bq_valid,
  output logic [3:0]   bq_id,

  // AXI4 PORT
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [3:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  output logic         axi_idle,
  output logic         err_axi,
  output logic         wake
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] BURST_INCR = 2'b01;

  assign axi_arsize  = 3'd4;
  assign axi_arburst = BURST_INCR;
  assign axi_awsize  = 3'd4;
  assign axi_awburst = BURST_INCR;
  assign axi_wstrb   = '1;

  // AR: PORT REGISTER AND SKID REGISTER
  logic        ar_skid_v;
  logic [3:0]  ar_skid_id;
  logic [31:0] ar_skid_addr;
  logic [7:0]  ar_skid_len;
  logic        ar_push;
  logic        ar_pop;

  assign arq_ready = !ar_skid_v;
  assign ar_push   = arq_valid && arq_ready;
  assign ar_pop    = axi_arvalid && axi_arready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      ar_skid_v   <= 1'b0;
    end else begin
      if (!axi_arvalid || ar_pop) begin
        axi_arvalid <= ar_skid_v || ar_push;
        ar_skid_v   <= 1'b0;
      end else if (ar_push) begin
        ar_skid_v <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arid   <= '0;
      axi_araddr <= '0;
      axi_arlen  <= '0;
    end else if (!axi_arvalid || ar_pop) begin
      if (ar_skid_v) begin
        axi_arid   <= ar_skid_id;
        axi_araddr <= ar_skid_addr;
        axi_arlen  <= ar_skid_len;
      end else begin
        axi_arid   <= arq_id;
        axi_araddr <= arq_addr;
        axi_arlen  <= arq_len;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_push && !ar_skid_v) begin
      ar_skid_id   <= arq_id;
      ar_skid_addr <= arq_addr;
      ar_skid_len  <= arq_len;
    end
  end

  // AW: PORT REGISTER AND SKID REGISTER
  logic        aw_skid_v;
  logic [3:0]  aw_skid_id;
  logic [31:0] aw_skid_addr;
  logic [7:0]  aw_skid_len;
  logic        aw_push;
  logic        aw_pop;

  assign awq_ready = !aw_skid_v;
  assign aw_push   = awq_valid && awq_ready;
  assign aw_pop    = axi_awvalid && axi_awready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      aw_skid_v   <= 1'b0;
    end else begin
      if (!axi_awvalid || aw_pop) begin
        axi_awvalid <= aw_skid_v || aw_push;
        aw_skid_v   <= 1'b0;
      end else if (aw_push) begin
        aw_skid_v <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awid   <= '0;
      axi_awaddr <= '0;
      axi_awlen  <= '0;
    end else if (!axi_awvalid || aw_pop) begin
      if (aw_skid_v) begin
        axi_awid   <= aw_skid_id;
        axi_awaddr <= aw_skid_addr;
        axi_awlen  <= aw_skid_len;
      end else begin
        axi_awid   <= awq_id;
        axi_awaddr <= awq_addr;
        axi_awlen  <= awq_len;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_push && !aw_skid_v) begin
      aw_skid_id   <= awq_id;
      aw_skid_addr <= awq_addr;
      aw_skid_len  <= awq_len;
    end
  end

  // W: PORT REGISTER
  assign wq_ready = !axi_wvalid || axi_wready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      axi_wlast  <= 1'b0;
    end else if (wq_ready) begin
      axi_wvalid <= wq_valid;
      axi_wlast  <= wq_valid && wq_last;
    end
  end

  always_ff @(posedge clk) begin
    if (wq_ready && wq_valid) begin
      axi_wdata <= wq_data;
    end
  end

  // R: TWO-ENTRY BUFFER, HEAD IN ENTRY 0
  logic         r0_v;
  logic         r1_v;
  logic [3:0]   r0_id;
  logic [3:0]   r1_id;
  logic         r0_last;
  logic         r1_last;
  logic [127:0] r0_data;
  logic [127:0] r1_data;
  logic         r_in;
  logic         r_out;
  logic         r0_load_in;
  logic         r0_load_r1;
  logic         r1_load_in;
  logic [1:0]   r_count_next;

  assign r_in  = axi_rvalid && axi_rready;
  assign r_out = r0_v && rdq_ready;

  assign r0_load_r1 = r_out && r1_v;
  assign r0_load_in = r_in && (!r0_v || (r_out && !r1_v));
  assign r1_load_in = r_in && !r0_load_in;
  assign r_count_next = 2'(r0_v) + 2'(r1_v) + 2'(r_in) - 2'(r_out);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_v       <= 1'b0;
      r1_v       <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      r0_v       <= r_count_next != 2'd0;
      r1_v       <= r_count_next == 2'd2;
      axi_rready <= r_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (r0_load_r1) begin
      r0_id   <= r1_id;
      r0_last <= r1_last;
      r0_data <= r1_data;
    end else if (r0_load_in) begin
      r0_id   <= axi_rid;
      r0_last <= axi_rlast;
      r0_data <= axi_rdata;
    end
    if (r1_load_in) begin
      r1_id   <= axi_rid;
      r1_last <= axi_rlast;
      r1_data <= axi_rdata;
    end
  end

  assign rdq_valid = r0_v;
  assign rdq_id    = r0_id;
  assign rdq_data  = r0_data;
  assign rdq_last  = r0_last;

  // B: ONE REGISTER, ALWAYS TAKEN
  logic       b_v;
  logic [3:0] b_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_v        <= 1'b0;
      b_id       <= '0;
      axi_bready <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_v        <= axi_bvalid && axi_bready;
      b_id       <= axi_bid;
    end
  end

  assign bq_valid = b_v;
  assign bq_id    = b_id;

  // OUTSTANDING TRANSACTIONS AND ERRORS
  logic [5:0] rd_out;
  logic [5:0] wr_out;
  logic       err_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_out <= '0;
      wr_out <= '0;
      err_q  <= 1'b0;
    end else begin
      rd_out <= rd_out + 6'(ar_pop) - 6'(r_in && axi_rlast);
      wr_out <= wr_out + 6'(aw_pop) - 6'(axi_bvalid && axi_bready);
      err_q  <= (r_in && axi_rresp != RESP_OKAY) || (axi_bvalid && axi_bready && axi_bresp != RESP_OKAY);
    end
  end

  assign err_axi  = err_q;
  assign axi_idle = rd_out == 6'd0 && wr_out == 6'd0 && !axi_arvalid && !ar_skid_v
                    && !axi_awvalid && !aw_skid_v && !axi_wvalid && !r0_v && !b_v;
  assign wake     = !axi_idle || err_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(r_in && rd_out == 6'd0))
        else $error("read data with no read outstanding");
      assert (!(axi_bvalid && axi_bready && wr_out == 6'd0))
        else $error("write response with no write outstanding");
      assert (!(rd_out == 6'h3f && ar_pop))
        else $error("read count overflows");
    end
  end

endmodule
