// ============================================================================
// sft_ingest.sv
// Grid ingest port and fill positions
// ============================================================================

module sft_ingest
  import sft_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_gate,

  // Grid ingest port
  input  logic        grid_in_valid,
  output logic        grid_in_ready,
  input  logic [63:0] grid_in_data,
  input  logic        grid_in_first,

  // Macro states
  input  logic        fill_macro,
  input  logic [1:0]  macro_free,
  input  logic [1:0]  macro_open,

  // Fill write
  output logic        fill_valid,
  output logic        fill_first,
  output logic        fill_last,
  output logic        fill_target,
  output logic [2:0]  fill_bank,
  output logic [7:0]  fill_word,
  output logic [63:0] fill_data
);

  logic       ready;
  logic       transfer;
  logic       accept;
  logic       beat_last;
  logic       first_taken;
  logic       loading;
  logic       toggle_pending;
  logic       target;
  logic       ready_next;

  logic [7:0] subcarrier;
  logic [3:0] symbol;
  logic [2:0] bank;
  logic [7:0] word;
  logic [7:0] step_subcarrier;
  logic [3:0] step_symbol;
  logic [2:0] step_bank;
  logic [7:0] step_word;
  logic       step_last;

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------
  assign grid_in_ready = core_gate & ready;
  assign transfer      = grid_in_valid & grid_in_ready;
  assign accept        = transfer & (grid_in_first | loading);
  assign beat_last     = !grid_in_first & step_last;
  assign first_taken   = accept & grid_in_first;

  // ---------------------------------------------------------------------------
  // Position of the next beat
  // ---------------------------------------------------------------------------
  sft_grid_step u_step (
    .subcarrier      (subcarrier),
    .symbol          (symbol),
    .bank            (bank),
    .word            (word),
    .next_subcarrier (step_subcarrier),
    .next_symbol     (step_symbol),
    .next_bank       (step_bank),
    .next_word       (step_word),
    .last            (step_last)
  );

  // A first marker always writes beat 0, whose successor is RE (1, 0) at
  // bank 5, word 1.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      loading    <= 1'b0;
      subcarrier <= '0;
      symbol     <= '0;
      bank       <= '0;
      word       <= '0;
    end else if (accept) begin
      loading <= !beat_last;
      if (grid_in_first) begin
        subcarrier <= 8'd1;
        symbol     <= '0;
        bank       <= 3'(SYMBOLS % BANKS);
        word       <= 8'(SYMBOLS / BANKS);
      end else begin
        subcarrier <= step_subcarrier;
        symbol     <= step_symbol;
        bank       <= step_bank;
        word       <= step_word;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  // Control learns of a completed fill one cycle after this register holds
  // it, so until then the fill moves to the other macro here.
  assign toggle_pending = fill_last;
  assign target         = fill_macro ^ toggle_pending;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fill_valid  <= 1'b0;
      fill_first  <= 1'b0;
      fill_last   <= 1'b0;
      fill_target <= 1'b0;
      fill_bank   <= '0;
      fill_word   <= '0;
    end else begin
      fill_valid  <= accept;
      fill_first  <= first_taken;
      fill_last   <= accept & beat_last;
      fill_target <= target;
      fill_bank   <= first_taken ? 3'd0 : bank;
      fill_word   <= first_taken ? 8'd0 : word;
    end
  end

  always_ff @(posedge core_clk) begin
    fill_data <= grid_in_data;
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // A macro freed by the drain is seen a cycle late, which only delays ready.
  // Two last beats never follow each other, so one pending move suffices.
  always_comb begin
    if (toggle_pending || (accept && beat_last)) begin
      ready_next = macro_free[!fill_macro];
    end else begin
      ready_next = macro_open[fill_macro];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready <= 1'b1;
    end else begin
      ready <= ready_next;
    end
  end

endmodule
