// ============================================================================
// sft_part_tb.sv
// Reset testbench of sft_part status ports
// ============================================================================

`timescale 1ns / 1ps

module sft_part_tb;

import sft_pkg::*;

// ----------------------------------------------------------------------------
// Design ports
// ----------------------------------------------------------------------------
logic                        core_clk;
logic                        ctl_reset;
logic [2:0]                  ctl_part_index;
logic                        ctl_slot_start;
logic [10:0]                 ctl_slot;
logic                        ctl_iter_run;
logic                        ctl_iter_first;
logic                        ctl_iter_last;
logic                        ctl_grid_start;
logic                        ctl_proc_macro;
logic                        ctl_meter_clear;
logic                        lane_req_rd_en;
logic [7:0]                  lane_req_rd_addr;
logic                        lane_req_wr_en;
logic [7:0]                  lane_req_wr_addr;
logic [63:0]                 lane_req_wr_data;
logic [63:0]                 lane_rsp_data;
logic                        bank_req_rd_en;
logic [7:0]                  bank_req_rd_addr;
logic                        bank_req_wr_en;
logic [7:0]                  bank_req_wr_addr;
logic [63:0]                 bank_req_wr_data;
logic [63:0]                 bank_rsp_data;
logic                        grid_wr_en;
logic                        grid_wr_macro;
logic [7:0]                  grid_wr_addr;
logic [63:0]                 grid_wr_data;
logic                        grid_rd_en;
logic                        grid_rd_macro;
logic [7:0]                  grid_rd_addr;
logic [63:0]                 grid_rd_data;
logic                        src_wr_en;
logic [5:0]                  src_wr_addr;
logic [9:0]                  sts_source_id;
logic                        sts_active;
logic [15:0]                 sts_phi;
logic [31:0]                 sts_power;
logic [3:0]                  sts_trip_max;
logic [7:0]                  sts_trip_banks;
logic                        scan_en;
logic                        test_mode;
logic [PART_SCAN_CHAINS-1:0] scan_in;
logic [PART_SCAN_CHAINS-1:0] scan_out;

sft_part dut (
  .core_clk         (core_clk),
  .ctl_reset        (ctl_reset),
  .ctl_part_index   (ctl_part_index),
  .ctl_slot_start   (ctl_slot_start),
  .ctl_slot         (ctl_slot),
  .ctl_iter_run     (ctl_iter_run),
  .ctl_iter_first   (ctl_iter_first),
  .ctl_iter_last    (ctl_iter_last),
  .ctl_grid_start   (ctl_grid_start),
  .ctl_proc_macro   (ctl_proc_macro),
  .ctl_meter_clear  (ctl_meter_clear),
  .lane_req_rd_en   (lane_req_rd_en),
  .lane_req_rd_addr (lane_req_rd_addr),
  .lane_req_wr_en   (lane_req_wr_en),
  .lane_req_wr_addr (lane_req_wr_addr),
  .lane_req_wr_data (lane_req_wr_data),
  .lane_rsp_data    (lane_rsp_data),
  .bank_req_rd_en   (bank_req_rd_en),
  .bank_req_rd_addr (bank_req_rd_addr),
  .bank_req_wr_en   (bank_req_wr_en),
  .bank_req_wr_addr (bank_req_wr_addr),
  .bank_req_wr_data (bank_req_wr_data),
  .bank_rsp_data    (bank_rsp_data),
  .grid_wr_en       (grid_wr_en),
  .grid_wr_macro    (grid_wr_macro),
  .grid_wr_addr     (grid_wr_addr),
  .grid_wr_data     (grid_wr_data),
  .grid_rd_en       (grid_rd_en),
  .grid_rd_macro    (grid_rd_macro),
  .grid_rd_addr     (grid_rd_addr),
  .grid_rd_data     (grid_rd_data),
  .src_wr_en        (src_wr_en),
  .src_wr_addr      (src_wr_addr),
  .sts_source_id    (sts_source_id),
  .sts_active       (sts_active),
  .sts_phi          (sts_phi),
  .sts_power        (sts_power),
  .sts_trip_max     (sts_trip_max),
  .sts_trip_banks   (sts_trip_banks),
  .scan_en          (scan_en),
  .test_mode        (test_mode),
  .scan_in          (scan_in),
  .scan_out         (scan_out)
);

// ----------------------------------------------------------------------------
// Verdict and log
// ----------------------------------------------------------------------------
string  test_name       = "";
bit     failed          = 1'b0;
longint cycle           = 0;
longint watchdog_cycles = 20000;

function automatic void fail(input string reason);
  if (!failed) begin
    failed = 1'b1;
    $display("BENCH FAIL %s: %s", test_name, reason);
  end
  $finish;
endfunction

function automatic void note(input string text);
  $display("[%0d] %s", cycle, text);
endfunction

always @(posedge core_clk)
  cycle <= cycle + 1;

always @(posedge core_clk)
  if (cycle > watchdog_cycles)
    fail($sformatf("watchdog: still running after %0d core cycles", watchdog_cycles));

// ----------------------------------------------------------------------------
// Random numbers
// ----------------------------------------------------------------------------
logic [31:0] random_state = 32'h2545_F491;

function automatic int random_below(input int limit);
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return (limit <= 1) ? 0 : int'(random_state % 32'(limit));
endfunction

function automatic logic [63:0] random_word();
  return {32'(random_below(32'h7FFF_FFFF)), 32'(random_below(32'h7FFF_FFFF))};
endfunction

// ----------------------------------------------------------------------------
// Clock
// ----------------------------------------------------------------------------
real period_ns = 0.0;
int  period_ps = 0;
int  high_ps   = 0;

initial begin
  core_clk = 1'b0;
  if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
    fail("no +period_ns given");
  period_ps = int'(period_ns * 1000.0);
  high_ps   = period_ps / 2;
  forever begin
    #(real'(period_ps - high_ps) / 1000.0);
    core_clk = 1'b1;
    #(real'(high_ps) / 1000.0);
    core_clk = 1'b0;
  end
end

// ----------------------------------------------------------------------------
// Cycle step
// ----------------------------------------------------------------------------
// Inputs change 10 ps after a clock edge, never at it, and outputs are read
// at the same point, so they show the cycle that has just begun.
localparam int DRIVE_PS       = 10;
localparam int SHORTEST_RESET = 6;
localparam int BIND_CYCLES    = 8;

bit     reset_driven   = 1'b1;
bit     reset_before   = 1'b1;
int     reset_left     = 0;
longint release_cycle  = 0;

int     slot_lead      = 0;
int     slot_cycle     = 0;
longint slot_number    = 0;
bit     slot_first     = 1'b0;
bit     grid_wanted    = 1'b0;
bit     iteration_on   = 1'b0;
int     iteration_slot = 0;
bit     next_macro     = 1'b0;
longint bind_cycle     = -1;

bit     expect_inactive = 1'b0;

// The slot sequence follows the top's control, whose registers take the same
// reset stage as ctl_reset. They go idle one cycle after it rises, and the
// first slot start comes three cycles after it falls.
task automatic drive_control();
  ctl_grid_start <= 1'b0;
  slot_first     = 1'b0;

  if (reset_before) begin
    ctl_slot_start <= 1'b0;
    ctl_slot       <= '0;
    ctl_iter_run   <= 1'b0;
    ctl_iter_first <= 1'b0;
    ctl_iter_last  <= 1'b0;
    ctl_proc_macro <= 1'b0;
    iteration_on   = 1'b0;
    next_macro     = 1'b0;
    slot_lead      = 2;
    slot_cycle     = 0;
    slot_number    = -1;
    return;
  end

  if (slot_lead > 0) begin
    slot_lead--;
    ctl_slot_start <= 1'b0;
    return;
  end

  slot_first = (slot_cycle == 0);
  ctl_slot_start <= slot_first;
  slot_cycle = (slot_cycle + 1) % SLOT_CYCLES;
  if (!slot_first)
    return;

  slot_number++;
  if (grid_wanted && (slot_number % 8) == 0) begin
    grid_wanted    = 1'b0;
    iteration_on   = 1'b1;
    iteration_slot = 0;
    bind_cycle     = cycle;
    ctl_grid_start <= 1'b1;
    ctl_iter_run   <= 1'b1;
    ctl_slot       <= '0;
    ctl_iter_first <= 1'b1;
    ctl_iter_last  <= 1'b1;
    ctl_proc_macro <= next_macro;
    next_macro     = !next_macro;
  end else if (iteration_on) begin
    if (iteration_slot == PERIOD_SLOTS - 1) begin
      iteration_on   = 1'b0;
      ctl_iter_run   <= 1'b0;
      ctl_slot       <= '0;
      ctl_iter_first <= 1'b0;
      ctl_iter_last  <= 1'b0;
    end else begin
      iteration_slot++;
      ctl_slot <= 11'(iteration_slot);
    end
  end
endtask

task automatic check_status();
  if (expect_inactive && sts_active !== 1'b0)
    fail($sformatf("sts_active %b with source %0d, %0d cycles after ctl_reset fell, before any grid start",
                   sts_active, sts_source_id, cycle - release_cycle));
endtask

task automatic step();
  @(posedge core_clk);
  #(real'(DRIVE_PS) / 1000.0);
  check_status();

  reset_before = reset_driven;
  if (reset_left > 0) begin
    reset_left--;
    reset_driven = 1'b1;
    if (reset_left == 0)
      release_cycle = cycle + 1;
  end else begin
    reset_driven = 1'b0;
  end
  ctl_reset <= reset_driven;

  src_wr_en   <= 1'b0;
  src_wr_addr <= '0;
  drive_control();
endtask

task automatic steps(input int count);
  repeat (count) step();
endtask

// ----------------------------------------------------------------------------
// Partition reset
// ----------------------------------------------------------------------------
// ctl_reset is held for at least six cycles, as many as the top's
// distribution gives at the minimum core reset. The status must read
// inactive from the cycle in which ctl_reset falls until a grid start binds
// a new set. The task returns in that first cycle.
task automatic pulse_reset(input int length, input string when);
  reset_left      = length;
  expect_inactive = 1'b0;
  while (reset_left > 0)
    step();
  expect_inactive = 1'b1;
  note($sformatf("ctl_reset of %0d cycles %s", length, when));
  step();
endtask

// ----------------------------------------------------------------------------
// Source load and grid start
// ----------------------------------------------------------------------------
// One lane's part of a source frame: the header, then 44 symbol words, in
// cycles that are not the first of a slot.
task automatic load_set(input logic [9:0] source_id, input bit active, input int words = FRAME_LANE_WORDS);
  int word = 0;

  while (word < words) begin
    if (!slot_first) begin
      src_wr_en    <= 1'b1;
      src_wr_addr  <= 6'(word);
      grid_wr_data <= (word == 0) ? {47'h0, active, 6'h0, source_id} : random_word();
      word++;
    end
    step();
  end
  grid_wr_data <= '0;
endtask

// A grid starts only after the previous one has ended.
task automatic bind_set(input logic [9:0] source_id, input bit active, input string what);
  while (iteration_on)
    step();
  grid_wanted = 1'b1;
  while (grid_wanted)
    step();
  expect_inactive = 1'b0;

  repeat (BIND_CYCLES) begin
    if (sts_source_id == source_id && sts_active == active)
      break;
    step();
  end
  if (sts_source_id != source_id || sts_active != active)
    fail($sformatf("%s: sts_source_id %0d sts_active %b, %0d cycles after ctl_grid_start, expected %0d and %b",
                   what, sts_source_id, sts_active, cycle - bind_cycle, source_id, active));
  note($sformatf("%s: source %0d active %b bound", what, source_id, active));
endtask

// ----------------------------------------------------------------------------
// Status after reset
// ----------------------------------------------------------------------------
// Each case binds an active set, loads part or all of the next one and
// resets the partition at a random point of the iteration. The next set is
// loaded from the first cycle in which the partition's own reset stage has
// released, and bound at the next grid start.
task automatic test_status_reset();
  localparam int CASES = 4;
  logic [9:0] source_id;
  logic [9:0] spare_id;
  bit         active;
  int         words;
  int         traffic;

  watchdog_cycles = CASES * 3 * PERIOD_SLOTS * SLOT_CYCLES + 2000;
  ctl_part_index <= 3'(random_below(BANKS));
  pulse_reset(SHORTEST_RESET, "from the start state");
  steps(16 + random_below(64));

  for (int index = 0; index < CASES; index++) begin
    source_id = 10'(1 + random_below(1023));
    load_set(source_id, 1'b1);
    bind_set(source_id, 1'b1, $sformatf("case %0d", index));

    spare_id = source_id ^ 10'(1 + random_below(1023));
    words    = random_below(FRAME_LANE_WORDS + 1);
    traffic  = random_below(PERIOD_SLOTS * SLOT_CYCLES);
    load_set(spare_id, 1'b1, words);
    steps(traffic);
    pulse_reset(SHORTEST_RESET + random_below(4),
                $sformatf("after %0d words of source %0d and %0d cycles of traffic", words, spare_id, traffic));

    // A write in the cycle in which ctl_reset falls is dropped, because the
    // input band is still in reset then. The top cannot send one there
    // either, since its write bus takes the same reset stage.
    step();
    source_id = 10'(random_below(1024));
    active    = (index % 2 == 1);
    load_set(source_id, active);
    bind_set(source_id, active, $sformatf("case %0d after reset", index));
    steps(32 + random_below(256));
  end
endtask

// ----------------------------------------------------------------------------
// Run
// ----------------------------------------------------------------------------
initial begin
  int seed = 1;

  ctl_reset        <= 1'b1;
  ctl_part_index   <= 3'd0;
  ctl_slot_start   <= 1'b0;
  ctl_slot         <= '0;
  ctl_iter_run     <= 1'b0;
  ctl_iter_first   <= 1'b0;
  ctl_iter_last    <= 1'b0;
  ctl_grid_start   <= 1'b0;
  ctl_proc_macro   <= 1'b0;
  ctl_meter_clear  <= 1'b0;
  lane_rsp_data    <= '0;
  bank_req_rd_en   <= 1'b0;
  bank_req_rd_addr <= '0;
  bank_req_wr_en   <= 1'b0;
  bank_req_wr_addr <= '0;
  bank_req_wr_data <= '0;
  grid_wr_en       <= 1'b0;
  grid_wr_macro    <= 1'b0;
  grid_wr_addr     <= '0;
  grid_wr_data     <= '0;
  grid_rd_en       <= 1'b0;
  grid_rd_macro    <= 1'b0;
  grid_rd_addr     <= '0;
  src_wr_en        <= 1'b0;
  src_wr_addr      <= '0;
  scan_en          <= 1'b0;
  test_mode        <= 1'b0;
  scan_in          <= '0;

  if (!$value$plusargs("test=%s", test_name))
    fail("no +test given");
  void'($value$plusargs("seed=%d", seed));
  random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
  if (random_state == 32'h0)
    random_state = 32'h1;

  case (test_name)
    "status_reset": test_status_reset();
    default:        fail($sformatf("unknown test %s", test_name));
  endcase

  if (!failed)
    $display("BENCH PASS");
  $finish;
end

endmodule
