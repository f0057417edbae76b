// ============================================================================
// sft_part.sv
// Partition with one SIC lane and one grid bank
// ============================================================================

module sft_part (
  input  logic        core_clk,

  input  logic        ctl_reset,
  input  logic [2:0]  ctl_part_index,
  input  logic        ctl_slot_start,
  input  logic [10:0] ctl_slot,
  input  logic        ctl_iter_run,
  input  logic        ctl_iter_first,
  input  logic        ctl_iter_last,
  input  logic        ctl_grid_start,
  input  logic        ctl_proc_macro,
  input  logic        ctl_meter_clear,

  output logic        lane_req_rd_en,
  output logic [7:0]  lane_req_rd_addr,
  output logic        lane_req_wr_en,
  output logic [7:0]  lane_req_wr_addr,
  output logic [63:0] lane_req_wr_data,
  input  logic [63:0] lane_rsp_data,

  input  logic        bank_req_rd_en,
  input  logic [7:0]  bank_req_rd_addr,
  input  logic        bank_req_wr_en,
  input  logic [7:0]  bank_req_wr_addr,
  input  logic [63:0] bank_req_wr_data,
  output logic [63:0] bank_rsp_data,

  input  logic        grid_wr_en,
  input  logic        grid_wr_macro,
  input  logic [7:0]  grid_wr_addr,
  input  logic [63:0] grid_wr_data,
  input  logic        grid_rd_en,
  input  logic        grid_rd_macro,
  input  logic [7:0]  grid_rd_addr,
  output logic [63:0] grid_rd_data,

  input  logic        src_wr_en,
  input  logic [5:0]  src_wr_addr,

  output logic [9:0]  sts_source_id,
  output logic        sts_active,
  output logic [15:0] sts_phi,
  output logic [31:0] sts_power,
  output logic [3:0]  sts_trip_max,
  output logic [7:0]  sts_trip_banks,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Input band
  // ---------------------------------------------------------------------------
  logic        reset;
  logic [2:0]  ctl_part_index_q;
  logic        ctl_slot_start_q;
  logic [10:0] ctl_slot_q;
  logic        ctl_iter_run_q;
  logic        ctl_iter_first_q;
  logic        ctl_iter_last_q;
  logic        ctl_grid_start_q;
  logic        ctl_proc_macro_q;
  logic        ctl_meter_clear_q;
  logic [63:0] lane_rsp_data_q;
  logic        bank_req_rd_en_q;
  logic [7:0]  bank_req_rd_addr_q;
  logic        bank_req_wr_en_q;
  logic [7:0]  bank_req_wr_addr_q;
  logic [63:0] bank_req_wr_data_q;
  logic        grid_wr_en_q;
  logic        grid_wr_macro_q;
  logic [7:0]  grid_wr_addr_q;
  logic [63:0] grid_wr_data_q;
  logic        grid_rd_en_q;
  logic        grid_rd_macro_q;
  logic [7:0]  grid_rd_addr_q;
  logic        src_wr_en_q;
  logic [5:0]  src_wr_addr_q;

  always_ff @(posedge core_clk) begin
    reset <= ctl_reset;
  end

  // Strobes and enables
  always_ff @(posedge core_clk) begin
    if (reset) begin
      ctl_slot_start_q  <= 1'b0;
      ctl_grid_start_q  <= 1'b0;
      ctl_meter_clear_q <= 1'b0;
      bank_req_rd_en_q  <= 1'b0;
      bank_req_wr_en_q  <= 1'b0;
      grid_wr_en_q      <= 1'b0;
      grid_rd_en_q      <= 1'b0;
      src_wr_en_q       <= 1'b0;
    end else begin
      ctl_slot_start_q  <= ctl_slot_start;
      ctl_grid_start_q  <= ctl_grid_start;
      ctl_meter_clear_q <= ctl_meter_clear;
      bank_req_rd_en_q  <= bank_req_rd_en;
      bank_req_wr_en_q  <= bank_req_wr_en;
      grid_wr_en_q      <= grid_wr_en;
      grid_rd_en_q      <= grid_rd_en;
      src_wr_en_q       <= src_wr_en;
    end
  end

  // Fields
  always_ff @(posedge core_clk) begin
    ctl_part_index_q   <= ctl_part_index;
    ctl_slot_q         <= ctl_slot;
    ctl_iter_run_q     <= ctl_iter_run;
    ctl_iter_first_q   <= ctl_iter_first;
    ctl_iter_last_q    <= ctl_iter_last;
    ctl_proc_macro_q   <= ctl_proc_macro;
    lane_rsp_data_q    <= lane_rsp_data;
    bank_req_rd_addr_q <= bank_req_rd_addr;
    bank_req_wr_addr_q <= bank_req_wr_addr;
    bank_req_wr_data_q <= bank_req_wr_data;
    grid_wr_macro_q    <= grid_wr_macro;
    grid_wr_addr_q     <= grid_wr_addr;
    grid_wr_data_q     <= grid_wr_data;
    grid_rd_macro_q    <= grid_rd_macro;
    grid_rd_addr_q     <= grid_rd_addr;
    src_wr_addr_q      <= src_wr_addr;
  end

  // ---------------------------------------------------------------------------
  // Lane
  // ---------------------------------------------------------------------------
  logic        lane_rd_en;
  logic [7:0]  lane_rd_addr;
  logic        lane_wr_en;
  logic [7:0]  lane_wr_addr;
  logic [63:0] lane_wr_data;
  logic [9:0]  lane_source_id;
  logic        lane_active;
  logic [15:0] lane_phi;
  logic [31:0] lane_power;

  sft_lane u_lane (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .part_index    (ctl_part_index_q),
    .slot_start    (ctl_slot_start_q),
    .slot          (ctl_slot_q),
    .iter_run      (ctl_iter_run_q),
    .iter_first    (ctl_iter_first_q),
    .iter_last     (ctl_iter_last_q),
    .grid_start    (ctl_grid_start_q),
    .req_rd_en     (lane_rd_en),
    .req_rd_addr   (lane_rd_addr),
    .req_wr_en     (lane_wr_en),
    .req_wr_addr   (lane_wr_addr),
    .req_wr_data   (lane_wr_data),
    .rsp_data      (lane_rsp_data_q),
    .src_wr_en     (src_wr_en_q),
    .src_wr_addr   (src_wr_addr_q),
    .src_wr_data   (grid_wr_data_q),
    .sts_source_id (lane_source_id),
    .sts_active    (lane_active),
    .sts_phi       (lane_phi),
    .sts_power     (lane_power)
  );

  // ---------------------------------------------------------------------------
  // Bank
  // ---------------------------------------------------------------------------
  sft_bank u_bank (
    .clk         (core_clk),
    .reset       (reset),
    .slot_start  (ctl_slot_start_q),
    .proc_macro  (ctl_proc_macro_q),
    .req_rd_en   (bank_req_rd_en_q),
    .req_rd_addr (bank_req_rd_addr_q),
    .req_wr_en   (bank_req_wr_en_q),
    .req_wr_addr (bank_req_wr_addr_q),
    .req_wr_data (bank_req_wr_data_q),
    .rsp_data    (bank_rsp_data),
    .fill_en     (grid_wr_en_q),
    .fill_macro  (grid_wr_macro_q),
    .fill_addr   (grid_wr_addr_q),
    .fill_data   (grid_wr_data_q),
    .drain_en    (grid_rd_en_q),
    .drain_macro (grid_rd_macro_q),
    .drain_addr  (grid_rd_addr_q),
    .drain_data  (grid_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Round-trip meter
  // ---------------------------------------------------------------------------
  logic [3:0] meter_trip_max;
  logic [7:0] meter_trip_banks;

  sft_trip_meter u_meter (
    .clk         (core_clk),
    .reset       (reset),
    .clear       (ctl_meter_clear_q),
    .part_index  (ctl_part_index_q),
    .slot_start  (ctl_slot_start_q),
    .slot_low    (ctl_slot_q[2:0]),
    .iter_run    (ctl_iter_run_q),
    .iter_first  (ctl_iter_first_q),
    .req_rd_en   (lane_req_rd_en),
    .req_rd_addr (lane_req_rd_addr),
    .rsp_tag     (lane_rsp_data_q[10:0]),
    .trip_max    (meter_trip_max),
    .trip_banks  (meter_trip_banks)
  );

  // ---------------------------------------------------------------------------
  // Output band
  // ---------------------------------------------------------------------------
  // bank_rsp_data and grid_rd_data are registered in the bank.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      lane_req_rd_en <= 1'b0;
      lane_req_wr_en <= 1'b0;
    end else begin
      lane_req_rd_en <= lane_rd_en;
      lane_req_wr_en <= lane_wr_en;
    end
  end

  // Idle request fields go out as zero, so that nothing unknown reaches the
  // crossbar after reset and idle slots do not toggle its long wires.
  always_ff @(posedge core_clk) begin
    lane_req_rd_addr <= lane_rd_en ? lane_rd_addr : '0;
    lane_req_wr_addr <= lane_wr_en ? lane_wr_addr : '0;
    lane_req_wr_data <= lane_wr_en ? lane_wr_data : '0;
  end

  always_ff @(posedge core_clk) begin
    sts_source_id  <= lane_source_id;
    sts_active     <= lane_active;
    sts_phi        <= lane_phi;
    sts_power      <= lane_power;
    sts_trip_max   <= meter_trip_max;
    sts_trip_banks <= meter_trip_banks;
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
