// ============================================================================
// sft_fourstate_tb.sv
// Four-state power-on run of sft_top
// ============================================================================

`timescale 1ns / 1ps

module sft_fourstate_tb;

import sft_pkg::*;

localparam real PERIOD_NS = 0.888;

// ----------------------------------------------------------------------------
// Design ports
// ----------------------------------------------------------------------------
logic                       core_clk      = 1'b0;
logic                       core_rst_n    = 1'b0;
logic                       axi_aclk      = 1'b0;
logic                       axi_aresetn   = 1'b0;
logic                       grid_in_valid = 1'b0;
logic                       grid_in_ready;
logic [63:0]                grid_in_data  = 64'h0;
logic                       grid_in_first = 1'b0;
logic                       src_in_valid  = 1'b0;
logic                       src_in_ready;
logic [63:0]                src_in_data   = 64'h0;
logic                       src_in_first  = 1'b0;
logic                       rpt_out_valid;
logic                       rpt_out_ready = 1'b1;
logic [31:0]                rpt_out_data;
logic                       rpt_out_first;
logic                       rpt_out_last;
logic                       res_out_valid;
logic                       res_out_ready = 1'b1;
logic [63:0]                res_out_data;
logic                       res_out_first;
logic                       res_out_last;
logic                       s_axi_awvalid = 1'b0;
logic                       s_axi_awready;
logic [7:0]                 s_axi_awaddr  = 8'h0;
logic                       s_axi_wvalid  = 1'b0;
logic                       s_axi_wready;
logic [31:0]                s_axi_wdata   = 32'h0;
logic [3:0]                 s_axi_wstrb   = 4'h0;
logic                       s_axi_bvalid;
logic                       s_axi_bready  = 1'b1;
logic [1:0]                 s_axi_bresp;
logic                       s_axi_arvalid = 1'b0;
logic                       s_axi_arready;
logic [7:0]                 s_axi_araddr  = 8'h0;
logic                       s_axi_rvalid;
logic                       s_axi_rready  = 1'b1;
logic [31:0]                s_axi_rdata;
logic [1:0]                 s_axi_rresp;
logic                       scan_en       = 1'b0;
logic                       test_mode     = 1'b0;
logic [ALL_SCAN_CHAINS-1:0] scan_in       = '0;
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
// Clocks
// ----------------------------------------------------------------------------
// axi_aclk toggles with every rising edge of core_clk, so the two rising
// edges are aligned at 2:1.
always begin
  #(PERIOD_NS / 2.0);
  core_clk = 1'b1;
  axi_aclk = !axi_aclk;
  #(PERIOD_NS / 2.0);
  core_clk = 1'b0;
end

// ----------------------------------------------------------------------------
// Verdict
// ----------------------------------------------------------------------------
integer cycle    = 0;
integer failures = 0;

task automatic fail(input string reason);
  failures = failures + 1;
  $display("FOURSTATE FAIL [%0d] %s", cycle, reason);
  if (failures >= 20) begin
    $display("FOURSTATE FAIL: stopped after %0d failures", failures);
    $finish;
  end
endtask

always @(posedge core_clk)
  cycle <= cycle + 1;

// ----------------------------------------------------------------------------
// Unknown control outputs
// ----------------------------------------------------------------------------
// An XOR reduction is unknown when any bit is X or Z. It stands in for
// $isunknown, which Icarus 13 answered with 1 for a known concatenation of
// these outputs.
function automatic bit unknown(input logic [255:0] value);
  return (^value) === 1'bx;
endfunction

// Each domain is checked from the fifth rising edge of its own clock after its
// reset pin rises (two synchronizer stages, two distribution stages), at the
// falling edge of core_clk. The AXI outputs wait for both domains, because the
// write readies follow the core's release too. Data outputs are checked
// whenever they are valid.
integer core_edges = 0;
integer axi_edges  = 0;

always @(posedge core_clk)
  if (core_rst_n && core_edges < 5)
    core_edges <= core_edges + 1;

always @(posedge axi_aclk)
  if (axi_aresetn && axi_edges < 5)
    axi_edges <= axi_edges + 1;

always @(negedge core_clk) begin
  if (core_edges >= 5) begin
    if (unknown({grid_in_ready, src_in_ready, rpt_out_valid, rpt_out_first, rpt_out_last,
                 res_out_valid, res_out_first, res_out_last}))
      fail($sformatf("core control output unknown: grid_in_ready %b src_in_ready %b rpt_out_valid %b first %b last %b res_out_valid %b first %b last %b",
                     grid_in_ready, src_in_ready, rpt_out_valid, rpt_out_first, rpt_out_last,
                     res_out_valid, res_out_first, res_out_last));
    if (rpt_out_valid === 1'b1 && unknown(rpt_out_data))
      fail($sformatf("report word unknown: %h", rpt_out_data));
    if (res_out_valid === 1'b1 && unknown(res_out_data))
      fail($sformatf("residual RE unknown: %h", res_out_data));
  end
  if (core_edges >= 5 && axi_edges >= 5) begin
    if (unknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp}))
      fail($sformatf("AXI control output unknown: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp));
    if (s_axi_rvalid === 1'b1 && unknown(s_axi_rdata))
      fail($sformatf("AXI read data unknown: %h", s_axi_rdata));
  end
  if (unknown(scan_out))
    fail("scan output unknown");
end

// ----------------------------------------------------------------------------
// Case data
// ----------------------------------------------------------------------------
localparam int REPORT_WORDS   = 17;
localparam int RESIDUAL_CHECK = 64;

logic [63:0] case_grid     [GRID_RES];
logic [63:0] case_frame    [FRAME_WORDS];
logic [63:0] case_residual [GRID_RES];
logic [31:0] case_report   [REPORT_WORDS];

// ----------------------------------------------------------------------------
// Stream drivers
// ----------------------------------------------------------------------------
// Inputs change at the falling edge of core_clk.
task automatic send_frame();
  integer word = 0;
  while (word < FRAME_WORDS) begin
    src_in_valid = 1'b1;
    src_in_data  = case_frame[word];
    src_in_first = (word == 0);
    @(posedge core_clk);
    if (src_in_ready === 1'b1)
      word = word + 1;
    @(negedge core_clk);
  end
  src_in_valid = 1'b0;
  src_in_first = 1'b0;
endtask

task automatic send_grid();
  integer beat = 0;
  while (beat < GRID_RES) begin
    grid_in_valid = 1'b1;
    grid_in_data  = case_grid[beat];
    grid_in_first = (beat == 0);
    @(posedge core_clk);
    if (grid_in_ready === 1'b1)
      beat = beat + 1;
    @(negedge core_clk);
  end
  grid_in_valid = 1'b0;
  grid_in_first = 1'b0;
endtask

task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
  integer waited = 0;
  @(negedge core_clk);
  while (axi_aclk !== 1'b1)
    @(negedge core_clk);
  s_axi_awvalid = 1'b1;
  s_axi_awaddr  = address;
  s_axi_wvalid  = 1'b1;
  s_axi_wdata   = data;
  s_axi_wstrb   = 4'hF;
  forever begin
    @(posedge axi_aclk);
    waited = waited + 1;
    if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
      break;
    if (waited > 100) begin
      fail("AXI write not accepted in 100 cycles");
      break;
    end
  end
  @(negedge core_clk);
  s_axi_awvalid = 1'b0;
  s_axi_wvalid  = 1'b0;
  waited = 0;
  while (s_axi_bvalid !== 1'b1 && waited < 100) begin
    @(posedge axi_aclk);
    waited = waited + 1;
  end
  if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b00)
    fail("AXI write got no OKAY response");
  @(posedge axi_aclk);
endtask

task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
  integer waited = 0;
  @(negedge core_clk);
  while (axi_aclk !== 1'b1)
    @(negedge core_clk);
  s_axi_arvalid = 1'b1;
  s_axi_araddr  = address;
  forever begin
    @(posedge axi_aclk);
    waited = waited + 1;
    if (s_axi_arready === 1'b1 || waited > 100)
      break;
  end
  @(negedge core_clk);
  s_axi_arvalid = 1'b0;
  waited = 0;
  while (s_axi_rvalid !== 1'b1 && waited < 100) begin
    @(posedge axi_aclk);
    waited = waited + 1;
  end
  data = s_axi_rdata;
  if (s_axi_rvalid !== 1'b1)
    fail($sformatf("AXI read of 0x%02h got no response", address));
  @(posedge axi_aclk);
endtask

// ----------------------------------------------------------------------------
// Output sinks
// ----------------------------------------------------------------------------
integer report_taken   = 0;
integer residual_taken = 0;

always @(posedge core_clk) begin
  if (core_edges >= 5 && rpt_out_valid === 1'b1 && rpt_out_ready) begin
    if (report_taken < REPORT_WORDS && rpt_out_data !== case_report[report_taken])
      fail($sformatf("report word %0d is %h, expected %h", report_taken, rpt_out_data, case_report[report_taken]));
    if (rpt_out_first !== (report_taken == 0) || rpt_out_last !== (report_taken == REPORT_WORDS - 1))
      fail($sformatf("report word %0d: first %b last %b", report_taken, rpt_out_first, rpt_out_last));
    report_taken = report_taken + 1;
  end
  if (core_edges >= 5 && res_out_valid === 1'b1 && res_out_ready) begin
    if (residual_taken < GRID_RES && res_out_data !== case_residual[residual_taken])
      fail($sformatf("residual RE %0d is %h, expected %h", residual_taken, res_out_data, case_residual[residual_taken]));
    if (res_out_first !== (residual_taken == 0))
      fail($sformatf("residual RE %0d: first %b", residual_taken, res_out_first));
    residual_taken = residual_taken + 1;
  end
end

// ----------------------------------------------------------------------------
// Run
// ----------------------------------------------------------------------------
string       folder = "tests/cases/single/";
logic [31:0] value;
integer      start;

initial begin
  void'($value$plusargs("case=%s", folder));
  $readmemh({folder, "grids.hex"}, case_grid);
  $readmemh({folder, "frames.hex"}, case_frame);
  $readmemh({folder, "residual.hex"}, case_residual);
  $readmemh({folder, "report.hex"}, case_report);
  if (unknown({case_grid[GRID_RES-1], case_frame[FRAME_WORDS-1], case_residual[GRID_RES-1],
               case_report[REPORT_WORDS-1]}))
    fail({"case files in ", folder, " are short"});

  // Both resets at their minimum length from time 0
  #(4.25 * PERIOD_NS);
  core_rst_n = 1'b1;
  #(4.0 * PERIOD_NS);
  axi_aresetn = 1'b1;

  // Idle after reset
  repeat (400) @(posedge core_clk);
  axi_read(8'h00, value);
  if (value !== 32'h5346_5401)
    fail($sformatf("ID reads %h", value));
  axi_read(8'h08, value);
  if (value !== 32'h0)
    fail($sformatf("STATUS reads %h after reset", value));
  $display("FOURSTATE [%0d] idle after reset checked", cycle);

  // One grid to its first residual REs
  axi_write(8'h04, 32'h01);
  fork
    send_frame();
    send_grid();
  join
  $display("FOURSTATE [%0d] frame and grid sent", cycle);
  start = cycle;
  while (residual_taken < RESIDUAL_CHECK && cycle - start < 8000)
    @(posedge core_clk);
  if (report_taken != REPORT_WORDS)
    fail($sformatf("%0d report words, expected %0d", report_taken, REPORT_WORDS));
  if (residual_taken < RESIDUAL_CHECK)
    fail($sformatf("%0d residual REs in 8,000 cycles, expected at least %0d", residual_taken, RESIDUAL_CHECK));
  axi_read(8'h0C, value);
  if (value !== 32'h1)
    fail($sformatf("GRID_COUNT reads %h after one grid", value));

  $display("FOURSTATE [%0d] %0d report words and %0d residual REs checked", cycle, report_taken, residual_taken);
  if (failures == 0)
    $display("FOURSTATE PASS");
  $finish;
end

endmodule
