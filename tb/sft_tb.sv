// ============================================================================
// sft_tb.sv
// Self-checking testbench of sft_top
// ============================================================================

`timescale 1ns / 1ps

module sft_tb;

import sft_pkg::*;

// ----------------------------------------------------------------------------
// Design ports
// ----------------------------------------------------------------------------
logic                       core_clk;
logic                       core_rst_n;
logic                       axi_aclk;
logic                       axi_aresetn;
logic                       grid_in_valid;
logic                       grid_in_ready;
logic [63:0]                grid_in_data;
logic                       grid_in_first;
logic                       src_in_valid;
logic                       src_in_ready;
logic [63:0]                src_in_data;
logic                       src_in_first;
logic                       rpt_out_valid;
logic                       rpt_out_ready;
logic [31:0]                rpt_out_data;
logic                       rpt_out_first;
logic                       rpt_out_last;
logic                       res_out_valid;
logic                       res_out_ready;
logic [63:0]                res_out_data;
logic                       res_out_first;
logic                       res_out_last;
logic                       s_axi_awvalid;
logic                       s_axi_awready;
logic [7:0]                 s_axi_awaddr;
logic                       s_axi_wvalid;
logic                       s_axi_wready;
logic [31:0]                s_axi_wdata;
logic [3:0]                 s_axi_wstrb;
logic                       s_axi_bvalid;
logic                       s_axi_bready;
logic [1:0]                 s_axi_bresp;
logic                       s_axi_arvalid;
logic                       s_axi_arready;
logic [7:0]                 s_axi_araddr;
logic                       s_axi_rvalid;
logic                       s_axi_rready;
logic [31:0]                s_axi_rdata;
logic [1:0]                 s_axi_rresp;
logic                       scan_en;
logic                       test_mode;
logic [ALL_SCAN_CHAINS-1:0] scan_in;
logic [ALL_SCAN_CHAINS-1:0] scan_out;

sft_top dut (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .axi_aclk      (axi_aclk),
  .axi_aresetn   (axi_aresetn),
  .grid_in_valid (grid_in_valid),
  .grid_in_ready (grid_in_ready),
  .grid_in_data  (grid_in_data),
  .grid_in_first (grid_in_first),
  .src_in_valid  (src_in_valid),
  .src_in_ready  (src_in_ready),
  .src_in_data   (src_in_data),
  .src_in_first  (src_in_first),
  .rpt_out_valid (rpt_out_valid),
  .rpt_out_ready (rpt_out_ready),
  .rpt_out_data  (rpt_out_data),
  .rpt_out_first (rpt_out_first),
  .rpt_out_last  (rpt_out_last),
  .res_out_valid (res_out_valid),
  .res_out_ready (res_out_ready),
  .res_out_data  (res_out_data),
  .res_out_first (res_out_first),
  .res_out_last  (res_out_last),
  .s_axi_awvalid (s_axi_awvalid),
  .s_axi_awready (s_axi_awready),
  .s_axi_awaddr  (s_axi_awaddr),
  .s_axi_wvalid  (s_axi_wvalid),
  .s_axi_wready  (s_axi_wready),
  .s_axi_wdata   (s_axi_wdata),
  .s_axi_wstrb   (s_axi_wstrb),
  .s_axi_bvalid  (s_axi_bvalid),
  .s_axi_bready  (s_axi_bready),
  .s_axi_bresp   (s_axi_bresp),
  .s_axi_arvalid (s_axi_arvalid),
  .s_axi_arready (s_axi_arready),
  .s_axi_araddr  (s_axi_araddr),
  .s_axi_rvalid  (s_axi_rvalid),
  .s_axi_rready  (s_axi_rready),
  .s_axi_rdata   (s_axi_rdata),
  .s_axi_rresp   (s_axi_rresp),
  .scan_en       (scan_en),
  .test_mode     (test_mode),
  .scan_in       (scan_in),
  .scan_out      (scan_out)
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
// A bench-owned xorshift, seeded from +seed, so that a run repeats exactly
// whatever seed the simulator itself is given.
logic [31:0] random_state = 32'h2545_F491;

function automatic int random_below(input int limit);
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return (limit <= 1) ? 0 : int'(random_state % 32'(limit));
endfunction

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------
// axi_aclk toggles on every rising edge of core_clk, in the same step, so
// that its rising edges fall on every other core edge.
real period_ns = 0.0;
int  period_ps = 0;
int  high_ps   = 0;

initial begin
  core_clk = 1'b0;
  axi_aclk = 1'b0;
  if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
    fail("no +period_ns given");
  period_ps = int'(period_ns * 1000.0);
  high_ps   = period_ps / 2;
  forever begin
    #(real'(period_ps - high_ps) / 1000.0);
    core_clk = 1'b1;
    axi_aclk = !axi_aclk;
    #(real'(high_ps) / 1000.0);
    core_clk = 1'b0;
  end
end

// ----------------------------------------------------------------------------
// Drive timing
// ----------------------------------------------------------------------------
// Inputs change 10 ps after a clock edge, never at it. Verilator lets clocked
// logic see a bench assignment made at the edge, which would move a transfer
// one cycle ahead of the bench's own count.
localparam int DRIVE_PS = 10;

task automatic delay_ps(input int picoseconds);
  #(real'(picoseconds) / 1000.0);
endtask

task automatic settle();
  delay_ps(DRIVE_PS);
endtask

// ----------------------------------------------------------------------------
// Reset releases
// ----------------------------------------------------------------------------
// A reset reaches the registers of its domain at the fourth edge after its
// pin rises, and its shortest length is 4 cycles of its own clock. A rise is
// kept as the count of core edges before it. A clocked block sees the count
// before its own edge, which is therefore edge cycle + 1 - rise after it.
localparam int RELEASE_EDGES  = 4;
localparam int SHORTEST_RESET = 4;

longint core_rise_cycle = 0;
longint axi_rise_cycle  = 0;

function automatic int edges_after(input longint rise);
  return int'(cycle + 1 - rise);
endfunction

// ----------------------------------------------------------------------------
// Checkers and drivers
// ----------------------------------------------------------------------------
`include "sft_tb_streams.svh"
`include "sft_tb_axi.svh"

// ----------------------------------------------------------------------------
// Schedule figures
// ----------------------------------------------------------------------------
// The next grid starts after the report (up to 17 words) has left, on the
// next multiple of 8 slots, so a grid takes up to 64 cycles beyond its length.
localparam int ITER_BOUND   = (SLOT_CYCLES == 2) ? 3600 : 5400;
localparam int START_MARGIN = 64;

function automatic int single_iteration_cycles();
  return (ITER_SLOTS + WRITE_LAG_SLOTS) * SLOT_CYCLES;
endfunction

function automatic int grid_cycles(input int iterations);
  return PERIOD_SLOTS * (iterations - 1) * SLOT_CYCLES + single_iteration_cycles();
endfunction

// ----------------------------------------------------------------------------
// Common steps
// ----------------------------------------------------------------------------
task automatic core_cycles(input int count);
  repeat (count) @(posedge core_clk);
endtask

// A point in the half cycle that starts `halves` half periods after a rising
// edge of core_clk, kept 20 ps clear of either edge.
function automatic int offset_ps(input int halves);
  return halves * high_ps + 20 + random_below(high_ps - 60);
endfunction

task automatic assert_core_reset();
  core_rst_n <= 1'b0;
  forget_before_core_reset();
endtask

task automatic release_core_reset();
  core_rst_n      <= 1'b1;
  core_rise_cycle = cycle;
endtask

task automatic assert_axi_reset();
  axi_aresetn   <= 1'b0;
  s_axi_awvalid <= 1'b0;
  s_axi_wvalid  <= 1'b0;
  s_axi_arvalid <= 1'b0;
  axi_epoch++;
endtask

task automatic release_axi_reset();
  axi_aresetn    <= 1'b1;
  axi_rise_cycle = cycle;
endtask

task automatic power_on_reset();
  core_cycles(16);
  delay_ps(offset_ps(0));
  release_core_reset();
  release_axi_reset();
  core_cycles(8);
endtask

// Outputs as the simulator starts them, before either reset falls
logic [127:0] start_outputs;

initial begin
  #0.05;
  start_outputs = {s_axi_rdata, rpt_out_data, res_out_data};
end

// Both resets at their minimum length from the simulator's start state. That
// state is random only with +verilator+rand+reset+2, so a start of zeros fails.
task automatic shortest_power_on_reset();
  if (start_outputs == '0)
    fail("outputs start at zero; the run needs +verilator+rand+reset+2 for a random start state");
  note($sformatf("start state: s_axi_rdata 0x%08h rpt_out_data 0x%08h res_out_data 0x%016h", start_outputs[127:96],
                 start_outputs[95:64], start_outputs[63:0]));
  fork
    begin
      delay_ps(SHORTEST_RESET * period_ps);
      release_core_reset();
    end
    begin
      delay_ps(2 * SHORTEST_RESET * period_ps);
      release_axi_reset();
    end
  join
  core_cycles(8);
  expect_register(REG_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "after the shortest power-on reset");
  expect_register(REG_STATUS, 32'hF, 32'h0, "after the shortest power-on reset");
  expect_register(REG_GRID_COUNT, 32'hFFFF_FFFF, 32'h0, "after the shortest power-on reset");
  expect_meters_clear("after the shortest power-on reset");
  note($sformatf("power-on reset of %0d core and %0d axi_aclk cycles from a random start", SHORTEST_RESET,
                 SHORTEST_RESET));
endtask

// With cut_beats set, the last grid is restarted after that many beats of the
// grid before it, which the design must drop.
task automatic send_grids(input int grids, input int cut_beats = 0);
  fork
    begin
      for (int grid = 0; grid < grids; grid++)
        send_frame(grid);
    end
    begin
      for (int grid = 0; grid < grids; grid++) begin
        if (cut_beats > 0 && grid == grids - 1) begin
          send_grid((grid > 0) ? grid - 1 : grid, cut_beats);
          note($sformatf("grid %0d restarted after %0d beats", grid, cut_beats));
        end
        send_grid(grid);
      end
    end
  join
endtask

task automatic wait_status(input int field, input bit value, input int limit, input string when);
  logic [31:0] status;
  longint      start = cycle;
  forever begin
    read_register(REG_STATUS, status);
    if (status[field] == value)
      break;
    if (cycle - start > longint'(limit))
      fail($sformatf("%s: STATUS bit %0d not %0d after %0d cycles (STATUS 0x%08h)", when, field, value, limit, status));
    core_cycles(8);
  end
endtask

task automatic expect_meters_clear(input string when);
  expect_register(REG_ITER_CYCLES, 32'h0000_FFFF, 32'h0, when);
  for (int lane = 0; lane < BANKS; lane++)
    expect_register(REG_TRIP_0 + 8'(4 * lane), 32'h0000_FF0F, 32'h0, when);
endtask

task automatic expect_iteration_meter(input string when);
  logic [31:0] value;
  read_register(REG_ITER_CYCLES, value);
  if (value[15:0] != 16'(single_iteration_cycles()))
    fail($sformatf("ITER_CYCLES %s is %0d, expected %0d (1,744 slots of %0d cycles)", when, value,
                   single_iteration_cycles(), SLOT_CYCLES));
endtask

// The start is seen by polling STATUS, so it lies up to a few reads after the
// real one. A report that comes later than its iteration count allows shows
// a grid that ran more iterations than it was started with, and one that
// comes half a period early a grid that ran fewer.
task automatic expect_grid_length(input longint started, input int iterations, input string what,
                                  input int report = 0);
  longint length   = rpt_start_cycle[report % 16] - started;
  longint shortest = longint'(grid_cycles(iterations) - PERIOD_SLOTS * SLOT_CYCLES / 2);
  if (length > longint'(grid_cycles(iterations) + START_MARGIN) || length < shortest)
    fail($sformatf("%s: report %0d cycles after the start was seen, expected %0d to %0d for %0d iterations",
                   what, length, shortest, grid_cycles(iterations) + START_MARGIN, iterations));
endtask

// ----------------------------------------------------------------------------
// First transfers after a reset
// ----------------------------------------------------------------------------
// The core edge, counted from the rise of the reset pin, at which each port
// first transfers after it, or 0 while none has. Writes count from the later
// of the two pins, and reads from the register reset alone, since a core
// reset does not hold them.
localparam int FIRST_GRID  = 0;
localparam int FIRST_FRAME = 1;
localparam int FIRST_WRITE = 2;
localparam int FIRST_READ  = 3;

int first_edge [4] = '{0, 0, 0, 0};

always @(posedge core_clk) begin
  if (!core_rst_n) begin
    first_edge[FIRST_GRID]  = 0;
    first_edge[FIRST_FRAME] = 0;
  end else begin
    if (first_edge[FIRST_GRID] == 0 && grid_in_valid && grid_in_ready)
      first_edge[FIRST_GRID] = edges_after(core_rise_cycle);
    if (first_edge[FIRST_FRAME] == 0 && src_in_valid && src_in_ready)
      first_edge[FIRST_FRAME] = edges_after(core_rise_cycle);
  end
end

always @(posedge axi_aclk) begin
  if (!core_rst_n || !axi_aresetn)
    first_edge[FIRST_WRITE] = 0;
  else if (first_edge[FIRST_WRITE] == 0 && s_axi_awvalid && s_axi_awready)
    first_edge[FIRST_WRITE] = edges_after((core_rise_cycle > axi_rise_cycle) ? core_rise_cycle : axi_rise_cycle);
  if (!axi_aresetn)
    first_edge[FIRST_READ] = 0;
  else if (first_edge[FIRST_READ] == 0 && s_axi_arvalid && s_axi_arready)
    first_edge[FIRST_READ] = edges_after(axi_rise_cycle);
end

// Latest core edges after the pin rises. The core streams open one edge after
// the release, when the partitions' own stage releases, and the AXI write
// readies 2 to 3 core cycles after it. The register domain opens one
// axi_aclk edge after its release. Each access is taken at the next edge of
// its clock.
localparam int CORE_FIRST_EDGE  = RELEASE_EDGES + 2;
localparam int WRITE_FIRST_EDGE = RELEASE_EDGES + 5;
localparam int AXI_FIRST_EDGE   = 2 * (RELEASE_EDGES + 2);

task automatic expect_first_transfer(input int port, input int latest, input string what);
  longint start = cycle;
  while (first_edge[port] == 0) begin
    @(posedge core_clk);
    if (cycle - start > 400)
      fail($sformatf("%s: not taken within 400 cycles of the reset's release", what));
  end
  if (first_edge[port] > latest)
    fail($sformatf("%s: taken at core edge %0d after the reset pin rose, expected by edge %0d", what,
                   first_edge[port], latest));
endtask

// ----------------------------------------------------------------------------
// Transfers between the clock domains
// ----------------------------------------------------------------------------
// A METER_CLEAR write goes from the register domain to the core and a read of
// GRID_COUNT from the core to the register domain. They start together, and
// the task returns at the edge at which the later one is taken.
logic [31:0] crossing_count    = 32'h0;
bit          crossing_answered = 1'b0;
bit          crossing_finished = 1'b0;
int          crossing_reports  = 0;

task automatic start_crossings();
  longint writes = axi_writes_done;
  longint reads  = axi_reads_accepted;

  crossing_finished = 1'b0;
  fork
    axi_write(REG_METER_CLEAR, 32'h1);
    begin
      axi_read(REG_GRID_COUNT, crossing_count, crossing_answered);
      crossing_finished = 1'b1;
    end
  join_none
  wait (axi_writes_done != writes && axi_reads_accepted != reads);
  crossing_reports = rpt_frames;
endtask

// GRID_COUNT counts a grid before its report is taken, so it leads the
// bench's report count by one at most
task automatic expect_crossing_read(input bit must_answer, input string when);
  longint start = cycle;
  while (!crossing_finished) begin
    @(posedge core_clk);
    if (cycle - start > 400)
      fail($sformatf("read of GRID_COUNT taken before the %s: no end within 400 cycles", when));
  end
  if (must_answer && !crossing_answered)
    fail($sformatf("read of GRID_COUNT taken before the %s got no response", when));
  if (crossing_answered && crossing_count != 32'(crossing_reports) && crossing_count != 32'(crossing_reports + 1))
    fail($sformatf("read of GRID_COUNT taken before the %s returned %0d with %0d reports taken", when,
                   crossing_count, crossing_reports));
endtask

// ----------------------------------------------------------------------------
// Workload
// ----------------------------------------------------------------------------
// Back-to-back grids at full rate. This run gives the activity for power.
task automatic test_workload();
  logic [31:0] value;
  longint      interval;
  longint      longest = 0;

  watchdog_cycles = 3 * grid_cycles(4) + 12000;
  load_case("workload", 3, 4, 8'hFF);
  power_on_reset();

  read_register(REG_SLOT_CYCLES, value);
  $display("FIGURE slot_cycles %0d", value);
  configure(4);
  send_grids(3);
  wait_for_grids(3, 3 * grid_cycles(4) + 8000, "three grids at four iterations");

  read_register(REG_ITER_CYCLES, value);
  value = value & 32'h0000_FFFF;
  $display("FIGURE iteration_cycles %0d", value);
  if (value != 32'(single_iteration_cycles()) || value > 32'(ITER_BOUND))
    fail($sformatf("ITER_CYCLES is %0d, expected %0d and at most %0d", value, single_iteration_cycles(), ITER_BOUND));
  note($sformatf("iteration: %0d cycles, bound %0d", value, ITER_BOUND));

  for (int grid = 1; grid < 3; grid++) begin
    interval = res_start_cycle[grid] - res_start_cycle[grid - 1];
    if (interval < longint'(grid_cycles(4)) || interval > longint'(grid_cycles(4) + START_MARGIN))
      fail($sformatf("grids %0d and %0d start %0d cycles apart, expected %0d to %0d", grid - 1, grid, interval,
                     grid_cycles(4), grid_cycles(4) + START_MARGIN));
    if (interval > longest)
      longest = interval;
  end
  $display("FIGURE grid_cycles %0d", longest);
  note($sformatf("grid throughput: one grid per %0d cycles, %0d without start overhead", longest, grid_cycles(4)));

  expect_register(REG_GRID_COUNT, 32'hFFFF_FFFF, 32'd3, "after three grids");
endtask

// ----------------------------------------------------------------------------
// Single grid, then idle
// ----------------------------------------------------------------------------
task automatic test_single();
  longint     last_beat;
  longint     wait_cycles;
  logic [9:0] changed_id;

  watchdog_cycles = 30000;
  load_case("single", 1, 1, 8'hFF);
  power_on_reset();

  expect_register(REG_STATUS, 32'hF, 32'h0, "after reset");
  configure(1);
  send_frame(0);
  core_cycles(8);
  expect_register(REG_STATUS, 32'hF, 32'h4, "with a frame waiting and no grid");
  send_grid(0);
  last_beat = grid_done_cycle[0];

  // The next frame is restarted after the header of lane 5, which carried
  // another source, while grid 0 is in process. Grid 0 keeps its own source.
  wait_status(STATUS_GRID, 1'b1, 4000, "grid 0 start");
  changed_id = case_frame[5 * FRAME_LANE_WORDS][9:0] ^ 10'h1;
  send_frame(0, 5 * FRAME_LANE_WORDS + 1, 5, changed_id);
  send_frame(0);
  note($sformatf("next frame restarted in mid-grid after lane 5 had source %0d", changed_id));

  while (cycle < last_beat + 20000)
    @(posedge core_clk);

  if (res_frames_total != 1 || res_beats_total != GRID_RES)
    fail($sformatf("%0d residual frames and %0d REs in 20,000 cycles after one grid, expected 1 and %0d",
                   res_frames_total, res_beats_total, GRID_RES));
  if (rpt_frames_total != 1 || rpt_words_total != longint'(report_words[0]))
    fail($sformatf("%0d reports and %0d report words after one grid, expected 1 and %0d",
                   rpt_frames_total, rpt_words_total, report_words[0]));
  wait_cycles = res_start_cycle[0] - last_beat;
  if (wait_cycles < longint'(single_iteration_cycles()))
    fail($sformatf("first residual RE %0d cycles after the last grid beat, before one iteration (%0d) could end",
                   wait_cycles, single_iteration_cycles()));
  note($sformatf("one grid: first residual RE %0d cycles after the last grid beat, nothing after it", wait_cycles));

  expect_register(REG_GRID_COUNT, 32'hFFFF_FFFF, 32'd1, "after one grid");
  expect_iteration_meter("after one grid");
  expect_register(REG_STATUS, 32'hF, 32'h4, "when idle with the next frame waiting");
endtask

// ----------------------------------------------------------------------------
// Fewer sources, source load in mid-grid
// ----------------------------------------------------------------------------
task automatic test_few();
  longint started;

  watchdog_cycles = 2 * grid_cycles(2) + 12000;
  load_case("few", 2, 2, 8'h52);
  alias_source_ids(2);
  power_on_reset();
  configure(2);

  // Inactive lanes 7 and 0 carry IDs of the top group (1,008 to 1,023), and
  // frame 1 is restarted after lane 4 had another source.
  fork
    send_frame(0, FRAME_WORDS, 7, 10'd1021);
    send_grid(0);
  join
  wait_status(STATUS_GRID, 1'b1, 4000, "grid 0 start");
  started = cycle;
  send_frame(1, 4 * FRAME_LANE_WORDS + 1, 4, case_frame[FRAME_WORDS + 4 * FRAME_LANE_WORDS][9:0] ^ 10'h155);
  send_frame(1, FRAME_WORDS, 0, 10'd1008);
  core_cycles(8);
  expect_register(REG_STATUS, 32'h6, 32'h6, "with grid 0 in process and frame 1 loaded");
  note("frame 1 restarted and loaded while grid 0 was in process");
  send_grid(1);
  wait_for_grids(2, 2 * grid_cycles(2) + 6000, "two grids of three sources");
  expect_grid_length(started, 2, "grid 0");
  expect_register(REG_GRID_COUNT, 32'hFFFF_FFFF, 32'd2, "after two grids");
endtask

// ----------------------------------------------------------------------------
// Round-trip probe
// ----------------------------------------------------------------------------
// Every lane must have measured all eight banks, and every lane the same trip.
task automatic expect_trips(input string when, output int longest);
  logic [31:0] value;
  int          trip;
  int          first_trip = -1;

  longest = 0;
  for (int lane = 0; lane < BANKS; lane++) begin
    read_register(REG_TRIP_0 + 8'(4 * lane), value);
    trip = int'(value[3:0]);
    note($sformatf("lane %0d %s: round trip %0d cycles, banks 0x%02h", lane, when, trip, value[15:8]));
    if (value[15:8] != 8'hFF)
      fail($sformatf("TRIP_%0d %s: banks measured 0x%02h, expected 0xFF", lane, when, value[15:8]));
    if (trip < 1 || trip > ROUND_TRIP_CYCLES)
      fail($sformatf("TRIP_%0d %s: round trip %0d cycles, expected 1 to %0d", lane, when, trip, ROUND_TRIP_CYCLES));
    if (first_trip >= 0 && trip != first_trip)
      fail($sformatf("TRIP_%0d %s: round trip %0d cycles, lane 0 measured %0d", lane, when, trip, first_trip));
    if (first_trip < 0)
      first_trip = trip;
    if (trip > longest)
      longest = trip;
  end
endtask

// A METER_CLEAR write whose address and data are taken together at an edge
// E, with s_axi_bready high, and two reads of one meter accepted at E + first
// and E + first + 2. Both read 0, and the response is taken at E + 1.
task automatic clear_then_read(input int first, input logic [7:0] address);
  int waited = 0;

  @(posedge axi_aclk);
  settle();
  s_axi_awaddr  <= REG_METER_CLEAR;
  s_axi_awvalid <= 1'b1;
  s_axi_wdata   <= 32'h1;
  s_axi_wstrb   <= 4'hF;
  s_axi_wvalid  <= 1'b1;
  do
    axi_step(waited, "METER_CLEAR before reads");
  while (!(s_axi_awready && s_axi_wready));
  settle();
  s_axi_awvalid <= 1'b0;
  s_axi_wvalid  <= 1'b0;

  for (int edge_after = 1; edge_after <= first + 3; edge_after++) begin
    if (edge_after == first) begin
      s_axi_araddr  <= address;
      s_axi_arvalid <= 1'b1;
    end
    @(posedge axi_aclk);
    if (edge_after == 1 && !(s_axi_bvalid && s_axi_bready))
      fail("METER_CLEAR response not taken at the edge after the write");
    if ((edge_after == first || edge_after == first + 2) && !s_axi_arready)
      fail($sformatf("read of %s not accepted at edge %0d after METER_CLEAR", register_name(address), edge_after));
    if ((edge_after == first + 1 || edge_after == first + 3) && !(s_axi_rvalid && s_axi_rready))
      fail($sformatf("no read data for %s at edge %0d after METER_CLEAR", register_name(address), edge_after));
    if ((edge_after == first + 1 || edge_after == first + 3) && s_axi_rdata != 32'h0)
      fail($sformatf("%s accepted at edge %0d after METER_CLEAR read 0x%08h, expected 0", register_name(address),
                     edge_after - 1, s_axi_rdata));
    settle();
    if (edge_after == first + 2)
      s_axi_arvalid <= 1'b0;
  end
  note($sformatf("%s read 0 when accepted at edges %0d and %0d after METER_CLEAR", register_name(address), first,
                 first + 2));
endtask

// The probe grid has no active lane, so its residual equals the grid for any
// iteration count. It runs once with one iteration and once with three.
task automatic test_probe();
  int     index;
  int     longest;
  longint started;

  watchdog_cycles = 2 * (BANKS + 1) * (grid_cycles(1) + 5000) + grid_cycles(3) + 12000;
  load_case("probe", 1, 1, 8'h00);
  for (int beat = 0; beat < GRID_RES; beat++) begin
    index = SYMBOLS * (beat % SUBCARRIERS) + beat / SUBCARRIERS;
    if (case_grid[beat][10:0] != {3'(index % BANKS), 8'(index / BANKS)})
      fail($sformatf("probe case, %s: bits 10:0 are 0x%03h, expected bank %0d word %0d", re_name(beat),
                     case_grid[beat][10:0], index % BANKS, index / BANKS));
    if (case_residual[beat] != case_grid[beat])
      fail($sformatf("probe case, %s: residual differs from the grid though no lane is active", re_name(beat)));
  end

  power_on_reset();
  configure(1);
  send_grids(1);
  wait_for_grids(1, grid_cycles(1) + 6000, "probe grid");

  expect_trips("after the probe grid", longest);
  $display("FIGURE round_trip_cycles %0d", longest);
  expect_iteration_meter("after the probe grid");

  clear_then_read(1, REG_ITER_CYCLES);
  expect_meters_clear("after METER_CLEAR");
  note("METER_CLEAR clears ITER_CYCLES and every TRIP register");

  // Reads of each meter at each of the first four edges after a clear, one
  // probe grid before each clear
  for (int round = 1; round < 2 * (BANKS + 1); round++) begin
    send_grids(1);
    wait_for_grids(round + 1, grid_cycles(1) + 6000, "probe grid before a meter clear");
    expect_trips("before a meter clear", longest);
    expect_iteration_meter("before a meter clear");
    clear_then_read(1 + round % 2, (round / 2 == 0) ? REG_ITER_CYCLES : REG_TRIP_0 + 8'(4 * (round / 2 - 1)));
  end
  expect_meters_clear("after the meter clears");
  note($sformatf("ITER_CYCLES and TRIP_0 to TRIP_%0d read 0 at each of the first four edges after a meter clear",
                 BANKS - 1));

  // Three iterations
  configure(3);
  rpt_iterations = 3;
  send_grids(1);
  wait_status(STATUS_GRID, 1'b1, 4000, "start of the probe grid with three iterations");
  started = cycle;
  wait_for_grids(2 * (BANKS + 1) + 1, grid_cycles(3) + 6000, "probe grid with three iterations");
  expect_grid_length(started, 3, "probe grid with three iterations", 2 * (BANKS + 1));
  expect_trips("after the second probe grid", longest);
  expect_iteration_meter("after the probe grid with three iterations");
  expect_register(REG_GRID_COUNT, 32'hFFFF_FFFF, 32'(2 * (BANKS + 1) + 1), "after the probe grids");
  note("probe grid with three iterations: residual unchanged, report header gives 3");
endtask

// ----------------------------------------------------------------------------
// Other cases against the model
// ----------------------------------------------------------------------------
task automatic test_case(input string name, input int grids, input int iterations, input int gaps,
                         input int cut_beats = 0);
  watchdog_cycles = grids * grid_cycles(iterations) + 12000;
  load_case(name, grids, iterations, -1);
  power_on_reset();
  configure(iterations);
  grid_gap_chance  = gaps;
  frame_gap_chance = gaps;
  send_grids(grids, cut_beats);
  wait_for_grids(grids, grids * grid_cycles(iterations) + 8000, $sformatf("case %s", name));
  expect_register(REG_GRID_COUNT, 32'hFFFF_FFFF, 32'(grids), $sformatf("after case %s", name));
endtask

// ----------------------------------------------------------------------------
// Registers
// ----------------------------------------------------------------------------
task automatic test_registers();
  logic [7:0]  unlisted  [4] = '{8'h1C, 8'h40, 8'h5C, 8'hFC};
  logic [7:0]  read_only [7] = '{REG_ID, REG_STATUS, REG_GRID_COUNT, REG_SLOT_CYCLES, REG_ITER_CYCLES, REG_TRIP_0, 8'h3C};
  logic [31:0] values    [6] = '{32'h01, 32'h10, 32'h21, 32'h30, 32'h11, 32'h20};
  int          delays    [6][3] = '{'{0, 0, 0}, '{0, 2, 2}, '{2, 0, 2}, '{0, 0, 1}, '{1, 1, 0}, '{0, 0, 2}};
  logic [31:0] value;
  bit          answered;
  longint      writes;
  longint      responses;

  watchdog_cycles = 10000;
  power_on_reset();

  // Reset values
  expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "after reset");
  expect_register(REG_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "after reset");
  expect_register(REG_STATUS, 32'hF, 32'h0, "after reset");
  expect_register(REG_GRID_COUNT, 32'hFFFF_FFFF, 32'h0, "after reset");
  expect_register(REG_SLOT_CYCLES, 32'hFFFF_FFFF, 32'(SLOT_CYCLES), "after reset");
  expect_meters_clear("after reset");
  note("register reset values");

  // Address bits 1:0 and unlisted addresses
  expect_register(8'h07, CONFIG_FIELDS, CONFIG_RESET, "at 0x07");
  foreach (unlisted[i]) begin
    axi_write(unlisted[i], 32'hFFFF_FFFF);
    expect_register(unlisted[i], 32'hFFFF_FFFF, 32'h0, "after a write");
    expect_register(unlisted[i] | 8'h3, 32'hFFFF_FFFF, 32'h0, "after a write");
  end
  note("unlisted addresses read 0 and ignore writes, address bits 1:0 ignored");

  // Read-only registers
  foreach (read_only[i])
    axi_write(read_only[i], 32'hFFFF_FFFF);
  expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "after a write");
  expect_register(REG_SLOT_CYCLES, 32'hFFFF_FFFF, 32'(SLOT_CYCLES), "after a write");
  expect_register(REG_STATUS, 32'hF, 32'h0, "after a write");
  expect_register(REG_GRID_COUNT, 32'hFFFF_FFFF, 32'h0, "after a write");
  expect_meters_clear("after writes");
  expect_register(REG_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "after writes to other registers");
  note("read-only registers ignore writes");

  // Byte strobes
  axi_write(REG_CONFIG, 32'h21, 4'h0);
  expect_register(REG_CONFIG, CONFIG_FIELDS, CONFIG_RESET, "after a write with no strobe");
  axi_write(REG_CONFIG, 32'hFFFF_FF21, 4'hE);
  expect_register(REG_CONFIG, CONFIG_FIELDS, CONFIG_RESET, "after a write without byte 0");
  axi_write(REG_CONFIG, 32'h21, 4'h1);
  expect_register(REG_CONFIG, CONFIG_FIELDS, 32'h21, "after a write of byte 0");
  note("write strobes honoured per byte");

  // Address and data order
  axi_write(REG_CONFIG, 32'h10, 4'hF, 0, 3);
  expect_register(REG_CONFIG, CONFIG_FIELDS, 32'h10, "after address ahead of data");
  axi_write(REG_CONFIG, 32'h31, 4'hF, 3, 0);
  expect_register(REG_CONFIG, CONFIG_FIELDS, 32'h31, "after data ahead of address");
  note("write address and data taken in either order");

  // Read and write meeting on CONFIG
  foreach (values[i]) begin
    @(posedge axi_aclk);
    fork
      axi_write(REG_CONFIG, values[i], 4'hF, delays[i][0], delays[i][1]);
      axi_read(REG_CONFIG, value, answered, delays[i][2]);
    join
    if (!answered)
      fail("read of CONFIG beside a write got no response");
    expect_register(REG_CONFIG, CONFIG_FIELDS, values[i], "after a read and a write together");
  end
  note($sformatf("reads beside writes on CONFIG: %0d met in one cycle and read the old value", config_meets));

  // A second write waits for the first response
  writes    = axi_writes_done;
  responses = axi_responses;
  axi_b_hold = 1'b1;
  fork
    axi_write(REG_CONFIG, 32'h20);
  join_none
  repeat (12) @(posedge axi_aclk);
  if (!s_axi_bvalid)
    fail("no write response within 12 cycles");
  fork
    axi_write(REG_CONFIG, 32'h11);
  join_none
  repeat (12) @(posedge axi_aclk);
  if (axi_writes_done != writes + 1)
    fail("second write taken while the first response was held");
  axi_b_hold = 1'b0;
  repeat (12) @(posedge axi_aclk);
  if (axi_responses != responses + 2)
    fail($sformatf("%0d of two write responses after the hold", axi_responses - responses));
  expect_register(REG_CONFIG, CONFIG_FIELDS, 32'h11, "after two writes");
  note("second write held back until the first response was taken");

  // Read data held under rready low
  axi_r_hold = 1'b1;
  fork
    begin
      logic [31:0] held_value;
      bit          held_answered;
      axi_read(REG_ID, held_value, held_answered);
      if (!held_answered || held_value != ID_VALUE)
        fail($sformatf("held read of ID returned 0x%08h", held_value));
    end
    begin
      repeat (10) @(posedge axi_aclk);
      axi_r_hold = 1'b0;
    end
  join
  note("read data held until taken");

  axi_write(REG_METER_CLEAR, 32'h1);
  expect_meters_clear("after METER_CLEAR");
endtask

// ----------------------------------------------------------------------------
// Backpressure across a grid boundary
// ----------------------------------------------------------------------------
task automatic test_backpressure();
  longint started;
  longint held;
  longint wait_cycles;

  watchdog_cycles = 2 * grid_cycles(2) + 16000;
  load_case("few", 2, 2, 8'h52);
  power_on_reset();
  configure(2);
  res_busy_chance = 8;
  rpt_busy_chance = 8;

  fork
    send_frame(0);
    send_grid(0);
  join
  wait_status(STATUS_GRID, 1'b1, 4000, "grid 0 start");
  started = cycle;
  fork
    send_frame(1);
    send_grid(1);
  join_none

  // CONFIG written in mid-grid applies to the next grid only
  core_cycles(300);
  axi_write(REG_CONFIG, 32'h31);

  while (cycle < started + longint'(grid_cycles(2)) - 1000)
    @(posedge core_clk);
  res_hold = 1'b1;
  rpt_hold = 1'b1;
  while (!rpt_out_valid) begin
    @(posedge core_clk);
    if (cycle > started + longint'(grid_cycles(2)) + 3000)
      fail("report of grid 0 not offered");
  end
  held = cycle;
  wait_drivers_idle(100, "grid 1 and frame 1");
  core_cycles(1000 + random_below(1000));
  expect_register(REG_STATUS, 32'hE, 32'hC, "with the report held and grid 1 waiting");
  axi_write(REG_CONFIG, 32'h11);
  core_cycles(random_below(500));
  expect_register(REG_STATUS, 32'hE, 32'hC, "with the report held and grid 1 waiting");
  if (res_frames != 0 || rpt_frames != 0)
    fail("output taken while the sinks were held");
  note($sformatf("report and residual held for %0d cycles across the end of grid 0", cycle - held));
  res_hold = 1'b0;
  rpt_hold = 1'b0;

  wait_for_grids(2, 2 * grid_cycles(2) + 8000, "two grids under backpressure");
  wait_cycles = res_valid_cycle[1] - rpt_end_cycle[0];
  if (wait_cycles < longint'(grid_cycles(2)))
    fail($sformatf("residual of grid 1 offered %0d cycles after the last report word of grid 0, before grid 1 could end",
                   wait_cycles));
  note($sformatf("grid 1 waited for the report of grid 0 (residual offered %0d cycles after it)", wait_cycles));
  expect_register(REG_GRID_COUNT, 32'hFFFF_FFFF, 32'd2, "after two grids");
endtask

// ----------------------------------------------------------------------------
// Core reset alone
// ----------------------------------------------------------------------------
// The reset falls after 700 grid beats while the residual of the previous
// grid is leaving, and the FFT and decoder go on streaming through it.
task automatic test_reset_core();
  longint ingest_start;
  longint frame_start;
  int     hold;

  watchdog_cycles = 2 * grid_cycles(1) + 16000;
  load_case("single", 1, 1, 8'hFF);
  shortest_power_on_reset();
  configure(1);
  res_busy_chance = 8;

  send_grids(1);
  while (res_beats_total == 0) begin
    @(posedge core_clk);
    if (cycle > longint'(grid_cycles(1)) + 6000)
      fail("no residual of grid 0");
  end
  expect_register(REG_GRID_COUNT, 32'hFFFF_FFFF, 32'd1, "after grid 0");
  axi_write(REG_CONFIG, 32'h10);

  frame_gap_chance = 14;
  frame_start = frame_words_total;
  fork
    send_frame(0);
  join_none
  while (frame_words_total < frame_start + 20)
    @(posedge core_clk);
  ingest_start = grid_beats_total;
  fork
    send_grid(0);
  join_none
  while (grid_beats_total < ingest_start + 700)
    @(posedge core_clk);
  if (!res_in_frame || frame_drivers == 0)
    fail("core reset not placed in a residual frame with a source frame partly sent");

  delay_ps(offset_ps(0));
  assert_core_reset();
  frame_gap_chance = 0;
  hold = 24 + random_below(16);
  fork
    axi_write(REG_CONFIG, 32'h01);
    begin
      core_cycles(4);
      expect_register(REG_STATUS, 32'h1, 32'h1, "during core reset");
      expect_register(REG_GRID_COUNT, 32'hFFFF_FFFF, 32'h0, "during core reset");
      if (core_rst_n)
        fail("reads meant for the core reset ended after it");
    end
    begin
      core_cycles(hold);
      delay_ps(offset_ps(0));
      release_core_reset();
    end
  join
  note($sformatf("core reset of %0d cycles after 700 grid beats; CONFIG write held through it", hold));

  wait_drivers_idle(4000, "stale grid and frame beats after the core reset");
  core_cycles(8);
  expect_register(REG_STATUS, 32'hF, 32'h0, "after stale beats were discarded");
  expect_register(REG_CONFIG, CONFIG_FIELDS, 32'h01, "after the write held through the core reset");
  expect_meters_clear("after the core reset");
  note("partial grid and frame dropped, beats without first marker discarded");

  res_busy_chance = 0;
  send_grid(0);
  core_cycles(400);
  expect_register(REG_STATUS, 32'h6, 32'h0, "with a grid and no frame after the core reset");
  send_frame(0);
  wait_for_grids(1, grid_cycles(1) + 6000, "grid after the core reset");
  expect_register(REG_GRID_COUNT, 32'hFFFF_FFFF, 32'd1, "after the grid following the core reset");
  expect_iteration_meter("after the grid following the core reset");

  sweep_core_reset();
endtask

// ----------------------------------------------------------------------------
// Core reset alone at minimum length
// ----------------------------------------------------------------------------
// The pin falls in the half cycle `halves` after the transfers and is held
// low for the minimum length. A CONFIG write, and with streams set a grid and
// its frame, wait through the reset.
task automatic pulse_core_reset(input int halves, input bit streams = 1'b0);
  int at = offset_ps(halves);

  delay_ps(at);
  assert_core_reset();
  fork
    axi_write(REG_CONFIG, 32'h01);
  join_none
  if (streams) begin
    fork
      send_frame(0);
      send_grid(0);
    join_none
  end
  delay_ps(SHORTEST_RESET * period_ps);
  release_core_reset();
  note($sformatf("core reset of %0d cycles, %0d ps after the transfers", SHORTEST_RESET, at));
endtask

// Each round leaves traffic at a random point, starts the transfers between
// the clock domains and drops the core reset at the next half-cycle offset
// from them. A last reset, with the streams idle, has a grid and its frame
// taken in the first cycle after it.
task automatic sweep_core_reset();
  localparam int ROUNDS = 6;
  longint responses;

  watchdog_cycles = cycle + ROUNDS * 8000 + grid_cycles(1) + 12000;
  for (int round = 0; round < ROUNDS; round++) begin
    grid_gap_chance  = random_below(6);
    frame_gap_chance = random_below(6);
    res_busy_chance  = random_below(8);
    rpt_busy_chance  = random_below(8);
    traffic_stop     = 1'b0;
    fork
      send_frame(0);
      send_grid(0);
    join_none
    core_cycles(random_below(6500));

    responses = axi_responses;
    start_crossings();
    write_in_core_reset = 1'b0;
    pulse_core_reset(round);
    if (!write_in_core_reset)
      expect_first_transfer(FIRST_WRITE, WRITE_FIRST_EDGE, "CONFIG write held through the core reset");
    expect_crossing_read(1'b1, "core reset");

    traffic_stop = 1'b1;
    wait_drivers_idle(4000, "traffic after the core reset");
    core_cycles(8);
    if (axi_responses != responses + 2)
      fail($sformatf("%0d responses to the METER_CLEAR and CONFIG writes around the core reset",
                     axi_responses - responses));
    expect_register(REG_GRID_COUNT, 32'hFFFF_FFFF, 32'h0, "after the core reset");
    expect_meters_clear("after the core reset");
    expect_register(REG_STATUS, 32'hF, (frame_done_q.size() != 0) ? 32'h4 : 32'h0, "after the core reset");
    expect_register(REG_CONFIG, CONFIG_FIELDS, 32'h01, "after the write held through the core reset");
    if (write_in_core_reset)
      note($sformatf("round %0d: core reset %0d half cycles after the transfers, write taken before the readies fell",
                     round, round));
    else
      note($sformatf("round %0d: core reset %0d half cycles after the transfers, write taken at core edge %0d",
                     round, round, first_edge[FIRST_WRITE]));
  end

  // First cycle after the reset
  traffic_stop     = 1'b0;
  grid_gap_chance  = 0;
  frame_gap_chance = 0;
  res_busy_chance  = 0;
  rpt_busy_chance  = 0;
  start_crossings();
  write_in_core_reset = 1'b0;
  pulse_core_reset(random_below(6), 1'b1);
  expect_first_transfer(FIRST_GRID, CORE_FIRST_EDGE, "first grid beat after the core reset");
  expect_first_transfer(FIRST_FRAME, CORE_FIRST_EDGE, "first frame word after the core reset");
  if (!write_in_core_reset)
    expect_first_transfer(FIRST_WRITE, WRITE_FIRST_EDGE, "CONFIG write held through the core reset");
  expect_crossing_read(1'b1, "core reset");
  note($sformatf("grid and frame taken at core edges %0d and %0d after core_rst_n rose, CONFIG write %s",
                 first_edge[FIRST_GRID], first_edge[FIRST_FRAME],
                 write_in_core_reset ? string'("taken before the readies fell")
                                     : $sformatf("taken at core edge %0d", first_edge[FIRST_WRITE])));
  wait_for_grids(1, grid_cycles(1) + 6000, "grid taken in the first cycle after the core reset");
  expect_register(REG_GRID_COUNT, 32'hFFFF_FFFF, 32'd1, "after the grid taken in the first cycle after the core reset");
  expect_iteration_meter("after the grid taken in the first cycle after the core reset");

  sweep_write_core_reset();
endtask

// ----------------------------------------------------------------------------
// Core reset under an offered write
// ----------------------------------------------------------------------------
// A CONFIG write is offered with both readies high just after an axi_aclk
// edge E0, and core_rst_n falls in the half core cycle `halves` of that AXI
// cycle. No AXI output may change before the next edge E1, which takes the
// write; the readies are low from the second edge after the fall until the
// release, and the write is answered and lands.
task automatic write_meets_core_reset(input int halves, input logic [31:0] value);
  int     waited = 0;
  int     at;
  longint events;

  while (!(s_axi_awready && s_axi_wready && core_rst_n && edges_after(core_rise_cycle) > WRITE_FIRST_EDGE))
    axi_step(waited, "readies before a core reset under a write");
  @(posedge axi_aclk);
  settle();
  if (!(s_axi_awready && s_axi_wready))
    fail("write readies not both high before a core reset under a write");
  s_axi_awaddr  <= REG_CONFIG;
  s_axi_awvalid <= 1'b1;
  s_axi_wdata   <= value;
  s_axi_wstrb   <= 4'hF;
  s_axi_wvalid  <= 1'b1;
  events = axi_output_events;
  at     = offset_ps(halves);
  delay_ps(at - DRIVE_PS);
  assert_core_reset();

  // E1: the write is taken with the readies that the last edge set
  @(posedge axi_aclk);
  if (axi_output_events != events)
    fail($sformatf("AXI output changed between edges when core_rst_n fell %0d ps after the edge", at));
  if (!(s_axi_awready && s_axi_wready))
    fail($sformatf("write offered before core_rst_n fell %0d ps after the edge not taken at the next edge", at));
  settle();
  s_axi_awvalid <= 1'b0;
  s_axi_wvalid  <= 1'b0;

  // E2: the response is taken, and the readies are low from here on
  @(posedge axi_aclk);
  if (!(s_axi_bvalid && s_axi_bready))
    fail("no response at the edge after a write taken as the core reset fell");
  settle();
  if (s_axi_awready || s_axi_wready)
    fail("write readies high after the second axi_aclk edge of a core reset");
  core_cycles(SHORTEST_RESET);
  delay_ps(offset_ps(0));
  release_core_reset();
  expect_register(REG_CONFIG, CONFIG_FIELDS, value, "after a write taken as the core reset fell");
  note($sformatf("core reset %0d ps after a write was offered: write taken at the next edge and answered", at));
endtask

task automatic sweep_write_core_reset();
  watchdog_cycles = cycle + 8 * 400;
  for (int round = 0; round < 8; round++)
    write_meets_core_reset(round % 4, (round % 2 == 0) ? 32'h31 : 32'h20);
endtask

// ----------------------------------------------------------------------------
// Register reset alone
// ----------------------------------------------------------------------------
// A read waits with rready low and a write has its address taken when the
// reset falls in mid-grid. Neither may be answered.
task automatic test_reset_axi();
  longint started;
  int     hold;

  watchdog_cycles = 2 * grid_cycles(2) + 16000;
  load_case("few", 2, 2, 8'h52);
  shortest_power_on_reset();
  configure(2);

  fork
    send_frame(0);
    send_grid(0);
  join
  wait_status(STATUS_GRID, 1'b1, 4000, "grid 0 start");
  started = cycle;
  fork
    send_frame(1);
    send_grid(1);
  join_none
  core_cycles(500 + random_below(2000));

  axi_r_hold = 1'b1;
  fork
    begin
      logic [31:0] dropped_value;
      bit          dropped_answered;
      axi_read(REG_GRID_COUNT, dropped_value, dropped_answered);
      if (dropped_answered)
        fail("read answered across the register reset");
    end
    axi_write(REG_CONFIG, 32'h31, 4'hF, 0, 1000);
  join_none
  repeat (8) @(posedge axi_aclk);
  if (!s_axi_rvalid)
    fail("read data not offered before the register reset");

  hold = 4 + random_below(6);
  delay_ps(offset_ps(0));
  assert_axi_reset();
  delay_ps(2 * hold * period_ps);
  release_axi_reset();
  axi_r_hold = 1'b0;
  @(posedge axi_aclk);
  expect_register(REG_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "in the first cycle after the register reset");
  note($sformatf("register reset of %0d cycles in mid-grid; CONFIG back to 0x%08h", hold, CONFIG_RESET));

  wait_for_grids(1, 2 * grid_cycles(2), "grid 0 across the register reset");
  expect_grid_length(started, 2, "grid 0 across the register reset");
  note("grid 0 completed with the two iterations it started with");

  wait_drivers_idle(100, "grid 1 and frame 1");
  for (int poll = 0; poll < 10; poll++) begin
    core_cycles(200);
    expect_register(REG_STATUS, 32'h6, 32'h4, "with enable cleared by the register reset");
  end
  if (res_frames != 1 || rpt_frames != 1)
    fail("a grid started before enable was written again");
  note("no grid started until enable was written again");

  configure(2);
  wait_for_grids(2, grid_cycles(2) + 6000, "grid 1 after enable");
  expect_register(REG_GRID_COUNT, 32'hFFFF_FFFF, 32'd2, "after two grids");

  sweep_axi_reset();
endtask

// ----------------------------------------------------------------------------
// Register reset alone at minimum length
// ----------------------------------------------------------------------------
task automatic pulse_axi_reset(input int halves);
  int at = offset_ps(halves);

  delay_ps(at);
  assert_axi_reset();
  delay_ps(2 * SHORTEST_RESET * period_ps);
  release_axi_reset();
  note($sformatf("register reset of %0d cycles, %0d ps after the transfers", SHORTEST_RESET, at));
endtask

// Grids of the single case run back to back. Each round waits until a grid
// has ended since the last METER_CLEAR, starts the transfers between the
// clock domains and drops the register reset at the next half-cycle offset
// from them. CONFIG is read and written again in the first cycle after it.
// The core is not reset, so the METER_CLEAR completes, which ITER_CYCLES
// shows unless a grid ended in the meantime.
bit sweep_traffic = 1'b0;

task automatic sweep_axi_reset();
  localparam int ROUNDS = 6;
  logic [31:0] meter;
  logic [31:0] count_before;
  logic [31:0] count_after;
  int          cleared = 0;
  int          reports = rpt_frames;

  watchdog_cycles = cycle + ROUNDS * 8000 + 2 * grid_cycles(1) + 12000;
  load_case("single", 1, 1, 8'hFF);
  configure(1);
  grid_gap_chance  = random_below(4);
  frame_gap_chance = random_below(4);
  res_busy_chance  = random_below(4);
  rpt_busy_chance  = random_below(4);
  sweep_traffic    = 1'b1;
  fork
    while (sweep_traffic) begin
      fork
        send_frame(0);
        send_grid(0);
      join
    end
  join_none

  for (int round = 0; round < ROUNDS; round++) begin
    forever begin
      read_register(REG_ITER_CYCLES, meter);
      if (meter[15:0] != 16'h0)
        break;
      core_cycles(100);
    end
    core_cycles(random_below(4000));
    read_register(REG_GRID_COUNT, count_before);

    start_crossings();
    pulse_axi_reset(round);
    @(posedge axi_aclk);
    fork
      expect_register(REG_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "in the first cycle after the register reset");
      configure(1);
    join
    expect_first_transfer(FIRST_READ, AXI_FIRST_EDGE, "CONFIG read in the first cycle after the register reset");
    expect_first_transfer(FIRST_WRITE, AXI_FIRST_EDGE, "CONFIG write in the first cycle after the register reset");
    expect_crossing_read(1'b0, "register reset");

    read_register(REG_ITER_CYCLES, meter);
    read_register(REG_GRID_COUNT, count_after);
    if (count_after == count_before) begin
      if (meter[15:0] != 16'h0)
        fail($sformatf("ITER_CYCLES is %0d after a METER_CLEAR taken before the register reset", meter[15:0]));
      cleared++;
    end
    note($sformatf("round %0d: register reset %0d half cycles after the transfers, read and write taken at core edges %0d and %0d%s",
                   round, round, first_edge[FIRST_READ], first_edge[FIRST_WRITE],
                   (count_after == count_before) ? string'("") : string'(", a grid ended before ITER_CYCLES was read")));
  end
  if (cleared == 0)
    fail("a grid ended in every round, so no METER_CLEAR across a register reset was checked");

  // The next grid to end after the last reset
  sweep_traffic = 1'b0;
  wait_for_grids(int'(count_after) + 1, 2 * grid_cycles(1) + 6000, "grid after the last register reset");
  read_register(REG_GRID_COUNT, count_after);
  if (count_after != 32'(rpt_frames) && count_after != 32'(rpt_frames + 1))
    fail($sformatf("GRID_COUNT is %0d after %0d reports across the register resets", count_after, rpt_frames));
  note($sformatf("%0d grids across the register resets, METER_CLEAR seen complete in %0d rounds", rpt_frames - reports,
                 cleared));
endtask

// ----------------------------------------------------------------------------
// Both resets at minimum length
// ----------------------------------------------------------------------------
// Each round leaves traffic at a random point, makes a transfer between the
// clock domains and drops both resets at a set half-cycle offset from it,
// one reset up to a cycle after the other.
task automatic pulse_both_resets(input int halves);
  int skew      = random_below(3);
  int core_late = random_below(2);
  int core_at   = offset_ps(halves + (core_late ? skew : 0));
  int axi_at    = offset_ps(halves + (core_late ? 0 : skew));

  note($sformatf("both resets: core %0d ps and register %0d ps after the transfer", core_at, axi_at));
  fork
    begin
      delay_ps(core_at);
      assert_core_reset();
      delay_ps(4 * period_ps);
      release_core_reset();
    end
    begin
      delay_ps(axi_at);
      assert_axi_reset();
      delay_ps(8 * period_ps);
      release_axi_reset();
      @(posedge axi_aclk);
      expect_register(REG_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "in the first cycle after the register reset");
      expect_first_transfer(FIRST_READ, AXI_FIRST_EDGE, "CONFIG read in the first cycle after both resets");
    end
  join
endtask

task automatic test_reset_both();
  localparam int ROUNDS = 12;
  longint count;
  string  transfer;

  watchdog_cycles = ROUNDS * 7500 + grid_cycles(1) + 12000;
  load_case("single", 1, 1, 8'hFF);
  shortest_power_on_reset();

  for (int round = 0; round < ROUNDS; round++) begin
    configure(1);
    grid_gap_chance  = random_below(6);
    frame_gap_chance = random_below(6);
    res_busy_chance  = random_below(8);
    rpt_busy_chance  = random_below(8);
    traffic_stop     = 1'b0;
    fork
      send_frame(0);
      send_grid(0);
    join_none
    core_cycles(random_below(6500));

    if (round < 6) begin
      transfer = "METER_CLEAR";
      count    = axi_writes_done;
      fork
        axi_write(REG_METER_CLEAR, 32'h1);
      join_none
      wait (axi_writes_done != count);
    end else begin
      transfer = "read of ITER_CYCLES";
      count    = axi_reads_accepted;
      fork
        begin
          logic [31:0] crossing_value;
          bit          crossing_answered;
          axi_read(REG_ITER_CYCLES, crossing_value, crossing_answered);
        end
      join_none
      wait (axi_reads_accepted != count);
    end
    pulse_both_resets(round % 6);
    note($sformatf("round %0d: both resets %0d half cycles after a %s", round, round % 6, transfer));

    traffic_stop = 1'b1;
    wait_drivers_idle(4000, "traffic after both resets");
    core_cycles(8);
    expect_register(REG_GRID_COUNT, 32'hFFFF_FFFF, 32'h0, "after both resets");
    expect_meters_clear("after both resets");
    expect_register(REG_STATUS, 32'hF, (frame_done_q.size() != 0) ? 32'h4 : 32'h0, "after both resets");
  end

  // Normal operation, with the grid and frame offered while both resets are low
  traffic_stop     = 1'b0;
  grid_gap_chance  = 0;
  frame_gap_chance = 0;
  res_busy_chance  = 0;
  rpt_busy_chance  = 0;
  core_cycles(1);
  delay_ps(offset_ps(0));
  assert_core_reset();
  assert_axi_reset();
  fork
    send_frame(0);
    send_grid(0);
  join_none
  fork
    begin
      delay_ps(4 * period_ps);
      release_core_reset();
    end
    begin
      delay_ps(8 * period_ps);
      release_axi_reset();
      @(posedge axi_aclk);
      configure(1);
    end
  join
  expect_first_transfer(FIRST_GRID, CORE_FIRST_EDGE, "first grid beat after both resets");
  expect_first_transfer(FIRST_FRAME, CORE_FIRST_EDGE, "first frame word after both resets");
  expect_first_transfer(FIRST_WRITE, AXI_FIRST_EDGE, "CONFIG write in the first cycle after both resets");
  note($sformatf("grid, frame and CONFIG write taken at core edges %0d, %0d and %0d after their resets rose",
                 first_edge[FIRST_GRID], first_edge[FIRST_FRAME], first_edge[FIRST_WRITE]));
  wait_for_grids(1, grid_cycles(1) + 6000, "grid after both resets");
  expect_register(REG_GRID_COUNT, 32'hFFFF_FFFF, 32'd1, "after the grid following both resets");
  expect_iteration_meter("after the grid following both resets");
endtask

// ----------------------------------------------------------------------------
// Run
// ----------------------------------------------------------------------------
initial begin
  int seed = 1;

  core_rst_n    <= 1'b1;
  axi_aresetn   <= 1'b1;
  grid_in_valid <= 1'b0;
  grid_in_data  <= 64'h0;
  grid_in_first <= 1'b0;
  src_in_valid  <= 1'b0;
  src_in_data   <= 64'h0;
  src_in_first  <= 1'b0;
  rpt_out_ready <= 1'b1;
  res_out_ready <= 1'b1;
  s_axi_awvalid <= 1'b0;
  s_axi_awaddr  <= 8'h0;
  s_axi_wvalid  <= 1'b0;
  s_axi_wdata   <= 32'h0;
  s_axi_wstrb   <= 4'h0;
  s_axi_bready  <= 1'b1;
  s_axi_arvalid <= 1'b0;
  s_axi_araddr  <= 8'h0;
  s_axi_rready  <= 1'b1;
  scan_en       <= 1'b0;
  test_mode     <= 1'b0;
  scan_in       <= '0;

  if (!$value$plusargs("test=%s", test_name))
    fail("no +test given");
  void'($value$plusargs("seed=%d", seed));
  random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
  if (random_state == 32'h0)
    random_state = 32'h1;

  // Both resets fall before the first clock edge
  #0.1;
  core_rst_n  <= 1'b0;
  axi_aresetn <= 1'b0;

  case (test_name)
    "workload":     test_workload();
    "single":       test_single();
    "few":          test_few();
    "probe":        test_probe();
    "offsets":      test_case("offsets", 2, 4, 0);
    "drift":        test_case("drift", 2, 2, 3, 700);
    "registers":    test_registers();
    "backpressure": test_backpressure();
    "reset_core":   test_reset_core();
    "reset_axi":    test_reset_axi();
    "reset_both":   test_reset_both();
    default:        fail($sformatf("unknown test %s", test_name));
  endcase

  if (!failed) begin
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
  end
  $finish;
end

endmodule
