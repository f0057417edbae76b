// ============================================================================
// sft_core_regs.sv
// Core side of the register crossing
// ============================================================================

module sft_core_regs
  import sft_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,

  // Register domain
  input  logic                   axi_phase,
  input  logic                   axi_meter_clear,

  // Partitions
  input  logic [BANKS-1:0][3:0]  sts_trip_max,
  input  logic [BANKS-1:0][7:0]  sts_trip_banks,

  output logic                   meter_clear,
  output logic [BANKS-1:0][3:0]  trip_max,
  output logic [BANKS-1:0][7:0]  trip_banks
);

  logic phase_seen;
  logic phase_before;
  logic clear_seen;

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------
  // The core samples each axi_aclk cycle twice. The register domain toggles
  // axi_phase every cycle, so a change of the sampled phase marks the first
  // sample, and a one-cycle command is taken on that sample alone.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      phase_seen   <= 1'b0;
      phase_before <= 1'b0;
      clear_seen   <= 1'b0;
      meter_clear  <= 1'b0;
    end else begin
      phase_seen   <= axi_phase;
      phase_before <= phase_seen;
      clear_seen   <= axi_meter_clear;
      meter_clear  <= clear_seen & (phase_seen != phase_before);
    end
  end

  // ---------------------------------------------------------------------------
  // Round-trip meters
  // ---------------------------------------------------------------------------
  // Held here so that register reads start from a top register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      trip_max   <= '0;
      trip_banks <= '0;
    end else begin
      trip_max   <= sts_trip_max;
      trip_banks <= sts_trip_banks;
    end
  end

endmodule
