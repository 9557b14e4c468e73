// Reset synchronizer with a scan bypass to the reset port.
module rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  sync_cell #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // The tester holds the port inactive while it shifts, so a shifted 0 in the
  // synchronizer cannot reset the domain in the middle of a load.
  assign rst_out_n = test_mode ? rst_n : released;

endmodule
