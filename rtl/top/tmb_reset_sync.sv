// Core reset synchronizer

module tmb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic released,
  output logic core_rst_n
);

  // Assert at once, release after two edges of clk
  tmb_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Hand the reset to scan in test mode
  assign core_rst_n = test_mode ? rst_n : released;

endmodule
