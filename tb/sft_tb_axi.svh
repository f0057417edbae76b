// ============================================================================
// sft_tb_axi.svh
// AXI4-Lite master tasks and register checker
// ============================================================================

// ----------------------------------------------------------------------------
// Register map
// ----------------------------------------------------------------------------
localparam logic [7:0]  REG_ID          = 8'h00;
localparam logic [7:0]  REG_CONFIG      = 8'h04;
localparam logic [7:0]  REG_STATUS      = 8'h08;
localparam logic [7:0]  REG_GRID_COUNT  = 8'h0C;
localparam logic [7:0]  REG_SLOT_CYCLES = 8'h10;
localparam logic [7:0]  REG_ITER_CYCLES = 8'h14;
localparam logic [7:0]  REG_METER_CLEAR = 8'h18;
localparam logic [7:0]  REG_TRIP_0      = 8'h20;

localparam logic [31:0] ID_VALUE        = 32'h5346_5401;
localparam logic [31:0] CONFIG_RESET    = 32'h0000_0030;
localparam logic [31:0] CONFIG_FIELDS   = 32'h0000_0031;

localparam int          STATUS_IN_RESET = 0;
localparam int          STATUS_GRID     = 1;
localparam int          STATUS_FRAME    = 2;
localparam int          STATUS_REPORT   = 3;

function automatic string register_name(logic [7:0] address);
  int index = int'(address[7:2]);
  case (index)
    0:       return "ID";
    1:       return "CONFIG";
    2:       return "STATUS";
    3:       return "GRID_COUNT";
    4:       return "SLOT_CYCLES";
    5:       return "ITER_CYCLES";
    6:       return "METER_CLEAR";
    default: return (index >= 8 && index < 16) ? $sformatf("TRIP_%0d", index - 8) : $sformatf("unlisted 0x%02h", address);
  endcase
endfunction

// ----------------------------------------------------------------------------
// Response readiness
// ----------------------------------------------------------------------------
bit axi_b_hold = 1'b0;
bit axi_r_hold = 1'b0;

always @(posedge axi_aclk) begin
  settle();
  s_axi_bready <= !axi_b_hold;
  s_axi_rready <= !axi_r_hold;
end

// ----------------------------------------------------------------------------
// Master tasks
// ----------------------------------------------------------------------------
// A task gives up once the register reset asserts, as the design then drops
// the transfer without a response. The epoch tells a later task apart.
int axi_epoch = 0;

localparam int AXI_PATIENCE = 4000;

function automatic bit axi_live(input int epoch);
  return axi_aresetn && axi_epoch == epoch;
endfunction

task automatic axi_step(inout int waited, input string what);
  @(posedge axi_aclk);
  waited++;
  if (waited > AXI_PATIENCE)
    fail($sformatf("AXI %s: no handshake in %0d cycles", what, AXI_PATIENCE));
endtask

task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF,
                         input int address_delay = 0, input int data_delay = 0);
  int epoch          = axi_epoch;
  int address_waited = 0;
  int data_waited    = 0;
  int waited         = 0;

  fork
    begin
      repeat (address_delay) @(posedge axi_aclk);
      settle();
      if (axi_live(epoch)) begin
        s_axi_awaddr  <= address;
        s_axi_awvalid <= 1'b1;
        forever begin
          axi_step(address_waited, {"write address to ", register_name(address)});
          if (!axi_live(epoch) || s_axi_awready)
            break;
        end
        settle();
        s_axi_awvalid <= 1'b0;
        s_axi_awaddr  <= 8'(random_below(256));
      end
    end
    begin
      repeat (data_delay) @(posedge axi_aclk);
      settle();
      if (axi_live(epoch)) begin
        s_axi_wdata  <= data;
        s_axi_wstrb  <= strobes;
        s_axi_wvalid <= 1'b1;
        forever begin
          axi_step(data_waited, {"write data to ", register_name(address)});
          if (!axi_live(epoch) || s_axi_wready)
            break;
        end
        settle();
        s_axi_wvalid <= 1'b0;
        s_axi_wdata  <= 32'(random_below(32'h7FFF_FFFF));
      end
    end
  join
  if (!axi_live(epoch))
    return;
  forever begin
    axi_step(waited, {"write response from ", register_name(address)});
    if (!axi_live(epoch) || (s_axi_bvalid && s_axi_bready))
      break;
  end
endtask

