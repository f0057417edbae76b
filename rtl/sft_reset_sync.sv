// ============================================================================
// sft_reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module sft_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  sft_sync u_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (released)
  );

  // Test mode holds the reset released so that scan flops are not reset
  // during test.
  assign rst_sync_n = released | test_mode;

endmodule
