// ============================================================================
// sft_sync_seq.sv
// Source header and S-PSS/S-SSS sequence signs
// ============================================================================

module sft_sync_seq (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        header_write,
  input  logic [63:0] header_data,
  input  logic        grid_bind,
  input  logic [7:0]  subcarrier,
  output logic [9:0]  bound_id,
  output logic        bound_active,
  output logic        pss_negative,
  output logic        sss_negative
);

  // ---------------------------------------------------------------------------
  // m-sequences, 3GPP TS 38.211 section 8.4.2
  // ---------------------------------------------------------------------------
  // Bit i of each vector is x(i), built from x(0) to x(6) and the recursion
  // x(i + 7) = x(i + tap) + x(i) mod 2.
  function automatic logic [126:0] m_sequence(input logic [6:0] initial_bits, input int tap);
    logic [126:0] bits;
    bits = '0;
    bits[6:0] = initial_bits;
    for (int i = 0; i < 120; i++) begin
      bits[i+7] = bits[i+tap] ^ bits[i];
    end
    return bits;
  endfunction

  localparam logic [126:0] PSS_X  = m_sequence(7'b1110110, 4);
  localparam logic [126:0] SSS_X0 = m_sequence(7'b0000001, 4);
  localparam logic [126:0] SSS_X1 = m_sequence(7'b0000001, 1);

  // ---------------------------------------------------------------------------
  // Header registers
  // ---------------------------------------------------------------------------
  // The spare header is split into N_ID1 and N_ID2 while the rest of the frame
  // loads, at least 44 cycles before the grid can start, so the bound sequence
  // offsets are ready in the cycle after grid_bind.
  logic       header_clk;
  logic [9:0] spare_id;
  logic       spare_active;
  logic [8:0] spare_nid1;
  logic       spare_nid2;
  logic [6:0] spare_pss_offset;
  logic [5:0] spare_m0;
  logic [6:0] spare_m1;
  logic [6:0] bound_pss_offset;
  logic [5:0] bound_m0;
  logic [6:0] bound_m1;

  sft_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_write || grid_bind || reset),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (reset) begin
      spare_id         <= '0;
      spare_active     <= 1'b0;
      bound_id         <= '0;
      bound_active     <= 1'b0;
      bound_pss_offset <= '0;
      bound_m0         <= '0;
      bound_m1         <= '0;
    end else begin
      if (header_write) begin
        spare_id     <= header_data[9:0];
        spare_active <= header_data[16];
      end
      if (grid_bind) begin
        bound_id         <= spare_id;
        bound_active     <= spare_active;
        bound_pss_offset <= spare_pss_offset;
        bound_m0         <= spare_m0;
        bound_m1         <= spare_m1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Split of the spare ID
  // ---------------------------------------------------------------------------
  logic [1:0] id_group;
  logic [9:0] id_group_base;
  logic [1:0] nid1_group;
  logic [8:0] nid1_group_base;

  always_comb begin
    if (spare_id >= 10'd1008) begin
      id_group      = 2'd3;
      id_group_base = 10'd1008;
    end else if (spare_id >= 10'd672) begin
      id_group      = 2'd2;
      id_group_base = 10'd672;
    end else if (spare_id >= 10'd336) begin
      id_group      = 2'd1;
      id_group_base = 10'd336;
    end else begin
      id_group      = 2'd0;
      id_group_base = 10'd0;
    end
  end

  always_comb begin
    if (spare_nid1 >= 9'd224) begin
      nid1_group      = 2'd2;
      nid1_group_base = 9'd224;
    end else if (spare_nid1 >= 9'd112) begin
      nid1_group      = 2'd1;
      nid1_group_base = 9'd112;
    end else begin
      nid1_group      = 2'd0;
      nid1_group_base = 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    spare_nid1       <= 9'(spare_id - id_group_base);
    spare_nid2       <= id_group[0];
    spare_m1         <= 7'(spare_nid1 - nid1_group_base);
    spare_m0         <= 6'(15 * nid1_group + (spare_nid2 ? 5 : 0));
    spare_pss_offset <= spare_nid2 ? 7'd65 : 7'd22;
  end

  // ---------------------------------------------------------------------------
  // Sequence lookup, one cycle after the subcarrier
  // ---------------------------------------------------------------------------
  // Indices are (k - 2 + m) mod 127; subcarriers outside 2 to 128 give
  // unused values.
  function automatic logic [6:0] index_mod(input logic [7:0] k, input logic [6:0] offset);
    logic [8:0] sum;
    sum = {1'b0, k} + {2'b00, offset} - 9'd2;
    return (sum >= 9'd127) ? 7'(sum - 9'd127) : sum[6:0];
  endfunction

  logic [6:0] pss_index;
  logic [6:0] x0_index;
  logic [6:0] x1_index;

  always_ff @(posedge clk) begin
    pss_index <= index_mod(subcarrier, bound_pss_offset);
    x0_index  <= index_mod(subcarrier, {1'b0, bound_m0});
    x1_index  <= index_mod(subcarrier, bound_m1);
  end

  // The tables are read through a one-hot select, because synthesis turns a
  // plain read of a constant vector into a ROM and moves the index register
  // behind it, which puts the index arithmetic and the table in one cycle.
  function automatic logic table_bit(input logic [126:0] table_bits, input logic [6:0] index);
    logic [126:0] select;
    for (int i = 0; i < 127; i++) begin
      select[i] = (index == 7'(i));
    end
    return |(select & table_bits);
  endfunction

  assign pss_negative = table_bit(PSS_X, pss_index);
  assign sss_negative = table_bit(SSS_X0, x0_index) ^ table_bit(SSS_X1, x1_index);

endmodule
