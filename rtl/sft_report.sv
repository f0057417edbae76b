// ============================================================================
// sft_report.sv
// Report buffer and report stream
// ============================================================================

module sft_report
  import sft_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   core_gate,
  input  logic                   scan_en,

  // Grid end
  input  logic                   grid_end,
  input  logic [2:0]             grid_iterations,
  input  logic [15:0]            grid_number,
  input  logic [BANKS-1:0][9:0]  sts_source_id,
  input  logic [BANKS-1:0]       sts_active,
  input  logic [BANKS-1:0][15:0] sts_phi,
  input  logic [BANKS-1:0][31:0] sts_power,
  output logic                   report_empty,

  // Report port
  output logic                   rpt_out_valid,
  input  logic                   rpt_out_ready,
  output logic [31:0]            rpt_out_data,
  output logic                   rpt_out_first,
  output logic                   rpt_out_last
);

  typedef enum logic [1:0] {
    WORD_HEADER,
    WORD_LANE_FIRST,
    WORD_LANE_SECOND
  } word_kind_t;

  logic                   buffer_clk;
  logic [2:0]             buffer_iterations;
  logic [15:0]            buffer_number;
  logic [BANKS-1:0]       buffer_active;
  logic [BANKS-1:0][9:0]  buffer_source_id;
  logic [BANKS-1:0][15:0] buffer_phi;
  logic [BANKS-1:0][31:0] buffer_power;

  logic                   pending;
  logic                   words_left;
  word_kind_t             next_kind;
  logic [BANKS-1:0]       remaining;
  logic [BANKS-1:0]       lane_select;
  logic [2:0]             lane_index;
  logic [9:0]             lane_source_id;
  logic [15:0]            lane_phi;
  logic [31:0]            lane_power;
  logic                   lane_final;
  logic [31:0]            next_data;
  logic                   next_last;
  logic                   load;
  logic                   out_valid;
  logic                   out_fire;

  // ---------------------------------------------------------------------------
  // Report buffer
  // ---------------------------------------------------------------------------
  sft_clock_gate u_buffer_gate (
    .clk         (core_clk),
    .enable      (grid_end | core_reset),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // The buffer holds data only, since pending below marks a report. The gate
  // opens in reset too, so the buffer takes the partitions' reset values and
  // needs no reset of its own.
  always_ff @(posedge buffer_clk) begin
    buffer_iterations <= grid_iterations;
    buffer_number     <= grid_number;
    buffer_active     <= sts_active;
    buffer_source_id  <= sts_source_id;
    buffer_phi        <= sts_phi;
    buffer_power      <= sts_power;
  end

  // ---------------------------------------------------------------------------
  // Next word
  // ---------------------------------------------------------------------------
  assign lane_select = remaining & (~remaining + 1'b1);
  assign lane_final  = (remaining == lane_select);

  always_comb begin
    lane_index     = '0;
    lane_source_id = '0;
    lane_phi       = '0;
    lane_power     = '0;
    for (int i = 0; i < BANKS; i++) begin
      lane_index     = lane_index | ({3{lane_select[i]}} & 3'(i));
      lane_source_id = lane_source_id | ({10{lane_select[i]}} & buffer_source_id[i]);
      lane_phi       = lane_phi | ({16{lane_select[i]}} & buffer_phi[i]);
      lane_power     = lane_power | ({32{lane_select[i]}} & buffer_power[i]);
    end
  end

  always_comb begin
    case (next_kind)
      WORD_LANE_FIRST: begin
        next_data = {lane_phi, lane_index, 3'd0, lane_source_id};
        next_last = 1'b0;
      end
      WORD_LANE_SECOND: begin
        next_data = lane_power;
        next_last = lane_final;
      end
      default: begin
        next_data = {buffer_number, 5'd0, buffer_iterations, buffer_active};
        next_last = (buffer_active == '0);
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------
  assign load = words_left & (!out_valid | out_fire);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pending    <= 1'b0;
      words_left <= 1'b0;
      next_kind  <= WORD_HEADER;
      remaining  <= '0;
    end else if (grid_end) begin
      pending    <= 1'b1;
      words_left <= 1'b1;
      next_kind  <= WORD_HEADER;
    end else begin
      if (out_fire && rpt_out_last) begin
        pending <= 1'b0;
      end
      if (load) begin
        case (next_kind)
          WORD_LANE_FIRST: begin
            next_kind <= WORD_LANE_SECOND;
          end
          WORD_LANE_SECOND: begin
            next_kind  <= WORD_LANE_FIRST;
            remaining  <= remaining & ~lane_select;
            words_left <= !lane_final;
          end
          default: begin
            next_kind  <= WORD_LANE_FIRST;
            remaining  <= buffer_active;
            words_left <= (buffer_active != '0);
          end
        endcase
      end
    end
  end

  assign report_empty = !pending;

  // ---------------------------------------------------------------------------
  // Report port
  // ---------------------------------------------------------------------------
  assign rpt_out_valid = core_gate & out_valid;
  assign out_fire      = rpt_out_valid & rpt_out_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_valid     <= 1'b0;
      rpt_out_data  <= '0;
      rpt_out_first <= 1'b0;
      rpt_out_last  <= 1'b0;
    end else if (load) begin
      out_valid     <= 1'b1;
      rpt_out_data  <= next_data;
      rpt_out_first <= (next_kind == WORD_HEADER);
      rpt_out_last  <= next_last;
    end else if (out_fire) begin
      out_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // Checks wait for the synchronizer's release as well, because the
  // distributed reset is still unknown at the first edges after power-on.
  always_ff @(posedge core_clk) begin
    if (!core_reset && core_gate) begin
      assert (!grid_end || !pending)
        else $error("report copied over an unsent report");
    end
  end

endmodule