task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output bit answered, input int delay = 0);
  int epoch  = axi_epoch;
  int waited = 0;

  answered = 1'b0;
  data     = 32'h0;
  repeat (delay) @(posedge axi_aclk);
  settle();
  if (!axi_live(epoch))
    return;
  s_axi_araddr  <= address;
  s_axi_arvalid <= 1'b1;
  forever begin
    axi_step(waited, {"read address to ", register_name(address)});
    if (!axi_live(epoch) || s_axi_arready)
      break;
  end
  settle();
  s_axi_arvalid <= 1'b0;
  s_axi_araddr  <= 8'(random_below(256));
  if (!axi_live(epoch))
    return;
  waited = 0;
  forever begin
    axi_step(waited, {"read data from ", register_name(address)});
    if (!axi_live(epoch) || (s_axi_rvalid && s_axi_rready))
      break;
  end
  if (!axi_live(epoch))
    return;
  data     = s_axi_rdata;
  answered = 1'b1;
endtask

task automatic read_register(input logic [7:0] address, output logic [31:0] data);
  bit answered;
  axi_read(address, data, answered);
  if (!answered)
    fail($sformatf("read of %s got no response", register_name(address)));
endtask

task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input string when);
  logic [31:0] data;
  read_register(address, data);
  if ((data & mask) != (value & mask))
    fail($sformatf("%s %s: read 0x%08h, expected 0x%08h under mask 0x%08h", register_name(address), when, data, value, mask));
endtask

task automatic configure(input int iterations);
  axi_write(REG_CONFIG, 32'h1 | (32'(iterations - 1) << 4));
endtask

// ----------------------------------------------------------------------------
// Output timing
// ----------------------------------------------------------------------------
// AXI outputs change only after rising edges of axi_aclk, and asynchronously
// only when axi_aresetn falls (AMBA AXI and ACE Protocol Specification,
// A3.1.1 and A3.1.2). The simulator's start is left out.
realtime axi_edge_time     = -1.0;
realtime axi_reset_fall    = -1.0;
longint  axi_output_events = 0;

always @(posedge axi_aclk)
  axi_edge_time = $realtime;

always @(negedge axi_aresetn)
  axi_reset_fall = $realtime;

always @(s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata,
         s_axi_rresp) begin
  axi_output_events++;
  if ($realtime > 0.2 && axi_aresetn && $realtime != axi_edge_time && $realtime != axi_reset_fall)
    fail($sformatf("AXI output changed at %0.3f ns, between axi_aclk edges (last edge %0.3f ns, core_rst_n %b): awready %b wready %b bvalid %b arready %b rvalid %b",
                   $realtime, axi_edge_time, core_rst_n, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                   s_axi_rvalid));
end

// ----------------------------------------------------------------------------
// Register checker
// ----------------------------------------------------------------------------
// CONFIG is modelled here. A write takes effect at the edge at which its
// address and data are both held, so a read accepted at that edge or before
// gets the old value and a later one the new value.
typedef struct {
  logic [7:0]  address;
  bit          known;
  logic [31:0] value;
  logic [31:0] mask;
} read_expect_t;

read_expect_t read_expects [$];
logic [31:0]  config_model        = CONFIG_RESET;
bit           write_address_held  = 1'b0;
bit           write_data_held     = 1'b0;
bit           write_response_due  = 1'b0;
logic [7:0]   held_address        = 8'h0;
logic [31:0]  held_data           = 32'h0;
logic [3:0]   held_strobes        = 4'h0;
int           axi_release_edges   = 0;
longint       axi_writes_done     = 0;
longint       axi_reads_accepted  = 0;
longint       axi_responses       = 0;
int           config_meets        = 0;
bit           read_stalled        = 1'b0;
logic [33:0]  read_stalled_beat   = 34'h0;
bit           response_stalled    = 1'b0;
logic [1:0]   response_stalled_code = 2'h0;
int           core_low_edges        = 0;
bit           write_in_core_reset   = 1'b0;

function automatic read_expect_t expect_for(logic [7:0] address);
  read_expect_t entry;
  int           index = int'(address[7:2]);
  entry.address = address;
  entry.known   = 1'b1;
  entry.mask    = 32'hFFFF_FFFF;
  entry.value   = 32'h0;
  if (index == 0) begin
    entry.value = ID_VALUE;
  end else if (index == 1) begin
    entry.value = config_model;
    entry.mask  = CONFIG_FIELDS;
  end else if (index == 4) begin
    entry.value = 32'(SLOT_CYCLES);
  end else if (index == 7 || index >= 16) begin
    entry.value = 32'h0;
  end else begin
    entry.known = 1'b0;
  end
  return entry;
endfunction

function automatic logic [31:0] apply_strobes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobes);
  logic [31:0] result = old_value;
  for (int lane = 0; lane < 4; lane++)
    if (strobes[lane])
      result[8 * lane +: 8] = data[8 * lane +: 8];
  return result;
endfunction

