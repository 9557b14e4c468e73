// Stand-in for the gain unit: a fixed delay and the complement of P as the new P.
module mem_gain_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gain_start,
  input  logic [95:0] gain_p,
  output logic        gain_done,
  output logic [95:0] gain_p_new
);

  int unsigned count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= 0;
      gain_done  <= 1'b0;
      gain_p_new <= '0;
    end else begin
      gain_done <= 1'b0;
      if (gain_start) begin
        count <= 12;
        gain_p_new <= ~gain_p;
      end else if (count == 1) begin
        count     <= 0;
        gain_done <= 1'b1;
      end else if (count != 0) begin
        count <= count - 1;
      end
    end
  end

endmodule
