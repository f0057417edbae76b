// ============================================================================
// sft_drain.sv
// Drain reads and residual stream
// ============================================================================

module sft_drain
  import sft_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   core_gate,

  // Macro states
  input  logic                   drain_macro,
  input  logic                   drain_pending,
  output logic                   drain_begin,
  output logic                   drain_end,

  // Partitions
  output logic [BANKS-1:0]       grid_rd_en,
  output logic                   grid_rd_macro,
  output logic [7:0]             grid_rd_addr,
  input  logic [BANKS-1:0][63:0] grid_rd_data,

  // Residual port
  output logic                   res_out_valid,
  input  logic                   res_out_ready,
  output logic [63:0]            res_out_data,
  output logic                   res_out_first,
  output logic                   res_out_last
);

  // Eight REs in flight cover the loop from a transfer at the port, through
  // the credit count, the read and the OR stage, back to the output register.
  localparam int FIFO_DEPTH  = 8;
  localparam int READ_CYCLES = GRID_RD_LATENCY;

  logic                        active;
  logic                        at_first;
  logic                        issue;
  logic [7:0]                  subcarrier;
  logic [3:0]                  symbol;
  logic [2:0]                  bank;
  logic [7:0]                  word;
  logic [7:0]                  step_subcarrier;
  logic [3:0]                  step_symbol;
  logic [2:0]                  step_bank;
  logic [7:0]                  step_word;
  logic                        step_last;
  logic [3:0]                  outstanding;

  logic [READ_CYCLES:0]        pipe_valid;
  logic [READ_CYCLES:0]        pipe_first;
  logic [READ_CYCLES:0]        pipe_last;
  logic [63:0]                 gathered;
  logic [63:0]                 merged_data;
  logic                        merged_valid;
  logic                        merged_first;
  logic                        merged_last;

  logic [65:0]                 fifo_entry [FIFO_DEPTH];
  logic [2:0]                  write_pointer;
  logic [2:0]                  read_pointer;
  logic [3:0]                  fifo_count;
  logic                        fifo_pop;
  logic                        out_valid;
  logic                        out_fire;

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------
  assign drain_begin = !active & drain_pending;
  assign issue       = active & (outstanding < 4'(FIFO_DEPTH));
  assign drain_end   = issue & step_last;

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

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      active     <= 1'b0;
      at_first   <= 1'b0;
      subcarrier <= '0;
      symbol     <= '0;
      bank       <= '0;
      word       <= '0;
    end else if (drain_begin) begin
      active     <= 1'b1;
      at_first   <= 1'b1;
      subcarrier <= '0;
      symbol     <= '0;
      bank       <= '0;
      word       <= '0;
    end else if (issue) begin
      active     <= !step_last;
      at_first   <= 1'b0;
      subcarrier <= step_subcarrier;
      symbol     <= step_symbol;
      bank       <= step_bank;
      word       <= step_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      grid_rd_en <= '0;
    end else begin
      for (int p = 0; p < BANKS; p++) begin
        grid_rd_en[p] <= issue & (bank == 3'(p));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    grid_rd_macro <= drain_macro;
    grid_rd_addr  <= word;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      outstanding <= '0;
    end else if (issue && !out_fire) begin
      outstanding <= outstanding + 4'd1;
    end else if (out_fire && !issue) begin
      outstanding <= outstanding - 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  // Markers follow the read through the partition, which returns the word
  // three cycles after grid_rd_en and drives zero otherwise.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pipe_valid <= '0;
      pipe_first <= '0;
      pipe_last  <= '0;
    end else begin
      pipe_valid <= {pipe_valid[READ_CYCLES-1:0], issue};
      pipe_first <= {pipe_first[READ_CYCLES-1:0], issue & at_first};
      pipe_last  <= {pipe_last[READ_CYCLES-1:0], issue & step_last};
    end
  end

  always_comb begin
    gathered = '0;
    for (int p = 0; p < BANKS; p++) begin
      gathered = gathered | grid_rd_data[p];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      merged_valid <= 1'b0;
      merged_first <= 1'b0;
      merged_last  <= 1'b0;
    end else begin
      merged_valid <= pipe_valid[READ_CYCLES];
      merged_first <= pipe_first[READ_CYCLES];
      merged_last  <= pipe_last[READ_CYCLES];
    end
  end

  always_ff @(posedge core_clk) begin
    merged_data <= gathered;
  end

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------
  assign fifo_pop = (fifo_count != '0) & (!out_valid | out_fire);

  always_ff @(posedge core_clk) begin
    if (merged_valid) begin
      fifo_entry[write_pointer] <= {merged_first, merged_last, merged_data};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (merged_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (merged_valid && !fifo_pop) begin
        fifo_count <= fifo_count + 4'd1;
      end else if (fifo_pop && !merged_valid) begin
        fifo_count <= fifo_count - 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Residual port
  // ---------------------------------------------------------------------------
  assign res_out_valid = core_gate & out_valid;
  assign out_fire      = res_out_valid & res_out_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_valid     <= 1'b0;
      res_out_first <= 1'b0;
      res_out_last  <= 1'b0;
      res_out_data  <= '0;
    end else if (fifo_pop) begin
      out_valid     <= 1'b1;
      res_out_first <= fifo_entry[read_pointer][65];
      res_out_last  <= fifo_entry[read_pointer][64];
      res_out_data  <= fifo_entry[read_pointer][63:0];
    end else if (out_fire) begin
      out_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // Checks wait for the synchronizer's release as well, because the
  // distributed reset is still unknown at the first edges after power-on.
  always_ff @(posedge core_clk) begin
    if (!core_reset && core_gate) begin
      assert (!merged_valid || fifo_count < 4'(FIFO_DEPTH) || fifo_pop)
        else $error("residual buffer overflow");
    end
  end

endmodule
