// ============================================================================
// sft_cmul.sv
// Complex multiplier, three real products, three stages
// ============================================================================

module sft_cmul (
  input  logic               clk,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic               conj_b,
  output logic signed [34:0] res_re,
  output logic signed [34:0] res_im
);

  // ---------------------------------------------------------------------------
  // Operands and pre-additions
  // ---------------------------------------------------------------------------
  // With t = b_im, or -b_im for conj(b):
  //   k1 = b_re (a_re + a_im),  k2 = a_re (t - b_re),  k3 = a_im (b_re + t)
  //   re = k1 - k3,             im = k1 + k2
  logic signed [17:0] op_a_re;
  logic signed [17:0] op_a_im;
  logic signed [15:0] op_b_re;
  logic signed [18:0] op_a_sum;
  logic signed [17:0] op_b_diff;
  logic signed [17:0] op_b_sum;

  always_ff @(posedge clk) begin
    op_a_re   <= a_re;
    op_a_im   <= a_im;
    op_b_re   <= b_re;
    op_a_sum  <= 19'(a_re) + 19'(a_im);
    op_b_diff <= conj_b ? -18'(b_im) - 18'(b_re) : 18'(b_im) - 18'(b_re);
    op_b_sum  <= conj_b ? 18'(b_re) - 18'(b_im) : 18'(b_re) + 18'(b_im);
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // Each product is split at bit 8 of its second factor, so this stage holds
  // two short multiplies and the next adds all partial products of a
  // component in one carry-save tree.
  logic signed [27:0] k1_low;
  logic signed [26:0] k1_high;
  logic signed [26:0] k2_low;
  logic signed [27:0] k2_high;
  logic signed [26:0] k3_low;
  logic signed [27:0] k3_high;

  always_ff @(posedge clk) begin
    k1_low  <= op_a_sum * $signed({1'b0, op_b_re[7:0]});
    k1_high <= op_a_sum * $signed(op_b_re[15:8]);
    k2_low  <= op_a_re * $signed({1'b0, op_b_diff[7:0]});
    k2_high <= op_a_re * $signed(op_b_diff[17:8]);
    k3_low  <= op_a_im * $signed({1'b0, op_b_sum[7:0]});
    k3_high <= op_a_im * $signed(op_b_sum[17:8]);
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------
  // Both results fit in 35 bits, so the sums are taken modulo 2^35.
  logic [34:0] k1_low_wide;
  logic [34:0] k1_high_wide;
  logic [34:0] k2_low_wide;
  logic [34:0] k2_high_wide;
  logic [34:0] k3_low_wide;
  logic [34:0] k3_high_wide;

  assign k1_low_wide  = 35'(k1_low);
  assign k1_high_wide = {k1_high, 8'b0};
  assign k2_low_wide  = 35'(k2_low);
  assign k2_high_wide = {k2_high[26:0], 8'b0};
  assign k3_low_wide  = 35'(k3_low);
  assign k3_high_wide = {k3_high[26:0], 8'b0};

  always_ff @(posedge clk) begin
    res_re <= k1_high_wide + k1_low_wide - k3_high_wide - k3_low_wide;
    res_im <= k1_high_wide + k1_low_wide + k2_high_wide + k2_low_wide;
  end

endmodule
