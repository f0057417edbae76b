// ============================================================================
// sft_lane_ctrl.sv
// Lane slot phases, RE history and job schedule
// ============================================================================

module sft_lane_ctrl
  import sft_pkg::*;
  import sft_lane_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    slot_start,
  input  logic [10:0]             slot,
  input  logic                    iter_run,
  input  logic                    iter_first,
  input  logic                    iter_last,
  input  logic                    grid_start,
  input  logic                    read_valid,
  input  logic                    read_first,
  input  logic [3:0]              read_symbol,
  input  logic [1:0]              v_pending,
  output logic [SLOT_CYCLES-1:0]  phase,
  output logic [SLOT_CYCLES-1:0]  job_phase,
  output logic                    iteration_start,
  output logic                    iteration_first,
  output logic                    gp_load,
  output logic                    freq_start,
  output logic                    grid_bind,
  output logic                    e_strobe,
  output logic                    e_valid,
  output logic                    z_strobe,
  output logic                    z_valid,
  output logic [3:0]              z_symbol,
  output logic                    a_read,
  output logic                    a_capture,
  output logic                    commit,
  output logic [EX_KIND_BITS-1:0] ex_kind       [EX_COUNT],
  output logic [EX_KIND_BITS-1:0] ex_result_kind[EX_COUNT],
  output logic [1:0]              v_take
);

  // ---------------------------------------------------------------------------
  // Slot phase, one strobe per cycle of the slot
  // ---------------------------------------------------------------------------
  logic [SLOT_CYCLES-1:1] phase_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_delay <= '0;
    end else begin
      phase_delay[1] <= slot_start;
      for (int p = 2; p < SLOT_CYCLES; p++) begin
        phase_delay[p] <= phase_delay[p-1];
      end
    end
  end

  assign phase = {phase_delay, slot_start};

  // The multiplier jobs take their phase from a register of their own that
  // expects each slot start from the previous slot, because slot_start
  // reaches every block of the partition. Slots follow each other without a
  // gap, so the two differ only at the first slot start after reset, when no
  // job is due.
  logic start_expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_expected <= 1'b0;
    end else begin
      start_expected <= phase[SLOT_CYCLES-1];
    end
  end

  assign job_phase = {phase_delay, start_expected};

  // ---------------------------------------------------------------------------
  // Iteration events
  // ---------------------------------------------------------------------------
  assign iteration_start = slot_start && iter_run && (slot == 11'd0);
  assign gp_load         = slot_start && iter_run && !iter_last && (slot == 11'(PERIOD_SLOTS - GP_AHEAD));
  assign freq_start      = slot_start && iter_run && (slot == 11'(FREQ_SLOT));
  assign grid_bind            = slot_start && grid_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      iteration_first <= 1'b0;
    end else if (iteration_start) begin
      iteration_first <= iter_first;
    end
  end

  // ---------------------------------------------------------------------------
  // RE history, one entry a slot
  // ---------------------------------------------------------------------------
  // Entry d describes the RE read d slots before the current one. The symbol
  // is kept only as far as the correlation result.
  logic       history_clk;
  logic       history_valid   [0:DESC_DEPTH-1];
  logic       history_first   [0:DESC_DEPTH-1];
  logic [3:0] history_symbol  [0:Z_DEPTH];
  logic       history_valid_q [1:DESC_DEPTH-1];
  logic       history_first_q [1:DESC_DEPTH-1];
  logic [3:0] history_symbol_q[1:Z_DEPTH];

  sft_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (slot_start || reset),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (reset) begin
      for (int d = 1; d < DESC_DEPTH; d++) begin
        history_valid_q[d] <= 1'b0;
        history_first_q[d] <= 1'b0;
      end
      for (int d = 1; d <= Z_DEPTH; d++) begin
        history_symbol_q[d] <= '0;
      end
    end else begin
      for (int d = 1; d < DESC_DEPTH; d++) begin
        history_valid_q[d] <= history_valid[d-1];
        history_first_q[d] <= history_first[d-1];
      end
      for (int d = 1; d <= Z_DEPTH; d++) begin
        history_symbol_q[d] <= history_symbol[d-1];
      end
    end
  end

  assign history_valid[0]  = read_valid;
  assign history_first[0]  = read_first;
  assign history_symbol[0] = read_symbol;

  for (genvar d = 1; d < DESC_DEPTH; d++) begin : g_history
    assign history_valid[d] = history_valid_q[d];
    assign history_first[d] = history_first_q[d];
  end

  for (genvar d = 1; d <= Z_DEPTH; d++) begin : g_history_symbol
    assign history_symbol[d] = history_symbol_q[d];
  end

  // ---------------------------------------------------------------------------
  // Events of every RE
  // ---------------------------------------------------------------------------
  assign e_strobe = phase[E_CYCLE % SLOT_CYCLES];
  assign e_valid  = history_valid[E_DEPTH];
  assign z_strobe = phase[Z_CYCLE % SLOT_CYCLES];
  assign z_valid  = history_valid[Z_DEPTH];
  assign z_symbol = history_symbol[Z_DEPTH];
  assign a_read   = phase[A_READ_CYCLE % SLOT_CYCLES] && history_first[cycle_depth(A_READ_CYCLE)];
  assign commit   = phase[COMMIT_CYCLE % SLOT_CYCLES] && history_first[COMMIT_DEPTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      a_capture <= 1'b0;
    end else begin
      a_capture <= a_read;
    end
  end

  // ---------------------------------------------------------------------------
  // Spare multiplier positions
  // ---------------------------------------------------------------------------
  // Subcarrier jobs sit at fixed slots after the subcarrier's first read, all
  // within 12 slots, so jobs of two subcarriers never meet. A free position
  // takes a pending V product. Each job is decoded in the cycle before it
  // runs, so the operand selection starts from a register.
  logic [EX_KIND_BITS-1:0] subcarrier_kind[EX_COUNT];
  logic [EX_KIND_BITS-1:0] next_kind      [EX_COUNT];
  logic [EX_KIND_BITS-1:0] kind_delay     [EX_COUNT][CMUL_LATENCY];

  for (genvar x = 0; x < EX_COUNT; x++) begin : g_position
    if (x < 2) begin : g_subcarrier_jobs
      always_comb begin
        if (history_first[ex_depth(F3_SLOT, x)]) begin
          subcarrier_kind[x] = KIND_F3;
        end else if (history_first[ex_depth(F4_SLOT, x)]) begin
          subcarrier_kind[x] = KIND_F4;
        end else if (history_first[ex_depth(F1_SLOT, x)]) begin
          subcarrier_kind[x] = KIND_F1;
        end else if (history_first[ex_depth(F2_SLOT, x)]) begin
          subcarrier_kind[x] = KIND_F2;
        end else if (history_first[ex_depth(N_SLOT, x)]) begin
          subcarrier_kind[x] = KIND_NORM;
        end else if (history_first[ex_depth(P_SLOT, x)]) begin
          subcarrier_kind[x] = KIND_POW;
        end else begin
          subcarrier_kind[x] = KIND_NONE;
        end
      end
    end else begin : g_spare
      assign subcarrier_kind[x] = KIND_NONE;
    end
  end

  always_comb begin
    logic [1:0] left;
    left   = v_pending;
    v_take = '0;
    for (int x = 0; x < EX_COUNT; x++) begin
      next_kind[x] = KIND_NONE;
      if (phase[(ex_phase(x) + SLOT_CYCLES - 1) % SLOT_CYCLES]) begin
        next_kind[x] = subcarrier_kind[x];
        if (subcarrier_kind[x] == KIND_NONE) begin
          if (left[0]) begin
            next_kind[x] = KIND_V1;
            left[0]      = 1'b0;
            v_take[0]    = 1'b1;
          end else if (left[1]) begin
            next_kind[x] = KIND_V2;
            left[1]      = 1'b0;
            v_take[1]    = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int x = 0; x < EX_COUNT; x++) begin
        ex_kind[x] <= KIND_NONE;
        for (int s = 0; s < CMUL_LATENCY; s++) begin
          kind_delay[x][s] <= KIND_NONE;
        end
      end
    end else begin
      for (int x = 0; x < EX_COUNT; x++) begin
        ex_kind[x]       <= next_kind[x];
        kind_delay[x][0] <= ex_kind[x];
        for (int s = 1; s < CMUL_LATENCY; s++) begin
          kind_delay[x][s] <= kind_delay[x][s-1];
        end
      end
    end
  end

  for (genvar x = 0; x < EX_COUNT; x++) begin : g_result
    assign ex_result_kind[x] = kind_delay[x][CMUL_LATENCY-1];
  end

endmodule
