// ============================================================================
// sft_ctrl.sv
// Slot timing, iteration sequencing and macro states
// ============================================================================

module sft_ctrl
  import sft_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_gate,

  // Register domain
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_iterations,
  input  logic        axi_reset_early,

  // Units
  input  logic        fill_first,
  input  logic        fill_last,
  input  logic        frame_waiting,
  input  logic        report_empty,
  input  logic        drain_begin,
  input  logic        drain_end,

  // Partitions
  output logic        ctl_slot_start,
  output logic [10:0] ctl_slot,
  output logic        ctl_iter_run,
  output logic        ctl_iter_first,
  output logic        ctl_iter_last,
  output logic        ctl_grid_start,
  output logic        ctl_proc_macro,

  // Schedule and grid
  output logic        slot_start_next,
  output logic [2:0]  slot_mod8,
  output logic        iteration_done,
  output logic        grid_end,
  output logic        grid_busy,
  output logic [2:0]  grid_iterations,
  output logic [31:0] grid_count,

  // Macro states
  output logic        fill_macro,
  output logic [1:0]  macro_free,
  output logic [1:0]  macro_open,
  output logic        drain_macro,
  output logic        drain_pending
);

  // An iteration is done at the first slot start no earlier than its last
  // write at the bank, which comes BANK_REQ_DELAY + 1 cycles after the start
  // of slot 1,743. That is slot 1,746 with two-cycle slots and 1,745 with
  // three.
  localparam int LAST_WRITE_SLOT = ITER_SLOTS + WRITE_LAG_SLOTS - 1;
  localparam int WRITE_CYCLES    = BANK_REQ_DELAY + 1;
  localparam int DONE_SLOT       = LAST_WRITE_SLOT + (WRITE_CYCLES + SLOT_CYCLES - 1) / SLOT_CYCLES;

  typedef enum logic [2:0] {
    MACRO_FREE,
    MACRO_FILLING,
    MACRO_FULL,
    MACRO_PROCESSING,
    MACRO_PROCESSED,
    MACRO_DRAINING
  } macro_state_t;

  logic [1:0]   phase;
  logic         boundary;
  logic         period_end;
  logic         start_allowed;
  logic         grid_start;
  logic [1:0]   iteration;
  logic [1:0]   iteration_total;
  logic [1:0]   next_iteration;
  logic         proc_next;
  macro_state_t macro_state [2];

  // ---------------------------------------------------------------------------
  // Slot phase and count
  // ---------------------------------------------------------------------------
  assign boundary        = (phase == 2'(SLOT_CYCLES - 1));
  assign slot_start_next = boundary;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      phase          <= '0;
      ctl_slot_start <= 1'b0;
      slot_mod8      <= '0;
    end else begin
      ctl_slot_start <= boundary;
      if (boundary) begin
        phase     <= '0;
        slot_mod8 <= slot_mod8 + 3'd1;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grid start
  // ---------------------------------------------------------------------------
  assign period_end = ctl_iter_run & (ctl_slot == 11'(PERIOD_SLOTS - 1));

  // Every condition is a register of this cycle, and the start is decided in
  // the last cycle of a slot so that slot 0 begins on a multiple of 8. A new
  // grid may cut short the gap of the previous grid's last iteration.
  assign start_allowed = !grid_busy
                       & (slot_mod8 == 3'd7)
                       & (macro_state[proc_next] == MACRO_FULL)
                       & frame_waiting
                       & report_empty
                       & cfg_enable
                       & !axi_reset_early;

  assign grid_start = boundary & start_allowed;

  // ---------------------------------------------------------------------------
  // Iteration sequencing
  // ---------------------------------------------------------------------------
  assign next_iteration = iteration + 2'd1;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ctl_iter_run    <= 1'b0;
      ctl_slot        <= '0;
      ctl_iter_first  <= 1'b0;
      ctl_iter_last   <= 1'b0;
      ctl_grid_start  <= 1'b0;
      ctl_proc_macro  <= 1'b0;
      proc_next       <= 1'b0;
      iteration       <= '0;
      iteration_total <= '0;
    end else begin
      ctl_grid_start <= grid_start;
      if (grid_start) begin
        ctl_iter_run    <= 1'b1;
        ctl_slot        <= '0;
        ctl_iter_first  <= 1'b1;
        ctl_iter_last   <= (cfg_iterations == 2'd0);
        ctl_proc_macro  <= proc_next;
        proc_next       <= !proc_next;
        iteration       <= '0;
        iteration_total <= cfg_iterations;
      end else if (boundary && ctl_iter_run) begin
        if (period_end && ctl_iter_last) begin
          ctl_iter_run   <= 1'b0;
          ctl_slot       <= '0;
          ctl_iter_first <= 1'b0;
          ctl_iter_last  <= 1'b0;
        end else if (period_end) begin
          ctl_slot       <= '0;
          ctl_iter_first <= 1'b0;
          ctl_iter_last  <= (next_iteration == iteration_total);
          iteration      <= next_iteration;
        end else begin
          ctl_slot <= ctl_slot + 11'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grid end and count
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      iteration_done <= 1'b0;
      grid_end       <= 1'b0;
      grid_busy      <= 1'b0;
      grid_count     <= '0;
    end else begin
      iteration_done <= boundary & ctl_iter_run & (ctl_slot == 11'(DONE_SLOT - 1));
      grid_end       <= boundary & ctl_iter_run & ctl_iter_last & (ctl_slot == 11'(DONE_SLOT - 1));
      if (grid_start) begin
        grid_busy <= 1'b1;
      end else if (grid_end) begin
        grid_busy <= 1'b0;
      end
      if (grid_end) begin
        grid_count <= grid_count + 32'd1;
      end
    end
  end

  assign grid_iterations = {1'b0, iteration_total} + 3'd1;

  // ---------------------------------------------------------------------------
  // Macro states
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      macro_state[0] <= MACRO_FREE;
      macro_state[1] <= MACRO_FREE;
      fill_macro     <= 1'b0;
      drain_macro    <= 1'b0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (macro_state[m] == MACRO_FREE && fill_first && fill_macro == 1'(m)) begin
          macro_state[m] <= MACRO_FILLING;
        end else if (macro_state[m] == MACRO_FILLING && fill_last && fill_macro == 1'(m)) begin
          macro_state[m] <= MACRO_FULL;
        end else if (macro_state[m] == MACRO_FULL && grid_start && proc_next == 1'(m)) begin
          macro_state[m] <= MACRO_PROCESSING;
        end else if (macro_state[m] == MACRO_PROCESSING && grid_end && ctl_proc_macro == 1'(m)) begin
          macro_state[m] <= MACRO_PROCESSED;
        end else if (macro_state[m] == MACRO_PROCESSED && drain_begin && drain_macro == 1'(m)) begin
          macro_state[m] <= MACRO_DRAINING;
        end else if (macro_state[m] == MACRO_DRAINING && drain_end && drain_macro == 1'(m)) begin
          macro_state[m] <= MACRO_FREE;
        end
      end
      if (fill_last) begin
        fill_macro <= !fill_macro;
      end
      if (drain_end) begin
        drain_macro <= !drain_macro;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_free[m] = (macro_state[m] == MACRO_FREE);
      macro_open[m] = (macro_state[m] == MACRO_FREE) | (macro_state[m] == MACRO_FILLING);
    end
  end

  assign drain_pending = (macro_state[drain_macro] == MACRO_PROCESSED);

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // Checks wait for the synchronizer's release as well, because the
  // distributed reset is still unknown at the first edges after power-on.
  always_ff @(posedge core_clk) begin
    if (!core_reset && core_gate) begin
      assert (!ctl_grid_start || slot_mod8 == 3'd0)
        else $error("grid start off a multiple of 8 slots");
      assert (!fill_first || macro_state[fill_macro] == MACRO_FREE || macro_state[fill_macro] == MACRO_FILLING)
        else $error("fill of a macro that is not free");
      assert (!fill_last || macro_state[fill_macro] == MACRO_FILLING)
        else $error("fill completed on a macro that was not filling");
      assert (!drain_begin || macro_state[drain_macro] == MACRO_PROCESSED)
        else $error("drain of a macro that is not processed");
    end
  end

endmodule
