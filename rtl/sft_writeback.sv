// ============================================================================
// sft_writeback.sv
// Write-back buffer of the REs in flight
// ============================================================================

module sft_writeback
  import sft_lane_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        shift,
  input  logic        in_valid,
  input  logic [71:0] in_e,
  input  logic [31:0] in_g,
  output logic [71:0] head_e,
  output logic [31:0] head_g,
  output logic [31:0] regen_g,
  output logic        tail_valid,
  output logic [71:0] tail_e
);

  // ---------------------------------------------------------------------------
  // Shift register, once a slot
  // ---------------------------------------------------------------------------
  // e is kept for every entry up to the write, g only up to the regeneration.
  logic        buffer_clk;
  logic        valid  [0:WB_E_INDEX];
  logic [71:0] e_entry[0:WB_E_INDEX];
  logic [31:0] g_entry[0:WB_G_INDEX];

  sft_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (shift || reset),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (reset) begin
      for (int j = 0; j <= WB_E_INDEX; j++) begin
        valid[j] <= 1'b0;
      end
    end else begin
      valid[0] <= in_valid;
      for (int j = 1; j <= WB_E_INDEX; j++) begin
        valid[j] <= valid[j-1];
      end
    end
  end

  always_ff @(posedge buffer_clk) begin
    e_entry[0] <= in_e;
    g_entry[0] <= in_g;
    for (int j = 1; j <= WB_E_INDEX; j++) begin
      e_entry[j] <= e_entry[j-1];
    end
    for (int j = 1; j <= WB_G_INDEX; j++) begin
      g_entry[j] <= g_entry[j-1];
    end
  end

  assign head_e     = e_entry[0];
  assign head_g     = g_entry[0];
  assign regen_g    = g_entry[WB_G_INDEX];
  assign tail_valid = valid[WB_E_INDEX];
  assign tail_e     = e_entry[WB_E_INDEX];

endmodule
