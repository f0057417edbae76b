// ============================================================================
// sft_trip_meter.sv
// Lane round-trip meter for the probe grid
// ============================================================================

module sft_trip_meter (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic [2:0]  part_index,
  input  logic        slot_start,
  input  logic [2:0]  slot_low,
  input  logic        iter_run,
  input  logic        iter_first,
  input  logic        req_rd_en,
  input  logic [7:0]  req_rd_addr,
  input  logic [10:0] rsp_tag,
  output logic [3:0]  trip_max,
  output logic [7:0]  trip_banks
);

  // ---------------------------------------------------------------------------
  // Slot alignment
  // ---------------------------------------------------------------------------
  logic       slot_start_delayed;
  logic       request_first;
  logic [2:0] bank_offset;
  logic [2:0] request_bank;
  logic       request_probe;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_start_delayed <= 1'b0;
      request_first      <= 1'b0;
    end else begin
      slot_start_delayed <= slot_start;
      request_first      <= slot_start_delayed;
    end
  end

  // bank = (slot + 5 * part_index) mod 8
  assign bank_offset = part_index * 3'd5;

  // The slot fields are taken in the second cycle of the slot, while the
  // control band still holds them, so that they line up with the request band
  // one cycle later.
  always_ff @(posedge clk) begin
    if (slot_start_delayed) begin
      request_bank  <= slot_low + bank_offset;
      request_probe <= iter_run & iter_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Probe
  // ---------------------------------------------------------------------------
  logic        busy;
  logic [3:0]  count;
  logic [10:0] tag;
  logic        bank_wanted;
  logic        start;
  logic        match;
  logic        finish;

  // A probe starts only on a bank not yet measured, until every bank has
  // been. Without this the two-cycle slot restarts the meter every fourth
  // slot, which reaches only two of the eight banks.
  assign bank_wanted = !trip_banks[request_bank] || (&trip_banks);
  assign start       = !busy && request_first && request_probe && req_rd_en && bank_wanted;
  assign match       = busy && (rsp_tag == tag);
  assign finish      = match || (busy && count == 4'd15);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      count <= 4'd1;
      tag   <= {request_bank, req_rd_addr};
    end else if (busy) begin
      count <= count + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      trip_max   <= '0;
      trip_banks <= '0;
    end else if (match) begin
      if (count > trip_max) begin
        trip_max <= count;
      end
      trip_banks[tag[10:8]] <= 1'b1;
    end
  end

endmodule
