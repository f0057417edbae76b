// ============================================================================
// sft_srcload.sv
// Source load port, frame positions and binding
// ============================================================================

module sft_srcload
  import sft_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_gate,

  // Source load port
  input  logic        src_in_valid,
  output logic        src_in_ready,
  input  logic [63:0] src_in_data,
  input  logic        src_in_first,

  // Bus and schedule
  input  logic        fill_valid,
  input  logic        slot_start,
  input  logic        slot_start_next,
  input  logic        grid_start,

  // Source write
  output logic        load_valid,
  output logic [2:0]  load_lane,
  output logic [5:0]  load_addr,
  output logic [63:0] load_data,
  output logic        frame_waiting
);

  logic       ready;
  logic       transfer;
  logic       accept;
  logic       word_last;
  logic       loading;
  logic       complete;
  logic       complete_next;
  logic       entry_valid;
  logic       entry_valid_next;
  logic       entry_last;
  logic       last_written;
  logic [2:0] lane;
  logic [5:0] addr;

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------
  assign src_in_ready = core_gate & ready;
  assign transfer     = src_in_valid & src_in_ready;
  assign accept       = transfer & (src_in_first | loading);
  assign word_last    = !src_in_first
                      & (lane == 3'(BANKS - 1))
                      & (addr == 6'(FRAME_LANE_WORDS - 1));

  // ---------------------------------------------------------------------------
  // Position of the next word
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      loading <= 1'b0;
      lane    <= '0;
      addr    <= '0;
    end else if (accept) begin
      loading <= !word_last;
      if (src_in_first) begin
        lane <= '0;
        addr <= 6'd1;
      end else if (addr == 6'(FRAME_LANE_WORDS - 1)) begin
        lane <= lane + 3'd1;
        addr <= '0;
      end else begin
        addr <= addr + 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word register
  // ---------------------------------------------------------------------------
  // The word waits here for a bus cycle that grid ingest leaves free and that
  // is not the first of a slot, when the lane reads its symbol store.
  assign load_valid       = entry_valid & !fill_valid & !slot_start_next;
  assign entry_valid_next = accept | (entry_valid & !load_valid);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      entry_valid <= 1'b0;
      entry_last  <= 1'b0;
      load_lane   <= '0;
      load_addr   <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      if (accept) begin
        entry_last <= word_last;
        load_lane  <= src_in_first ? 3'd0 : lane;
        load_addr  <= src_in_first ? 6'd0 : addr;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      load_data <= src_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame binding
  // ---------------------------------------------------------------------------
  // A frame counts as waiting from the slot start after its last write, so
  // the lane has taken that word before ctl_grid_start binds the set.
  assign complete_next = (complete & !grid_start) | (accept & word_last);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      complete      <= 1'b0;
      last_written  <= 1'b0;
      frame_waiting <= 1'b0;
    end else begin
      complete <= complete_next;
      if (load_valid && entry_last) begin
        last_written <= 1'b1;
      end else if (slot_start) begin
        last_written <= 1'b0;
      end
      if (grid_start) begin
        frame_waiting <= 1'b0;
      end else if (slot_start && last_written) begin
        frame_waiting <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready <= 1'b1;
    end else begin
      ready <= !entry_valid_next & !complete_next;
    end
  end

endmodule
