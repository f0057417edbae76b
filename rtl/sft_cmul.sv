// ============================================================================
// sft_cmul.sv
// Complex multiplier, three real products, pipelined
// ============================================================================

module sft_cmul
  import sft_lane_pkg::*;
(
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
  // Operand registers
  // ---------------------------------------------------------------------------
  // The job selection in front of the unit has the whole cycle, so nothing
  // is computed before these registers.
  logic signed [17:0] in_a_re;
  logic signed [17:0] in_a_im;
  logic signed [15:0] in_b_re;
  logic signed [15:0] in_b_im;
  logic               in_conj;

  always_ff @(posedge clk) begin
    in_a_re <= a_re;
    in_a_im <= a_im;
    in_b_re <= b_re;
    in_b_im <= b_im;
    in_conj <= conj_b;
  end

  // ---------------------------------------------------------------------------
  // Pre-additions
  // ---------------------------------------------------------------------------
  // With t = b_im, or -b_im for conj(b):
  //   k1 = b_re (a_re + a_im),  k2 = a_re (t - b_re),  k3 = a_im (b_re + t)
  //   re = k1 - k3,             im = k1 + k2
  logic signed [17:0] op_a_re;
  logic signed [17:0] op_a_im;
  logic signed [17:0] op_b_re;
  logic signed [18:0] op_a_sum;
  logic signed [18:0] op_b_diff;
  logic signed [18:0] op_b_sum;

  always_ff @(posedge clk) begin
    op_a_re   <= in_a_re;
    op_a_im   <= in_a_im;
    op_b_re   <= 18'(in_b_re);
    op_a_sum  <= 19'(in_a_re) + 19'(in_a_im);
    op_b_diff <= in_conj ? -19'(in_b_im) - 19'(in_b_re) : 19'(in_b_im) - 19'(in_b_re);
    op_b_sum  <= in_conj ? 19'(in_b_re) - 19'(in_b_im) : 19'(in_b_re) + 19'(in_b_im);
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // The pre-added value is the multiplicand, and the plain operand is cut
  // into three 6-bit slices, so each product is three short multiplies.
  logic signed [25:0] k1_part[3];
  logic signed [25:0] k2_part[3];
  logic signed [25:0] k3_part[3];

  always_ff @(posedge clk) begin
    k1_part[0] <= op_a_sum  * $signed({1'b0, op_b_re[5:0]});
    k1_part[1] <= op_a_sum  * $signed({1'b0, op_b_re[11:6]});
    k1_part[2] <= op_a_sum  * $signed(op_b_re[17:12]);
    k2_part[0] <= op_b_diff * $signed({1'b0, op_a_re[5:0]});
    k2_part[1] <= op_b_diff * $signed({1'b0, op_a_re[11:6]});
    k2_part[2] <= op_b_diff * $signed(op_a_re[17:12]);
    k3_part[0] <= op_b_sum  * $signed({1'b0, op_a_im[5:0]});
    k3_part[1] <= op_b_sum  * $signed({1'b0, op_a_im[11:6]});
    k3_part[2] <= op_b_sum  * $signed(op_a_im[17:12]);
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------
  // Both results fit in 35 bits, so the sums are taken modulo 2^35. With a
  // fifth stage each product is completed first.
  logic [34:0] k1;
  logic [34:0] k2;
  logic [34:0] k3;

  assign k1 = 35'(k1_part[0]) + {35'(k1_part[1]), 6'b0} + {35'(k1_part[2]), 12'b0};
  assign k2 = 35'(k2_part[0]) + {35'(k2_part[1]), 6'b0} + {35'(k2_part[2]), 12'b0};
  assign k3 = 35'(k3_part[0]) + {35'(k3_part[1]), 6'b0} + {35'(k3_part[2]), 12'b0};

  if (CMUL_LATENCY == 5) begin : g_product_stage
    logic [34:0] k1_q;
    logic [34:0] k2_q;
    logic [34:0] k3_q;

    always_ff @(posedge clk) begin
      k1_q <= k1;
      k2_q <= k2;
      k3_q <= k3;
    end

    always_ff @(posedge clk) begin
      res_re <= k1_q - k3_q;
      res_im <= k1_q + k2_q;
    end
  end else begin : g_direct_sum
    always_ff @(posedge clk) begin
      res_re <= k1 - k3;
      res_im <= k1 + k2;
    end
  end

endmodule
