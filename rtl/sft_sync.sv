// ============================================================================
// sft_sync.sv
// Two-flop synchronizer with asynchronous clear
// ============================================================================

module sft_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  // These and the reset synchronizer's stages are the only flops with an
  // asynchronous clear. They are kept off the scan chains.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      q           <= 1'b0;
    end else begin
      first_stage <= d;
      q           <= first_stage;
    end
  end

endmodule
