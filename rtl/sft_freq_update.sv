// ============================================================================
// sft_freq_update.sv
// Frequency sums and the step update of each iteration
// ============================================================================

module sft_freq_update
  import sft_lane_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    clear,
  input  logic                    grid_bind,
  input  logic                    start,
  input  logic [EX_KIND_BITS-1:0] result_kind[EX_COUNT],
  input  logic signed [34:0]      result_re  [EX_COUNT],
  input  logic signed [34:0]      result_im  [EX_COUNT],
  input  logic [1:0]              v_take,
  output logic [1:0]              v_pending,
  output logic signed [14:0]      scaled_re  [4],
  output logic signed [14:0]      scaled_im  [4],
  output logic [15:0]             phi,
  output logic [15:0]             phi_prev
);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // S_ABS and S_FILL take one sum a cycle. V_WAIT collects the two V products,
  // then V is scaled and its angle taken. The V products are asked for while
  // the last scaled sum is written, because a job takes its operands in the
  // cycle after it is decoded.
  typedef enum logic [3:0] {
    IDLE,
    S_ABS,
    S_SCALE,
    S_FILL,
    V_WAIT,
    V_ABS,
    V_NORM,
    V_SCALE,
    V_START,
    ANGLE
  } state_t;

  state_t      state;
  logic [1:0]  count;
  logic [1:0]  v_received;
  logic [1:0]  v_arriving;
  logic        vector_done;
  logic [15:0] vector_angle;
  logic [1:0]  v_term;

  for (genvar x = 0; x < EX_COUNT; x++) begin : g_v_term
    assign v_term[x] = (result_kind[x] == KIND_V1) || (result_kind[x] == KIND_V2);
  end

  assign v_arriving = 2'(v_term[0]) + 2'(v_term[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= IDLE;
      count      <= '0;
      v_pending  <= '0;
      v_received <= '0;
    end else begin
      v_pending <= v_pending & ~v_take;
      case (state)
        IDLE: begin
          if (start) begin
            state <= S_ABS;
            count <= '0;
          end
        end
        S_ABS: begin
          count <= count + 2'd1;
          if (count == 2'd3) begin
            state <= S_SCALE;
          end
        end
        S_SCALE: begin
          state <= S_FILL;
        end
        S_FILL: begin
          count <= count + 2'd1;
          if (count == 2'd2) begin
            v_pending <= 2'b11;
          end
          if (count == 2'd3) begin
            state      <= V_WAIT;
            v_received <= '0;
          end
        end
        V_WAIT: begin
          v_received <= v_received + v_arriving;
          if (v_received + v_arriving == 2'd2) begin
            state <= V_ABS;
          end
        end
        V_ABS: begin
          state <= V_NORM;
        end
        V_NORM: begin
          state <= V_SCALE;
        end
        V_SCALE: begin
          state <= V_START;
        end
        V_START: begin
          state <= ANGLE;
        end
        default: begin
          if (vector_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Frequency terms
  // ---------------------------------------------------------------------------
  // A term is the product shifted by 10. It is registered with a one-hot
  // select of its sum, so that the adder starts from registers.
  logic [1:0]         term_valid;
  logic [3:0]         term_target;
  logic signed [31:0] term_re [EX_COUNT];
  logic signed [31:0] term_im [EX_COUNT];

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid  <= '0;
      term_target <= '0;
    end else begin
      term_target <= '0;
      for (int x = 0; x < EX_COUNT; x++) begin
        term_valid[x] <= (result_kind[x] >= KIND_F1) && (result_kind[x] <= KIND_F4);
        for (int l = 0; l < 4; l++) begin
          if (result_kind[x] == KIND_F1 + 4'(l)) begin
            term_target[l] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < EX_COUNT; x++) begin
      term_re[x] <= 32'(result_re[x] >>> 10);
      term_im[x] <= 32'(result_im[x] >>> 10);
    end
  end

  // ---------------------------------------------------------------------------
  // Sums S_1 to S_4
  // ---------------------------------------------------------------------------
  // Both positions of one cycle always add to the same sum.
  logic signed [31:0] sum_re [4];
  logic signed [31:0] sum_im [4];
  logic signed [31:0] base_re;
  logic signed [31:0] base_im;
  logic signed [31:0] next_re;
  logic signed [31:0] next_im;

  always_comb begin
    base_re = '0;
    base_im = '0;
    for (int l = 0; l < 4; l++) begin
      base_re = base_re | (sum_re[l] & {32{term_target[l]}});
      base_im = base_im | (sum_im[l] & {32{term_target[l]}});
    end
    next_re = base_re + (term_re[0] & {32{term_valid[0]}}) + (term_re[1] & {32{term_valid[1]}});
    next_im = base_im + (term_im[0] & {32{term_valid[0]}}) + (term_im[1] & {32{term_valid[1]}});
  end

  for (genvar l = 0; l < 4; l++) begin : g_sum
    logic               sum_clk;
    logic signed [31:0] held_re;
    logic signed [31:0] held_im;

    sft_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (term_target[l] || clear || reset),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (clear || reset) begin
        held_re <= '0;
        held_im <= '0;
      end else begin
        held_re <= next_re;
        held_im <= next_im;
      end
    end

    assign sum_re[l] = held_re;
    assign sum_im[l] = held_im;
  end

  // ---------------------------------------------------------------------------
  // V
  // ---------------------------------------------------------------------------
  // V stays below 2^30 because S' is below 2^14, so 32 bits hold it.
  logic signed [31:0] v_re;
  logic signed [31:0] v_im;
  logic signed [31:0] v_next_re;
  logic signed [31:0] v_next_im;

  always_comb begin
    v_next_re = (v_received == 2'd0) ? 32'sd0 : v_re;
    v_next_im = (v_received == 2'd0) ? 32'sd0 : v_im;
    for (int x = 0; x < EX_COUNT; x++) begin
      v_next_re = v_next_re + (result_re[x][31:0] & {32{v_term[x]}});
      v_next_im = v_next_im + (result_im[x][31:0] & {32{v_term[x]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Scaling to 14 bits
  // ---------------------------------------------------------------------------
  // Only the bit length of the largest magnitude is needed, and the OR of
  // several values has the bit length of the largest. For x < 0, ~x has the
  // bit length of -x, except when -x is a power of two, where it is one bit
  // short; ~x then has the form 0..01..1, and a shifted copy gives the bit.
  // This takes no carry chain.
  function automatic logic [31:0] length_mask(input logic signed [31:0] value);
    logic [31:0] ones;
    ones = value[31] ? ~value : value;
    if (value[31] && (((ones >> 1) & ~ones) == '0)) begin
      return {ones[30:0], 1'b1};
    end
    return ones;
  endfunction

  function automatic logic [5:0] bit_length(input logic [31:0] value);
    logic [5:0] length;
    length = '0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  logic               work_clk;
  logic [1:0]         select;
  logic signed [31:0] source_re;
  logic signed [31:0] source_im;
  logic signed [31:0] mask_re;
  logic signed [31:0] mask_im;
  logic [31:0]        magnitude;
  logic [5:0]         magnitude_length;
  logic [4:0]         shift;
  logic               v_zero;
  logic signed [31:0] shifted_re;
  logic signed [31:0] shifted_im;
  logic signed [14:0] start_x;
  logic signed [14:0] start_y;

  sft_clock_gate u_work_gate (
    .clk         (clk),
    .enable      ((state != IDLE) || start || reset),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // The sum that S_ABS or S_FILL takes is registered in the cycle before,
  // and V is loaded in its place for V_SCALE.
  assign select = ((state == S_ABS) || (state == S_FILL)) ? count + 2'd1 : 2'd0;

  always_ff @(posedge work_clk) begin
    if (state == V_NORM) begin
      source_re <= v_re;
      source_im <= v_im;
    end else begin
      source_re <= sum_re[select];
      source_im <= sum_im[select];
    end
  end

  assign mask_re          = (state == V_ABS) ? v_re : source_re;
  assign mask_im          = (state == V_ABS) ? v_im : source_im;
  assign magnitude_length = bit_length(magnitude);
  assign shifted_re       = source_re >>> shift;
  assign shifted_im       = source_im >>> shift;

  always_ff @(posedge work_clk) begin
    if ((state == S_ABS) || (state == V_ABS)) begin
      magnitude <= (((state == S_ABS) && (count != 2'd0)) ? magnitude : 32'd0)
                 | length_mask(mask_re)
                 | length_mask(mask_im);
    end
    if (state == V_ABS) begin
      v_zero <= (v_re == '0) && (v_im == '0);
    end
    if ((state == S_SCALE) || (state == V_NORM)) begin
      shift <= (magnitude_length > 6'd14) ? 5'(magnitude_length - 6'd14) : 5'd0;
    end
    if (state == S_FILL) begin
      scaled_re[count] <= shifted_re[14:0];
      scaled_im[count] <= shifted_im[14:0];
    end
    if (state == V_WAIT) begin
      v_re <= v_next_re;
      v_im <= v_next_im;
    end
    if (state == V_SCALE) begin
      start_x <= shifted_re[14:0];
      start_y <= shifted_im[14:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Angle and step
  // ---------------------------------------------------------------------------
  sft_cordic_vector u_vector (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .start   (state == V_START),
    .x_in    (start_x),
    .y_in    (start_y),
    .zero_in (v_zero),
    .done    (vector_done),
    .angle   (vector_angle)
  );

  always_ff @(posedge clk) begin
    if (reset || grid_bind) begin
      phi      <= '0;
      phi_prev <= '0;
    end else if ((state == ANGLE) && vector_done) begin
      phi_prev <= phi;
      phi      <= phi + vector_angle;
    end
  end

endmodule
