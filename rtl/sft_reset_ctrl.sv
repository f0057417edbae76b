// ============================================================================
// sft_reset_ctrl.sv
// Reset synchronizers, distribution and handshake gates
// ============================================================================

module sft_reset_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axi_aclk,
  input  logic axi_aresetn,
  input  logic test_mode,
  output logic core_reset,
  output logic core_released,
  output logic core_gate,
  output logic core_axi_gate,
  output logic axi_reset,
  output logic axi_reset_early,
  output logic axi_gate
);

  logic core_sync_n;
  logic core_stage;
  logic axi_sync_n;
  logic axi_released;

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------
  sft_reset_sync u_core_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_stage    <= !core_sync_n;
    core_reset    <= core_stage;
    core_released <= !core_reset;
  end

  // The gates fall with the synchronizer output, before the distribution has
  // reached the logic, and rise one cycle after the top's last stage releases,
  // when the partitions' own stage releases.
  assign core_gate = core_sync_n & core_released;

  // The AXI write readies take the core's reset from core_clk registers at
  // axi_aclk edges, so that the register domain's outputs change only at its
  // own edges. They close with the first distribution stage, at the first or
  // second axi_aclk edge after core_rst_n falls, and open with core_released.
  // The core_rst_n pin does not clear this register.
  always_ff @(posedge axi_aclk) begin
    core_axi_gate <= core_released & !core_stage;
  end

  // ---------------------------------------------------------------------------
  // Register domain
  // ---------------------------------------------------------------------------
  sft_reset_sync u_axi_sync (
    .clk        (axi_aclk),
    .rst_n      (axi_aresetn),
    .test_mode  (test_mode),
    .rst_sync_n (axi_sync_n)
  );

  always_ff @(posedge axi_aclk) begin
    axi_reset_early <= !axi_sync_n;
    axi_reset       <= axi_reset_early;
    axi_released    <= !axi_reset;
  end

  assign axi_gate = axi_sync_n & axi_released;

endmodule
