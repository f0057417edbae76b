// ============================================================================
// sft_write_bus.sv
// Shared write bus for fill and source load
// ============================================================================

module sft_write_bus
  import sft_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset,

  // Fill
  input  logic                 fill_valid,
  input  logic                 fill_target,
  input  logic [2:0]           fill_bank,
  input  logic [7:0]           fill_word,
  input  logic [63:0]          fill_data,

  // Source load
  input  logic                 load_valid,
  input  logic [2:0]           load_lane,
  input  logic [5:0]           load_addr,
  input  logic [63:0]          load_data,

  // Partitions
  output logic [BANKS-1:0]     grid_wr_en,
  output logic                 grid_wr_macro,
  output logic [7:0]           grid_wr_addr,
  output logic [63:0]          grid_wr_data,
  output logic [BANKS-1:0]     src_wr_en,
  output logic [5:0]           src_wr_addr
);

  // ---------------------------------------------------------------------------
  // Enables
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      grid_wr_en <= '0;
      src_wr_en  <= '0;
    end else begin
      for (int p = 0; p < BANKS; p++) begin
        grid_wr_en[p] <= fill_valid & (fill_bank == 3'(p));
        src_wr_en[p]  <= load_valid & (load_lane == 3'(p));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Address and data
  // ---------------------------------------------------------------------------
  // No reset, since a partition reads these only with an enable
  always_ff @(posedge core_clk) begin
    grid_wr_macro <= fill_target;
    grid_wr_addr  <= fill_word;
    src_wr_addr   <= load_addr;
    grid_wr_data  <= fill_valid ? fill_data : load_data;
  end

endmodule
