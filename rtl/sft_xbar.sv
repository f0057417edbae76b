// ============================================================================
// sft_xbar.sv
// Lane-to-bank rotation crossbar and iteration meter
// ============================================================================

module sft_xbar
  import sft_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,

  // Control
  input  logic                   slot_start,
  input  logic [2:0]             slot_mod8,
  input  logic                   iter_run,
  input  logic [10:0]            slot,
  input  logic                   iteration_done,
  input  logic                   meter_clear,

  // Lane side
  input  logic [BANKS-1:0]       lane_req_rd_en,
  input  logic [BANKS-1:0][7:0]  lane_req_rd_addr,
  input  logic [BANKS-1:0]       lane_req_wr_en,
  input  logic [BANKS-1:0][7:0]  lane_req_wr_addr,
  input  logic [BANKS-1:0][63:0] lane_req_wr_data,
  output logic [BANKS-1:0][63:0] lane_rsp_data,

  // Bank side
  output logic [BANKS-1:0]       bank_req_rd_en,
  output logic [BANKS-1:0][7:0]  bank_req_rd_addr,
  output logic [BANKS-1:0]       bank_req_wr_en,
  output logic [BANKS-1:0][7:0]  bank_req_wr_addr,
  output logic [BANKS-1:0][63:0] bank_req_wr_data,
  input  logic [BANKS-1:0][63:0] bank_rsp_data,

  // Register
  output logic [15:0]            iter_cycles
);

  // A lane request of slot t stands at the partition port from cycle T+3 and
  // its bank's read data from T+7. Each select register is loaded one cycle
  // ahead of the capture it steers, from the slot count delayed to match.
  localparam int FORWARD_SELECT_DELAY = XBAR_FWD_DELAY - 2;
  localparam int RETURN_SELECT_DELAY  = XBAR_RET_DELAY - 2;

  logic [RETURN_SELECT_DELAY:1][2:0] rotation_delay;
  logic [2:0]                        forward_slot;
  logic [2:0]                        return_slot;

  logic [XBAR_FWD_DELAY+1:1]         start_delay;
  logic                              forward_slot_start;
  logic                              read_event;
  logic                              write_event;
  logic                              meter_arm;
  logic                              meter_close;
  logic                              meter_armed;
  logic                              meter_running;
  logic [10:0]                       meter_slots;
  logic [10:0]                       meter_last_write;
  logic [15:0]                       measured_cycles;

  // ---------------------------------------------------------------------------
  // Rotation
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rotation_delay <= '0;
    end else begin
      rotation_delay <= {rotation_delay[RETURN_SELECT_DELAY-1:1], slot_mod8};
    end
  end

  assign forward_slot = rotation_delay[FORWARD_SELECT_DELAY];
  assign return_slot  = rotation_delay[RETURN_SELECT_DELAY];

  // ---------------------------------------------------------------------------
  // Forward path
  // ---------------------------------------------------------------------------
  // Bank b takes lane i when (t + 5i) mod 8 = b
  for (genvar b = 0; b < BANKS; b++) begin : g_forward
    logic [BANKS-1:0] select;
    logic             rd_en;
    logic [7:0]       rd_addr;
    logic             wr_en;
    logic [7:0]       wr_addr;
    logic [63:0]      wr_data;

    always_ff @(posedge core_clk) begin
      for (int i = 0; i < BANKS; i++) begin
        select[i] <= (forward_slot + 3'(BANK_STRIDE * i) == 3'(b));
      end
    end

    always_comb begin
      rd_en   = 1'b0;
      rd_addr = '0;
      wr_en   = 1'b0;
      wr_addr = '0;
      wr_data = '0;
      for (int i = 0; i < BANKS; i++) begin
        rd_en   = rd_en | (select[i] & lane_req_rd_en[i]);
        rd_addr = rd_addr | ({8{select[i]}} & lane_req_rd_addr[i]);
        wr_en   = wr_en | (select[i] & lane_req_wr_en[i]);
        wr_addr = wr_addr | ({8{select[i]}} & lane_req_wr_addr[i]);
        wr_data = wr_data | ({64{select[i]}} & lane_req_wr_data[i]);
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        bank_req_rd_en[b] <= 1'b0;
        bank_req_wr_en[b] <= 1'b0;
      end else begin
        bank_req_rd_en[b] <= rd_en;
        bank_req_wr_en[b] <= wr_en;
      end
    end

    always_ff @(posedge core_clk) begin
      bank_req_rd_addr[b] <= rd_addr;
      bank_req_wr_addr[b] <= wr_addr;
      bank_req_wr_data[b] <= wr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Return path
  // ---------------------------------------------------------------------------
  // Lane i takes bank (t + 5i) mod 8
  for (genvar i = 0; i < BANKS; i++) begin : g_return
    logic [BANKS-1:0] select;
    logic [63:0]      data;

    always_ff @(posedge core_clk) begin
      for (int b = 0; b < BANKS; b++) begin
        select[b] <= (return_slot + 3'(BANK_STRIDE * i) == 3'(b));
      end
    end

    always_comb begin
      data = '0;
      for (int b = 0; b < BANKS; b++) begin
        data = data | ({64{select[b]}} & bank_rsp_data[b]);
      end
    end

    always_ff @(posedge core_clk) begin
      lane_rsp_data[i] <= data;
    end
  end

  // ---------------------------------------------------------------------------
  // Iteration meter
  // ---------------------------------------------------------------------------
  // The forward register holds a slot's request from T+4. The bank performs
  // its read one cycle after the first of those cycles and its write one
  // cycle after the second, so slots counted here match the bank's slots.
  // The first request of an iteration is always a read, since writes trail
  // reads by 24 slots.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[XBAR_FWD_DELAY:1], slot_start};
    end
  end

  assign forward_slot_start = start_delay[XBAR_FWD_DELAY];
  assign write_event        = start_delay[XBAR_FWD_DELAY+1] & (|bank_req_wr_en);
  assign read_event         = forward_slot_start & (|bank_req_rd_en);
  assign meter_arm          = slot_start & iter_run & (slot == '0);
  assign meter_close        = iteration_done;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      meter_armed      <= 1'b0;
      meter_running    <= 1'b0;
      meter_slots      <= '0;
      meter_last_write <= '0;
    end else if (meter_arm) begin
      meter_armed      <= 1'b1;
      meter_running    <= 1'b0;
      meter_last_write <= '0;
    end else if (meter_close) begin
      meter_armed   <= 1'b0;
      meter_running <= 1'b0;
    end else if (meter_running) begin
      if (forward_slot_start) begin
        meter_slots <= meter_slots + 11'd1;
      end
      if (write_event) begin
        meter_last_write <= meter_slots;
      end
    end else if (meter_armed && read_event) begin
      meter_running <= 1'b1;
      meter_slots   <= 11'd1;
    end
  end

  assign measured_cycles = 16'(meter_last_write) * 16'(SLOT_CYCLES);

  // A clear in the cycle of a new longest iteration wins
  always_ff @(posedge core_clk) begin
    if (core_reset || meter_clear) begin
      iter_cycles <= '0;
    end else if (meter_close && meter_running && measured_cycles > iter_cycles) begin
      iter_cycles <= measured_cycles;
    end
  end

endmodule
