// ============================================================================
// sft_lane_pkg.sv
// Lane schedule derived from the slot length
// ============================================================================

package sft_lane_pkg;

  import sft_pkg::*;

  // ---------------------------------------------------------------------------
  // Pipeline depths
  // ---------------------------------------------------------------------------
  // The multiplier takes a fifth stage with three-cycle slots only. With
  // two-cycle slots the estimate would come too late for its own
  // regeneration.
  localparam int CMUL_LATENCY = (SLOT_CYCLES == 3) ? 5 : 4;
  localparam int ROT_LATENCY  = 7;

  // ---------------------------------------------------------------------------
  // CORDIC
  // ---------------------------------------------------------------------------
  localparam int CORDIC_START = 9949;

  function automatic int cordic_atan(input int i);
    case (i)
      0:       return 8192;
      1:       return 4836;
      2:       return 2555;
      3:       return 1297;
      4:       return 651;
      5:       return 326;
      6:       return 163;
      7:       return 81;
      8:       return 41;
      9:       return 20;
      10:      return 10;
      11:      return 5;
      12:      return 3;
      default: return 1;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Multiplier units and spare positions
  // ---------------------------------------------------------------------------
  // Add-back and regeneration of antenna a run on unit a. Correlation uses
  // units 2 and 3 with four multipliers and shares units 0 and 1 with three.
  // Spare positions 0 and 1 take the subcarrier jobs of antennas 0 and 1,
  // and a free position takes a V product of the frequency update. With
  // three multipliers the third cycle of unit 2 stays idle. With four the
  // spare positions take the first cycle of the slot, so that the
  // correlation can follow e by one cycle.
  localparam int EX_COUNT = 2;

  function automatic int corr_unit(input int antenna);
    return (CMULS_PER_LANE == 4) ? 2 + antenna : antenna;
  endfunction

  function automatic int ex_unit(input int position);
    return (CMULS_PER_LANE == 4) ? 2 + position : 2;
  endfunction

  function automatic int ex_phase(input int position);
    return (CMULS_PER_LANE == 4) ? 0 : position;
  endfunction

  localparam int EX_KIND_BITS = 4;
  localparam logic [3:0] KIND_NONE = 4'd0;
  localparam logic [3:0] KIND_F1   = 4'd1;
  localparam logic [3:0] KIND_F2   = 4'd2;
  localparam logic [3:0] KIND_F3   = 4'd3;
  localparam logic [3:0] KIND_F4   = 4'd4;
  localparam logic [3:0] KIND_NORM = 4'd5;
  localparam logic [3:0] KIND_POW  = 4'd6;
  localparam logic [3:0] KIND_V1   = 4'd7;
  localparam logic [3:0] KIND_V2   = 4'd8;

  // ---------------------------------------------------------------------------
  // Cycle of each step, counted from the slot_start cycle of the read slot
  // ---------------------------------------------------------------------------
  // Theta of g is formed in cycle 1 of the read slot and theta of g_prev in
  // cycle 2 of the slot GP_AHEAD slots earlier, so that the rotator takes one
  // angle a cycle and g_prev is ready before the add-back. The add-back
  // starts as soon as A is held. Its result is registered as p when it comes
  // before E_CYCLE, and taken straight from the unit when it comes in
  // E_CYCLE. The correlation takes the first phase after E_CYCLE that its
  // units have free.
  localparam int THETA_G_CYCLE  = 1;
  localparam int THETA_GP_CYCLE = 2;
  localparam int A_READ_CYCLE   = 1;
  localparam int E_CYCLE        = LANE_RSP_DELAY;
  localparam int ADD_BACK_CYCLE = A_READ_CYCLE + 2;
  localparam bit P_REGISTERED   = (ADD_BACK_CYCLE + CMUL_LATENCY < E_CYCLE);
  localparam int WRITE_CYCLE    = WRITE_LAG_SLOTS * SLOT_CYCLES;
  localparam int REGEN_CYCLE    = WRITE_CYCLE - CMUL_LATENCY;
  localparam int COMMIT_CYCLE   = REGEN_CYCLE - 1;

  function automatic int corr_cycle();
    for (int c = E_CYCLE + 1; c <= E_CYCLE + SLOT_CYCLES; c++) begin
      if ((CMULS_PER_LANE == 4) ? (c % SLOT_CYCLES != ex_phase(0))
                                : ((c % SLOT_CYCLES != ADD_BACK_CYCLE % SLOT_CYCLES)
                                   && (c % SLOT_CYCLES != REGEN_CYCLE % SLOT_CYCLES))) begin
        return c;
      end
    end
    return 0;
  endfunction

  localparam int CORR_CYCLE = corr_cycle();
  localparam int Z_CYCLE    = CORR_CYCLE + CMUL_LATENCY;

  localparam int GP_AHEAD = (THETA_GP_CYCLE + ROT_LATENCY - ADD_BACK_CYCLE + SLOT_CYCLES) / SLOT_CYCLES;
  localparam int GP_CYCLE = THETA_GP_CYCLE + ROT_LATENCY - GP_AHEAD * SLOT_CYCLES;

  // The channel store is read in cycle A_READ_CYCLE of a subcarrier's first
  // slot and written in cycle COMMIT_CYCLE of an earlier subcarrier's.
  // Subcarriers start 13 slots apart, or 17 across the four idle indices, so
  // the two meet only at these distances.
  function automatic logic chan_conflict();
    int distance;
    if ((COMMIT_CYCLE - A_READ_CYCLE) % SLOT_CYCLES != 0) begin
      return 1'b0;
    end
    distance = (COMMIT_CYCLE - A_READ_CYCLE) / SLOT_CYCLES;
    return (distance == 0) || (distance == SYMBOLS) || (distance == SYMBOLS + PADDED_RES - GRID_RES);
  endfunction

  // ---------------------------------------------------------------------------
  // Write-back buffer
  // ---------------------------------------------------------------------------
  // Entry j holds the RE read in slot t from cycle E_CYCLE + 1 + j * SLOT_CYCLES
  // for one slot.
  localparam int WB_G_INDEX = (REGEN_CYCLE - E_CYCLE - 1) / SLOT_CYCLES;
  localparam int WB_E_INDEX = (WRITE_CYCLE - E_CYCLE - 1) / SLOT_CYCLES;

  // ---------------------------------------------------------------------------
  // Multiplier jobs of every slot
  // ---------------------------------------------------------------------------
  localparam int ADD_BACK_PHASE = ADD_BACK_CYCLE % SLOT_CYCLES;
  localparam int CORR_PHASE     = CORR_CYCLE % SLOT_CYCLES;
  localparam int REGEN_PHASE    = REGEN_CYCLE % SLOT_CYCLES;

  // ---------------------------------------------------------------------------
  // Subcarrier jobs, in slots after the subcarrier's first read
  // ---------------------------------------------------------------------------
  function automatic int first_slot(input int ready_cycle, input int phase);
    return (ready_cycle - phase + SLOT_CYCLES - 1) / SLOT_CYCLES;
  endfunction

  function automatic int z_ready(input int symbol);
    return Z_CYCLE + 1 + symbol * SLOT_CYCLES;
  endfunction

  localparam int F3_SLOT = first_slot(z_ready(3), ex_phase(0));
  localparam int F4_SLOT = F3_SLOT + 1;
  localparam int F1_SLOT = F3_SLOT + 2;
  localparam int F2_SLOT = F3_SLOT + 3;
  localparam int N_SLOT  = first_slot(z_ready(SYMBOLS - 1), ex_phase(0));
  localparam int H_READY = N_SLOT * SLOT_CYCLES + ex_phase(1) + CMUL_LATENCY + 1;
  localparam int P_SLOT  = first_slot(H_READY, ex_phase(0));

  // Slot of the read stream's descriptor in the cycle before a job at this
  // position and slot, where the job is decoded
  function automatic int ex_depth(input int job_slot, input int position);
    return (job_slot * SLOT_CYCLES + ex_phase(position) - 2) / SLOT_CYCLES;
  endfunction

  function automatic int cycle_depth(input int cycle);
    return (cycle - 1) / SLOT_CYCLES;
  endfunction

  localparam int E_DEPTH      = cycle_depth(E_CYCLE);
  localparam int Z_DEPTH      = cycle_depth(Z_CYCLE);
  localparam int COMMIT_DEPTH = cycle_depth(COMMIT_CYCLE);
  localparam int DESC_DEPTH   = COMMIT_DEPTH + 1;

  // ---------------------------------------------------------------------------
  // Frequency update
  // ---------------------------------------------------------------------------
  // Starts once the last subcarrier of every lane has added its frequency
  // terms. A term is registered before it is added to its sum.
  localparam int LAST_SUBCARRIER_SLOT = ITER_SLOTS - SYMBOLS;
  localparam int S_READY = F2_SLOT * SLOT_CYCLES + ex_phase(1) + CMUL_LATENCY + 2;
  localparam int FREQ_SLOT = LAST_SUBCARRIER_SLOT + (S_READY + SLOT_CYCLES - 1) / SLOT_CYCLES;

endpackage
