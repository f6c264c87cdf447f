// Reset synchronizer for one clock domain.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released_n;

  // Both edges of the pin pass through the synchronizer. Every flop behind it has a synchronous reset, so
  // assertion needs clock edges anyway, and no asynchronous-reset flop is required.
  cgra_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (rst_pin_n),
    .q  (released_n)
  );

  // Scan controls the reset from the pin in test mode.
  assign rst_sync_n = test_mode ? rst_pin_n : released_n;

endmodule
