// ============================================================================
// sft_top.sv
// Kersantite-SFT top level
// ============================================================================

module sft_top
  import sft_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,

  // Grid ingest
  input  logic         grid_in_valid,
  output logic         grid_in_ready,
  input  logic [63:0]  grid_in_data,
  input  logic         grid_in_first,

  // Source load
  input  logic         src_in_valid,
  output logic         src_in_ready,
  input  logic [63:0]  src_in_data,
  input  logic         src_in_first,

  // Report
  output logic         rpt_out_valid,
  input  logic         rpt_out_ready,
  output logic [31:0]  rpt_out_data,
  output logic         rpt_out_first,
  output logic         rpt_out_last,

  // Residual grid
  output logic         res_out_valid,
  input  logic         res_out_ready,
  output logic [63:0]  res_out_data,
  output logic         res_out_first,
  output logic         res_out_last,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [135:0] scan_in,
  output logic [135:0] scan_out
);

  // Resets
  logic                   core_reset;
  logic                   core_released;
  logic                   core_gate;
  logic                   core_axi_gate;
  logic                   axi_reset;
  logic                   axi_reset_early;
  logic                   axi_gate;

  // Control
  logic                   ctl_slot_start;
  logic [10:0]            ctl_slot;
  logic                   ctl_iter_run;
  logic                   ctl_iter_first;
  logic                   ctl_iter_last;
  logic                   ctl_grid_start;
  logic                   ctl_proc_macro;
  logic                   slot_start_next;
  logic [2:0]             slot_mod8;
  logic                   iteration_done;
  logic                   grid_end;
  logic                   grid_busy;
  logic [2:0]             grid_iterations;
  logic [31:0]            grid_count;
  logic                   fill_macro;
  logic [1:0]             macro_free;
  logic [1:0]             macro_open;
  logic                   drain_macro;
  logic                   drain_pending;
  logic                   drain_begin;
  logic                   drain_end;

  // Fill and source load
  logic                   fill_valid;
  logic                   fill_first;
  logic                   fill_last;
  logic                   fill_target;
  logic [2:0]             fill_bank;
  logic [7:0]             fill_word;
  logic [63:0]            fill_data;
  logic                   load_valid;
  logic [2:0]             load_lane;
  logic [5:0]             load_addr;
  logic [63:0]            load_data;
  logic                   frame_waiting;
  logic                   report_empty;

  // Registers
  logic                   cfg_enable;
  logic [1:0]             cfg_iterations;
  logic                   axi_meter_clear;
  logic                   axi_phase;
  logic                   meter_clear;
  logic [15:0]            iter_cycles;
  logic [BANKS-1:0][3:0]  trip_max;
  logic [BANKS-1:0][7:0]  trip_banks;
  logic [3:0]             status;

  // Partition ports
  logic [BANKS-1:0]       lane_req_rd_en;
  logic [BANKS-1:0][7:0]  lane_req_rd_addr;
  logic [BANKS-1:0]       lane_req_wr_en;
  logic [BANKS-1:0][7:0]  lane_req_wr_addr;
  logic [BANKS-1:0][63:0] lane_req_wr_data;
  logic [BANKS-1:0][63:0] lane_rsp_data;
  logic [BANKS-1:0]       bank_req_rd_en;
  logic [BANKS-1:0][7:0]  bank_req_rd_addr;
  logic [BANKS-1:0]       bank_req_wr_en;
  logic [BANKS-1:0][7:0]  bank_req_wr_addr;
  logic [BANKS-1:0][63:0] bank_req_wr_data;
  logic [BANKS-1:0][63:0] bank_rsp_data;
  logic [BANKS-1:0]       grid_wr_en;
  logic                   grid_wr_macro;
  logic [7:0]             grid_wr_addr;
  logic [63:0]            grid_wr_data;
  logic [BANKS-1:0]       grid_rd_en;
  logic                   grid_rd_macro;
  logic [7:0]             grid_rd_addr;
  logic [BANKS-1:0][63:0] grid_rd_data;
  logic [BANKS-1:0]       src_wr_en;
  logic [5:0]             src_wr_addr;
  logic [BANKS-1:0][9:0]  sts_source_id;
  logic [BANKS-1:0]       sts_active;
  logic [BANKS-1:0][15:0] sts_phi;
  logic [BANKS-1:0][31:0] sts_power;
  logic [BANKS-1:0][3:0]  sts_trip_max;
  logic [BANKS-1:0][7:0]  sts_trip_banks;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  sft_reset_ctrl u_reset_ctrl (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .axi_aclk        (axi_aclk),
    .axi_aresetn     (axi_aresetn),
    .test_mode       (test_mode),
    .core_reset      (core_reset),
    .core_released   (core_released),
    .core_gate       (core_gate),
    .core_axi_gate   (core_axi_gate),
    .axi_reset       (axi_reset),
    .axi_reset_early (axi_reset_early),
    .axi_gate        (axi_gate)
  );

  // ---------------------------------------------------------------------------
  // Iteration control
  // ---------------------------------------------------------------------------
  sft_ctrl u_ctrl (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .core_gate       (core_gate),
    .cfg_enable      (cfg_enable),
    .cfg_iterations  (cfg_iterations),
    .axi_reset_early (axi_reset_early),
    .fill_first      (fill_first),
    .fill_last       (fill_last),
    .frame_waiting   (frame_waiting),
    .report_empty    (report_empty),
    .drain_begin     (drain_begin),
    .drain_end       (drain_end),
    .ctl_slot_start  (ctl_slot_start),
    .ctl_slot        (ctl_slot),
    .ctl_iter_run    (ctl_iter_run),
    .ctl_iter_first  (ctl_iter_first),
    .ctl_iter_last   (ctl_iter_last),
    .ctl_grid_start  (ctl_grid_start),
    .ctl_proc_macro  (ctl_proc_macro),
    .slot_start_next (slot_start_next),
    .slot_mod8       (slot_mod8),
    .iteration_done  (iteration_done),
    .grid_end        (grid_end),
    .grid_busy       (grid_busy),
    .grid_iterations (grid_iterations),
    .grid_count      (grid_count),
    .fill_macro      (fill_macro),
    .macro_free      (macro_free),
    .macro_open      (macro_open),
    .drain_macro     (drain_macro),
    .drain_pending   (drain_pending)
  );

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------
  sft_xbar u_xbar (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .slot_start       (ctl_slot_start),
    .slot_mod8        (slot_mod8),
    .iter_run         (ctl_iter_run),
    .slot             (ctl_slot),
    .iteration_done   (iteration_done),
    .meter_clear      (meter_clear),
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
    .iter_cycles      (iter_cycles)
  );

  // ---------------------------------------------------------------------------
  // Grid ingest and source load
  // ---------------------------------------------------------------------------
  sft_ingest u_ingest (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .core_gate     (core_gate),
    .grid_in_valid (grid_in_valid),
    .grid_in_ready (grid_in_ready),
    .grid_in_data  (grid_in_data),
    .grid_in_first (grid_in_first),
    .fill_macro    (fill_macro),
    .macro_free    (macro_free),
    .macro_open    (macro_open),
    .fill_valid    (fill_valid),
    .fill_first    (fill_first),
    .fill_last     (fill_last),
    .fill_target   (fill_target),
    .fill_bank     (fill_bank),
    .fill_word     (fill_word),
    .fill_data     (fill_data)
  );

  sft_srcload u_srcload (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .core_gate       (core_gate),
    .src_in_valid    (src_in_valid),
    .src_in_ready    (src_in_ready),
    .src_in_data     (src_in_data),
    .src_in_first    (src_in_first),
    .fill_valid      (fill_valid),
    .slot_start      (ctl_slot_start),
    .slot_start_next (slot_start_next),
    .grid_start      (ctl_grid_start),
    .load_valid      (load_valid),
    .load_lane       (load_lane),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .frame_waiting   (frame_waiting)
  );

  sft_write_bus u_write_bus (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .fill_valid    (fill_valid),
    .fill_target   (fill_target),
    .fill_bank     (fill_bank),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .load_valid    (load_valid),
    .load_lane     (load_lane),
    .load_addr     (load_addr),
    .load_data     (load_data),
    .grid_wr_en    (grid_wr_en),
    .grid_wr_macro (grid_wr_macro),
    .grid_wr_addr  (grid_wr_addr),
    .grid_wr_data  (grid_wr_data),
    .src_wr_en     (src_wr_en),
    .src_wr_addr   (src_wr_addr)
  );

  // ---------------------------------------------------------------------------
  // Drain and report
  // ---------------------------------------------------------------------------
  sft_drain u_drain (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .core_gate     (core_gate),
    .drain_macro   (drain_macro),
    .drain_pending (drain_pending),
    .drain_begin   (drain_begin),
    .drain_end     (drain_end),
    .grid_rd_en    (grid_rd_en),
    .grid_rd_macro (grid_rd_macro),
    .grid_rd_addr  (grid_rd_addr),
    .grid_rd_data  (grid_rd_data),
    .res_out_valid (res_out_valid),
    .res_out_ready (res_out_ready),
    .res_out_data  (res_out_data),
    .res_out_first (res_out_first),
    .res_out_last  (res_out_last)
  );

  sft_report u_report (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .core_gate       (core_gate),
    .scan_en         (scan_en),
    .grid_end        (grid_end),
    .grid_iterations (grid_iterations),
    .grid_number     (grid_count[15:0]),
    .sts_source_id   (sts_source_id),
    .sts_active      (sts_active),
    .sts_phi         (sts_phi),
    .sts_power       (sts_power),
    .report_empty    (report_empty),
    .rpt_out_valid   (rpt_out_valid),
    .rpt_out_ready   (rpt_out_ready),
    .rpt_out_data    (rpt_out_data),
    .rpt_out_first   (rpt_out_first),
    .rpt_out_last    (rpt_out_last)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  assign status = {!report_empty, frame_waiting, grid_busy, !core_released};

  sft_axi_regs u_axi_regs (
    .axi_aclk       (axi_aclk),
    .axi_reset      (axi_reset),
    .axi_gate       (axi_gate),
    .core_axi_gate  (core_axi_gate),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .status         (status),
    .grid_count     (grid_count),
    .iter_cycles    (iter_cycles),
    .trip_max       (trip_max),
    .trip_banks     (trip_banks),
    .cfg_enable     (cfg_enable),
    .cfg_iterations (cfg_iterations),
    .meter_clear    (axi_meter_clear),
    .axi_phase      (axi_phase)
  );

  sft_core_regs u_core_regs (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .axi_phase       (axi_phase),
    .axi_meter_clear (axi_meter_clear),
    .sts_trip_max    (sts_trip_max),
    .sts_trip_banks  (sts_trip_banks),
    .meter_clear     (meter_clear),
    .trip_max        (trip_max),
    .trip_banks      (trip_banks)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  // The top's own chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  sft_part u_part0 (
    .core_clk         (core_clk),
    .ctl_reset        (core_reset),
    .ctl_part_index   (3'd0),
    .ctl_slot_start   (ctl_slot_start),
    .ctl_slot         (ctl_slot),
    .ctl_iter_run     (ctl_iter_run),
    .ctl_iter_first   (ctl_iter_first),
    .ctl_iter_last    (ctl_iter_last),
    .ctl_grid_start   (ctl_grid_start),
    .ctl_proc_macro   (ctl_proc_macro),
    .ctl_meter_clear  (meter_clear),
    .lane_req_rd_en   (lane_req_rd_en[0]),
    .lane_req_rd_addr (lane_req_rd_addr[0]),
    .lane_req_wr_en   (lane_req_wr_en[0]),
    .lane_req_wr_addr (lane_req_wr_addr[0]),
    .lane_req_wr_data (lane_req_wr_data[0]),
    .lane_rsp_data    (lane_rsp_data[0]),
    .bank_req_rd_en   (bank_req_rd_en[0]),
    .bank_req_rd_addr (bank_req_rd_addr[0]),
    .bank_req_wr_en   (bank_req_wr_en[0]),
    .bank_req_wr_addr (bank_req_wr_addr[0]),
    .bank_req_wr_data (bank_req_wr_data[0]),
    .bank_rsp_data    (bank_rsp_data[0]),
    .grid_wr_en       (grid_wr_en[0]),
    .grid_wr_macro    (grid_wr_macro),
    .grid_wr_addr     (grid_wr_addr),
    .grid_wr_data     (grid_wr_data),
    .grid_rd_en       (grid_rd_en[0]),
    .grid_rd_macro    (grid_rd_macro),
    .grid_rd_addr     (grid_rd_addr),
    .grid_rd_data     (grid_rd_data[0]),
    .src_wr_en        (src_wr_en[0]),
    .src_wr_addr      (src_wr_addr),
    .sts_source_id    (sts_source_id[0]),
    .sts_active       (sts_active[0]),
    .sts_phi          (sts_phi[0]),
    .sts_power        (sts_power[0]),
    .sts_trip_max     (sts_trip_max[0]),
    .sts_trip_banks   (sts_trip_banks[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:8]),
    .scan_out         (scan_out[23:8])
  );

  sft_part u_part1 (
    .core_clk         (core_clk),
    .ctl_reset        (core_reset),
    .ctl_part_index   (3'd1),
    .ctl_slot_start   (ctl_slot_start),
    .ctl_slot         (ctl_slot),
    .ctl_iter_run     (ctl_iter_run),
    .ctl_iter_first   (ctl_iter_first),
    .ctl_iter_last    (ctl_iter_last),
    .ctl_grid_start   (ctl_grid_start),
    .ctl_proc_macro   (ctl_proc_macro),
    .ctl_meter_clear  (meter_clear),
    .lane_req_rd_en   (lane_req_rd_en[1]),
    .lane_req_rd_addr (lane_req_rd_addr[1]),
    .lane_req_wr_en   (lane_req_wr_en[1]),
    .lane_req_wr_addr (lane_req_wr_addr[1]),
    .lane_req_wr_data (lane_req_wr_data[1]),
    .lane_rsp_data    (lane_rsp_data[1]),
    .bank_req_rd_en   (bank_req_rd_en[1]),
    .bank_req_rd_addr (bank_req_rd_addr[1]),
    .bank_req_wr_en   (bank_req_wr_en[1]),
    .bank_req_wr_addr (bank_req_wr_addr[1]),
    .bank_req_wr_data (bank_req_wr_data[1]),
    .bank_rsp_data    (bank_rsp_data[1]),
    .grid_wr_en       (grid_wr_en[1]),
    .grid_wr_macro    (grid_wr_macro),
    .grid_wr_addr     (grid_wr_addr),
    .grid_wr_data     (grid_wr_data),
    .grid_rd_en       (grid_rd_en[1]),
    .grid_rd_macro    (grid_rd_macro),
    .grid_rd_addr     (grid_rd_addr),
    .grid_rd_data     (grid_rd_data[1]),
    .src_wr_en        (src_wr_en[1]),
    .src_wr_addr      (src_wr_addr),
    .sts_source_id    (sts_source_id[1]),
    .sts_active       (sts_active[1]),
    .sts_phi          (sts_phi[1]),
    .sts_power        (sts_power[1]),
    .sts_trip_max     (sts_trip_max[1]),
    .sts_trip_banks   (sts_trip_banks[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[39:24]),
    .scan_out         (scan_out[39:24])
  );

  sft_part u_part2 (
    .core_clk         (core_clk),
    .ctl_reset        (core_reset),
    .ctl_part_index   (3'd2),
    .ctl_slot_start   (ctl_slot_start),
    .ctl_slot         (ctl_slot),
    .ctl_iter_run     (ctl_iter_run),
    .ctl_iter_first   (ctl_iter_first),
    .ctl_iter_last    (ctl_iter_last),
    .ctl_grid_start   (ctl_grid_start),
    .ctl_proc_macro   (ctl_proc_macro),
    .ctl_meter_clear  (meter_clear),
    .lane_req_rd_en   (lane_req_rd_en[2]),
    .lane_req_rd_addr (lane_req_rd_addr[2]),
    .lane_req_wr_en   (lane_req_wr_en[2]),
    .lane_req_wr_addr (lane_req_wr_addr[2]),
    .lane_req_wr_data (lane_req_wr_data[2]),
    .lane_rsp_data    (lane_rsp_data[2]),
    .bank_req_rd_en   (bank_req_rd_en[2]),
    .bank_req_rd_addr (bank_req_rd_addr[2]),
    .bank_req_wr_en   (bank_req_wr_en[2]),
    .bank_req_wr_addr (bank_req_wr_addr[2]),
    .bank_req_wr_data (bank_req_wr_data[2]),
    .bank_rsp_data    (bank_rsp_data[2]),
    .grid_wr_en       (grid_wr_en[2]),
    .grid_wr_macro    (grid_wr_macro),
    .grid_wr_addr     (grid_wr_addr),
    .grid_wr_data     (grid_wr_data),
    .grid_rd_en       (grid_rd_en[2]),
    .grid_rd_macro    (grid_rd_macro),
    .grid_rd_addr     (grid_rd_addr),
    .grid_rd_data     (grid_rd_data[2]),
    .src_wr_en        (src_wr_en[2]),
    .src_wr_addr      (src_wr_addr),
    .sts_source_id    (sts_source_id[2]),
    .sts_active       (sts_active[2]),
    .sts_phi          (sts_phi[2]),
    .sts_power        (sts_power[2]),
    .sts_trip_max     (sts_trip_max[2]),
    .sts_trip_banks   (sts_trip_banks[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[55:40]),
    .scan_out         (scan_out[55:40])
  );

  sft_part u_part3 (
    .core_clk         (core_clk),
    .ctl_reset        (core_reset),
    .ctl_part_index   (3'd3),
    .ctl_slot_start   (ctl_slot_start),
    .ctl_slot         (ctl_slot),
    .ctl_iter_run     (ctl_iter_run),
    .ctl_iter_first   (ctl_iter_first),
    .ctl_iter_last    (ctl_iter_last),
    .ctl_grid_start   (ctl_grid_start),
    .ctl_proc_macro   (ctl_proc_macro),
    .ctl_meter_clear  (meter_clear),
    .lane_req_rd_en   (lane_req_rd_en[3]),
    .lane_req_rd_addr (lane_req_rd_addr[3]),
    .lane_req_wr_en   (lane_req_wr_en[3]),
    .lane_req_wr_addr (lane_req_wr_addr[3]),
    .lane_req_wr_data (lane_req_wr_data[3]),
    .lane_rsp_data    (lane_rsp_data[3]),
    .bank_req_rd_en   (bank_req_rd_en[3]),
    .bank_req_rd_addr (bank_req_rd_addr[3]),
    .bank_req_wr_en   (bank_req_wr_en[3]),
    .bank_req_wr_addr (bank_req_wr_addr[3]),
    .bank_req_wr_data (bank_req_wr_data[3]),
    .bank_rsp_data    (bank_rsp_data[3]),
    .grid_wr_en       (grid_wr_en[3]),
    .grid_wr_macro    (grid_wr_macro),
    .grid_wr_addr     (grid_wr_addr),
    .grid_wr_data     (grid_wr_data),
    .grid_rd_en       (grid_rd_en[3]),
    .grid_rd_macro    (grid_rd_macro),
    .grid_rd_addr     (grid_rd_addr),
    .grid_rd_data     (grid_rd_data[3]),
    .src_wr_en        (src_wr_en[3]),
    .src_wr_addr      (src_wr_addr),
    .sts_source_id    (sts_source_id[3]),
    .sts_active       (sts_active[3]),
    .sts_phi          (sts_phi[3]),
    .sts_power        (sts_power[3]),
    .sts_trip_max     (sts_trip_max[3]),
    .sts_trip_banks   (sts_trip_banks[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[71:56]),
    .scan_out         (scan_out[71:56])
  );

  sft_part u_part4 (
    .core_clk         (core_clk),
    .ctl_reset        (core_reset),
    .ctl_part_index   (3'd4),
    .ctl_slot_start   (ctl_slot_start),
    .ctl_slot         (ctl_slot),
    .ctl_iter_run     (ctl_iter_run),
    .ctl_iter_first   (ctl_iter_first),
    .ctl_iter_last    (ctl_iter_last),
    .ctl_grid_start   (ctl_grid_start),
    .ctl_proc_macro   (ctl_proc_macro),
    .ctl_meter_clear  (meter_clear),
    .lane_req_rd_en   (lane_req_rd_en[4]),
    .lane_req_rd_addr (lane_req_rd_addr[4]),
    .lane_req_wr_en   (lane_req_wr_en[4]),
    .lane_req_wr_addr (lane_req_wr_addr[4]),
    .lane_req_wr_data (lane_req_wr_data[4]),
    .lane_rsp_data    (lane_rsp_data[4]),
    .bank_req_rd_en   (bank_req_rd_en[4]),
    .bank_req_rd_addr (bank_req_rd_addr[4]),
    .bank_req_wr_en   (bank_req_wr_en[4]),
    .bank_req_wr_addr (bank_req_wr_addr[4]),
    .bank_req_wr_data (bank_req_wr_data[4]),
    .bank_rsp_data    (bank_rsp_data[4]),
    .grid_wr_en       (grid_wr_en[4]),
    .grid_wr_macro    (grid_wr_macro),
    .grid_wr_addr     (grid_wr_addr),
    .grid_wr_data     (grid_wr_data),
    .grid_rd_en       (grid_rd_en[4]),
    .grid_rd_macro    (grid_rd_macro),
    .grid_rd_addr     (grid_rd_addr),
    .grid_rd_data     (grid_rd_data[4]),
    .src_wr_en        (src_wr_en[4]),
    .src_wr_addr      (src_wr_addr),
    .sts_source_id    (sts_source_id[4]),
    .sts_active       (sts_active[4]),
    .sts_phi          (sts_phi[4]),
    .sts_power        (sts_power[4]),
    .sts_trip_max     (sts_trip_max[4]),
    .sts_trip_banks   (sts_trip_banks[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[87:72]),
    .scan_out         (scan_out[87:72])
  );

  sft_part u_part5 (
    .core_clk         (core_clk),
    .ctl_reset        (core_reset),
    .ctl_part_index   (3'd5),
    .ctl_slot_start   (ctl_slot_start),
    .ctl_slot         (ctl_slot),
    .ctl_iter_run     (ctl_iter_run),
    .ctl_iter_first   (ctl_iter_first),
    .ctl_iter_last    (ctl_iter_last),
    .ctl_grid_start   (ctl_grid_start),
    .ctl_proc_macro   (ctl_proc_macro),
    .ctl_meter_clear  (meter_clear),
    .lane_req_rd_en   (lane_req_rd_en[5]),
    .lane_req_rd_addr (lane_req_rd_addr[5]),
    .lane_req_wr_en   (lane_req_wr_en[5]),
    .lane_req_wr_addr (lane_req_wr_addr[5]),
    .lane_req_wr_data (lane_req_wr_data[5]),
    .lane_rsp_data    (lane_rsp_data[5]),
    .bank_req_rd_en   (bank_req_rd_en[5]),
    .bank_req_rd_addr (bank_req_rd_addr[5]),
    .bank_req_wr_en   (bank_req_wr_en[5]),
    .bank_req_wr_addr (bank_req_wr_addr[5]),
    .bank_req_wr_data (bank_req_wr_data[5]),
    .bank_rsp_data    (bank_rsp_data[5]),
    .grid_wr_en       (grid_wr_en[5]),
    .grid_wr_macro    (grid_wr_macro),
    .grid_wr_addr     (grid_wr_addr),
    .grid_wr_data     (grid_wr_data),
    .grid_rd_en       (grid_rd_en[5]),
    .grid_rd_macro    (grid_rd_macro),
    .grid_rd_addr     (grid_rd_addr),
    .grid_rd_data     (grid_rd_data[5]),
    .src_wr_en        (src_wr_en[5]),
    .src_wr_addr      (src_wr_addr),
    .sts_source_id    (sts_source_id[5]),
    .sts_active       (sts_active[5]),
    .sts_phi          (sts_phi[5]),
    .sts_power        (sts_power[5]),
    .sts_trip_max     (sts_trip_max[5]),
    .sts_trip_banks   (sts_trip_banks[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[103:88]),
    .scan_out         (scan_out[103:88])
  );

  sft_part u_part6 (
    .core_clk         (core_clk),
    .ctl_reset        (core_reset),
    .ctl_part_index   (3'd6),
    .ctl_slot_start   (ctl_slot_start),
    .ctl_slot         (ctl_slot),
    .ctl_iter_run     (ctl_iter_run),
    .ctl_iter_first   (ctl_iter_first),
    .ctl_iter_last    (ctl_iter_last),
    .ctl_grid_start   (ctl_grid_start),
    .ctl_proc_macro   (ctl_proc_macro),
    .ctl_meter_clear  (meter_clear),
    .lane_req_rd_en   (lane_req_rd_en[6]),
    .lane_req_rd_addr (lane_req_rd_addr[6]),
    .lane_req_wr_en   (lane_req_wr_en[6]),
    .lane_req_wr_addr (lane_req_wr_addr[6]),
    .lane_req_wr_data (lane_req_wr_data[6]),
    .lane_rsp_data    (lane_rsp_data[6]),
    .bank_req_rd_en   (bank_req_rd_en[6]),
    .bank_req_rd_addr (bank_req_rd_addr[6]),
    .bank_req_wr_en   (bank_req_wr_en[6]),
    .bank_req_wr_addr (bank_req_wr_addr[6]),
    .bank_req_wr_data (bank_req_wr_data[6]),
    .bank_rsp_data    (bank_rsp_data[6]),
    .grid_wr_en       (grid_wr_en[6]),
    .grid_wr_macro    (grid_wr_macro),
    .grid_wr_addr     (grid_wr_addr),
    .grid_wr_data     (grid_wr_data),
    .grid_rd_en       (grid_rd_en[6]),
    .grid_rd_macro    (grid_rd_macro),
    .grid_rd_addr     (grid_rd_addr),
    .grid_rd_data     (grid_rd_data[6]),
    .src_wr_en        (src_wr_en[6]),
    .src_wr_addr      (src_wr_addr),
    .sts_source_id    (sts_source_id[6]),
    .sts_active       (sts_active[6]),
    .sts_phi          (sts_phi[6]),
    .sts_power        (sts_power[6]),
    .sts_trip_max     (sts_trip_max[6]),
    .sts_trip_banks   (sts_trip_banks[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[119:104]),
    .scan_out         (scan_out[119:104])
  );

  sft_part u_part7 (
    .core_clk         (core_clk),
    .ctl_reset        (core_reset),
    .ctl_part_index   (3'd7),
    .ctl_slot_start   (ctl_slot_start),
    .ctl_slot         (ctl_slot),
    .ctl_iter_run     (ctl_iter_run),
    .ctl_iter_first   (ctl_iter_first),
    .ctl_iter_last    (ctl_iter_last),
    .ctl_grid_start   (ctl_grid_start),
    .ctl_proc_macro   (ctl_proc_macro),
    .ctl_meter_clear  (meter_clear),
    .lane_req_rd_en   (lane_req_rd_en[7]),
    .lane_req_rd_addr (lane_req_rd_addr[7]),
    .lane_req_wr_en   (lane_req_wr_en[7]),
    .lane_req_wr_addr (lane_req_wr_addr[7]),
    .lane_req_wr_data (lane_req_wr_data[7]),
    .lane_rsp_data    (lane_rsp_data[7]),
    .bank_req_rd_en   (bank_req_rd_en[7]),
    .bank_req_rd_addr (bank_req_rd_addr[7]),
    .bank_req_wr_en   (bank_req_wr_en[7]),
    .bank_req_wr_addr (bank_req_wr_addr[7]),
    .bank_req_wr_data (bank_req_wr_data[7]),
    .bank_rsp_data    (bank_rsp_data[7]),
    .grid_wr_en       (grid_wr_en[7]),
    .grid_wr_macro    (grid_wr_macro),
    .grid_wr_addr     (grid_wr_addr),
    .grid_wr_data     (grid_wr_data),
    .grid_rd_en       (grid_rd_en[7]),
    .grid_rd_macro    (grid_rd_macro),
    .grid_rd_addr     (grid_rd_addr),
    .grid_rd_data     (grid_rd_data[7]),
    .src_wr_en        (src_wr_en[7]),
    .src_wr_addr      (src_wr_addr),
    .sts_source_id    (sts_source_id[7]),
    .sts_active       (sts_active[7]),
    .sts_phi          (sts_phi[7]),
    .sts_power        (sts_power[7]),
    .sts_trip_max     (sts_trip_max[7]),
    .sts_trip_banks   (sts_trip_banks[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[135:120]),
    .scan_out         (scan_out[135:120])
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // Checks wait for the synchronizer's release as well, because the
  // distributed reset is still unknown at the first edges after power-on.
  always_ff @(posedge core_clk) begin
    if (!core_reset && core_gate) begin
      assert (!((|src_wr_en) && ctl_slot_start))
        else $error("source write in the first cycle of a slot");
      assert (!((|src_wr_en) && (|grid_wr_en)))
        else $error("source write and fill write share a bus cycle");
      assert (!((|grid_wr_en) && grid_busy && grid_wr_macro == ctl_proc_macro))
        else $error("fill write to the macro in process");
      assert (!((|grid_rd_en) && grid_busy && grid_rd_macro == ctl_proc_macro))
        else $error("drain read of the macro in process");
      assert ((grid_wr_en & (grid_wr_en - 1'b1)) == '0)
        else $error("fill write to more than one partition");
      assert ((grid_rd_en & (grid_rd_en - 1'b1)) == '0)
        else $error("drain read of more than one partition");
      assert ((src_wr_en & (src_wr_en - 1'b1)) == '0)
        else $error("source write to more than one lane");
    end
  end

endmodule