always @(posedge axi_aclk) begin
  read_expect_t entry;
  bit           read_config;

  // Quiet outputs in register reset
  if (!axi_aresetn || axi_release_edges < RELEASE_EDGES) begin
    if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)
      fail($sformatf("AXI output high %s register reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                     axi_aresetn ? string'("in the first four cycles after") : string'("during"),
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
  end

  // Write channels closed in core reset, from the second axi_aclk edge after
  // core_rst_n falls. The readies rise 2 to 3 core cycles after the core's
  // release, so the check runs to the seventh core edge after core_rst_n rises.
  if ((!core_rst_n && core_low_edges >= 2) || (core_rst_n && edges_after(core_rise_cycle) <= RELEASE_EDGES + 3)) begin
    if (s_axi_awready || s_axi_wready)
      fail($sformatf("AXI write ready high %s core reset: awready %b wready %b",
                     core_rst_n ? string'("in the first seven core cycles after") : string'("from the second axi_aclk edge of"),
                     s_axi_awready, s_axi_wready));
  end
  core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
  if (!core_rst_n && s_axi_awvalid && s_axi_awready)
    write_in_core_reset = 1'b1;

  if (!axi_aresetn) begin
    axi_release_edges  = 0;
    read_expects.delete();
    config_model       = CONFIG_RESET;
    write_address_held = 1'b0;
    write_data_held    = 1'b0;
    write_response_due = 1'b0;
    read_stalled       = 1'b0;
    response_stalled   = 1'b0;
  end else begin
    if (axi_release_edges < RELEASE_EDGES)
      axi_release_edges++;

    // Held responses
    if (read_stalled && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != read_stalled_beat))
      fail($sformatf("AXI read data withdrawn or changed before it was taken: rvalid %b data 0x%08h, was 0x%08h",
                     s_axi_rvalid, s_axi_rdata, read_stalled_beat[31:0]));
    if (response_stalled && (!s_axi_bvalid || s_axi_bresp != response_stalled_code))
      fail("AXI write response withdrawn or changed before it was taken");

    // Read address, against the registers before this cycle's write
    read_config = 1'b0;
    if (s_axi_arvalid && s_axi_arready) begin
      read_expects.push_back(expect_for(s_axi_araddr));
      read_config = (s_axi_araddr[7:2] == REG_CONFIG[7:2]);
      axi_reads_accepted++;
    end

    // Write response
    if (s_axi_bvalid && s_axi_bready) begin
      if (!write_response_due)
        fail("AXI write response without a write");
      if (s_axi_bresp != 2'b00)
        fail($sformatf("AXI write to %s answered %0d, expected OKAY", register_name(held_address), s_axi_bresp));
      write_response_due = 1'b0;
      axi_responses++;
    end

    // Write address and data
    if (s_axi_awvalid && s_axi_awready) begin
      if (write_address_held || write_response_due)
        fail($sformatf("AXI write address 0x%02h accepted before the previous write had its response", s_axi_awaddr));
      write_address_held = 1'b1;
      held_address       = s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      if (write_data_held || write_response_due)
        fail($sformatf("AXI write data 0x%08h accepted before the previous write had its response", s_axi_wdata));
      write_data_held = 1'b1;
      held_data       = s_axi_wdata;
      held_strobes    = s_axi_wstrb;
    end
    if (write_address_held && write_data_held) begin
      if (held_address[7:2] == REG_CONFIG[7:2]) begin
        if (read_config)
          config_meets++;
        config_model = apply_strobes(config_model, held_data, held_strobes) & CONFIG_FIELDS;
      end
      write_address_held = 1'b0;
      write_data_held    = 1'b0;
      write_response_due = 1'b1;
      axi_writes_done++;
    end

    // Read data
    if (s_axi_rvalid && s_axi_rready) begin
      if (read_expects.size() == 0)
        fail($sformatf("AXI read data 0x%08h without a read", s_axi_rdata));
      else begin
        entry = read_expects.pop_front();
        if (s_axi_rresp != 2'b00)
          fail($sformatf("AXI read of %s answered %0d, expected OKAY", register_name(entry.address), s_axi_rresp));
        if (entry.known && (s_axi_rdata & entry.mask) != (entry.value & entry.mask))
          fail($sformatf("AXI read of %s returned 0x%08h, expected 0x%08h under mask 0x%08h",
                         register_name(entry.address), s_axi_rdata, entry.value, entry.mask));
      end
    end

    read_stalled          = s_axi_rvalid && !s_axi_rready;
    read_stalled_beat     = {s_axi_rresp, s_axi_rdata};
    response_stalled      = s_axi_bvalid && !s_axi_bready;
    response_stalled_code = s_axi_bresp;
  end
end
