// ============================================================================
// sft_grid_step.sv
// Bank and word of the next RE in FFT order
// ============================================================================

module sft_grid_step
  import sft_pkg::*;
(
  input  logic [7:0] subcarrier,
  input  logic [3:0] symbol,
  input  logic [2:0] bank,
  input  logic [7:0] word,
  output logic [7:0] next_subcarrier,
  output logic [3:0] next_symbol,
  output logic [2:0] next_bank,
  output logic [7:0] next_word,
  output logic       last
);

  localparam int BANK_STEP = SYMBOLS % BANKS;
  localparam int WORD_STEP = SYMBOLS / BANKS;

  logic       symbol_end;
  logic [3:0] bank_sum;
  logic [3:0] following_symbol;

  assign symbol_end       = (subcarrier == 8'(SUBCARRIERS - 1));
  assign last             = symbol_end & (symbol == 4'(SYMBOLS - 1));
  assign bank_sum         = {1'b0, bank} + 4'(BANK_STEP);
  assign following_symbol = symbol + 4'd1;

  // Along a symbol the index n = 13k + l grows by 13
  always_comb begin
    if (symbol_end) begin
      next_subcarrier = '0;
      next_symbol     = following_symbol;
      next_bank       = following_symbol[2:0];
      next_word       = {7'd0, following_symbol[3]};
    end else begin
      next_subcarrier = subcarrier + 8'd1;
      next_symbol     = symbol;
      next_bank       = bank_sum[2:0];
      next_word       = word + 8'(WORD_STEP) + {7'd0, bank_sum[3]};
    end
  end

endmodule
