// ============================================================================
// sft_axi_regs.sv
// AXI4-Lite slave and register map
// ============================================================================

module sft_axi_regs
  import sft_pkg::*;
(
  input  logic                   axi_aclk,
  input  logic                   axi_reset,
  input  logic                   axi_gate,
  input  logic                   core_axi_gate,

  // AXI4-Lite port
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [7:0]             s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [7:0]             s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // Core values, read across the synchronous crossing
  input  logic [3:0]             status,
  input  logic [31:0]            grid_count,
  input  logic [15:0]            iter_cycles,
  input  logic [BANKS-1:0][3:0]  trip_max,
  input  logic [BANKS-1:0][7:0]  trip_banks,

  // Configuration and commands
  output logic                   cfg_enable,
  output logic [1:0]             cfg_iterations,
  output logic                   meter_clear,
  output logic                   axi_phase
);

  // ---------------------------------------------------------------------------
  // Register map, word addresses
  // ---------------------------------------------------------------------------
  localparam logic [5:0]  ADDR_ID          = 6'h00;
  localparam logic [5:0]  ADDR_CONFIG      = 6'h01;
  localparam logic [5:0]  ADDR_STATUS      = 6'h02;
  localparam logic [5:0]  ADDR_GRID_COUNT  = 6'h03;
  localparam logic [5:0]  ADDR_SLOT_CYCLES = 6'h04;
  localparam logic [5:0]  ADDR_ITER_CYCLES = 6'h05;
  localparam logic [5:0]  ADDR_METER_CLEAR = 6'h06;
  localparam logic [5:0]  ADDR_TRIP        = 6'h08;
  localparam logic [31:0] ID_VALUE         = 32'h5346_5401;

  // A meter clear reaches the meters in the core after the write's edge:
  // ITER_CYCLES one axi_aclk cycle later, through the core's two command
  // stages, and each TRIP_i three cycles later, through the partition's port
  // registers and back through the trip registers of sft_core_regs.
  localparam int          TRIP_CLEAR_CYCLES = 3;

  logic        aw_held;
  logic [5:0]  aw_addr;
  logic        w_held;
  logic [2:0]  w_data;
  logic        w_strobe;
  logic        aw_fire;
  logic        w_fire;
  logic        write_now;
  logic [5:0]  write_addr;
  logic [2:0]  write_data;
  logic        write_strobe;
  logic        b_valid;
  logic        b_fire;
  logic        ar_fire;
  logic        r_valid;
  logic        r_fire;
  logic [5:0]  read_addr;
  logic [31:0] read_value;
  logic [TRIP_CLEAR_CYCLES-2:0] clear_flight;
  logic        iter_clearing;
  logic        trip_clearing;

  // ---------------------------------------------------------------------------
  // Write channels
  // ---------------------------------------------------------------------------
  // Writes wait for the core as well, because METER_CLEAR reaches core logic
  assign s_axi_awready = axi_gate & core_axi_gate & !aw_held & !b_valid;
  assign s_axi_wready  = axi_gate & core_axi_gate & !w_held & !b_valid;
  assign s_axi_bvalid  = axi_gate & b_valid;
  assign s_axi_bresp   = 2'b00;

  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire  = s_axi_wvalid & s_axi_wready;
  assign b_fire  = s_axi_bvalid & s_axi_bready;

  // The write takes place in the cycle in which both halves are present.
  // Every writable field lies in bits 5:4 and 0.
  assign write_now    = (aw_held | aw_fire) & (w_held | w_fire);
  assign write_addr   = aw_held ? aw_addr : s_axi_awaddr[7:2];
  assign write_data   = w_held ? w_data : {s_axi_wdata[5:4], s_axi_wdata[0]};
  assign write_strobe = w_held ? w_strobe : s_axi_wstrb[0];

  always_ff @(posedge axi_aclk) begin
    if (axi_reset) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      aw_held <= (aw_held | aw_fire) & !write_now;
      w_held  <= (w_held | w_fire) & !write_now;
      b_valid <= write_now | (b_valid & !b_fire);
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (aw_fire) begin
      aw_addr <= s_axi_awaddr[7:2];
    end
    if (w_fire) begin
      w_data   <= {s_axi_wdata[5:4], s_axi_wdata[0]};
      w_strobe <= s_axi_wstrb[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Writable registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge axi_aclk) begin
    if (axi_reset) begin
      cfg_enable     <= 1'b0;
      cfg_iterations <= 2'd3;
      meter_clear    <= 1'b0;
      axi_phase      <= 1'b0;
    end else begin
      axi_phase   <= !axi_phase;
      meter_clear <= write_now & write_strobe & (write_addr == ADDR_METER_CLEAR) & write_data[0];
      if (write_now && write_strobe && write_addr == ADDR_CONFIG) begin
        cfg_enable     <= write_data[0];
        cfg_iterations <= write_data[2:1];
      end
    end
  end

  // Until a meter clear has reached a meter, a read of it returns 0, the
  // value that the clear leaves
  always_ff @(posedge axi_aclk) begin
    if (axi_reset) begin
      clear_flight <= '0;
    end else begin
      clear_flight <= {clear_flight[TRIP_CLEAR_CYCLES-3:0], meter_clear};
    end
  end

  assign iter_clearing = meter_clear;
  assign trip_clearing = meter_clear | (|clear_flight);

  // ---------------------------------------------------------------------------
  // Read channels
  // ---------------------------------------------------------------------------
  assign s_axi_arready = axi_gate & !r_valid;
  assign s_axi_rvalid  = axi_gate & r_valid;
  assign s_axi_rresp   = 2'b00;

  assign ar_fire   = s_axi_arvalid & s_axi_arready;
  assign r_fire    = s_axi_rvalid & s_axi_rready;
  assign read_addr = s_axi_araddr[7:2];

  always_comb begin
    read_value = '0;
    case (read_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CONFIG: begin
        read_value = {26'd0, cfg_iterations, 3'd0, cfg_enable};
      end
      ADDR_STATUS: begin
        read_value = {28'd0, status};
      end
      ADDR_GRID_COUNT: begin
        read_value = grid_count;
      end
      ADDR_SLOT_CYCLES: begin
        read_value = 32'(SLOT_CYCLES);
      end
      ADDR_ITER_CYCLES: begin
        read_value = iter_clearing ? 32'd0 : {16'd0, iter_cycles};
      end
      default: begin
        for (int i = 0; i < BANKS; i++) begin
          if (read_addr == ADDR_TRIP + 6'(i)) begin
            read_value = trip_clearing ? 32'd0 : {16'd0, trip_banks[i], 4'd0, trip_max[i]};
          end
        end
      end
    endcase
  end

  // A read accepted with a write returns the old value, since the write
  // lands on the same edge
  always_ff @(posedge axi_aclk) begin
    if (axi_reset) begin
      r_valid     <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      if (ar_fire) begin
        r_valid     <= 1'b1;
        s_axi_rdata <= read_value;
      end else if (r_fire) begin
        r_valid <= 1'b0;
      end
    end
  end

endmodule
