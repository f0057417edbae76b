// ============================================================================
// sft_freq_update.sv
// Frequency sums and the step update of each iteration
// ============================================================================

module sft_freq_update (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               grid_bind,
  input  logic               start,
  input  logic [1:0]         term_valid,
  input  logic [1:0]         term_is_v,
  input  logic [1:0]         term_index [2],
  input  logic signed [31:0] term_re    [2],
  input  logic signed [31:0] term_im    [2],
  input  logic [1:0]         v_take,
  output logic [1:0]         v_pending,
  output logic signed [14:0] scaled_re  [4],
  output logic signed [14:0] scaled_im  [4],
  output logic [15:0]        phi,
  output logic [15:0]        phi_prev
);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // S_ABS and S_FILL take one sum a cycle. V_WAIT collects the two V products,
  // then V is scaled and its angle taken.
  typedef enum logic [3:0] {
    IDLE,
    S_ABS,
    S_SCALE,
    S_FILL,
    V_WAIT,
    V_ABS,
    V_NORM,
    V_SCALE,
    ANGLE
  } state_t;

  state_t      state;
  logic [1:0]  count;
  logic [1:0]  v_received;
  logic [1:0]  v_arriving;
  logic        vector_done;
  logic [15:0] vector_angle;

  assign v_arriving = 2'(term_valid[0] && term_is_v[0]) + 2'(term_valid[1] && term_is_v[1]);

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
          if (count == 2'd3) begin
            state      <= V_WAIT;
            v_pending  <= 2'b11;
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
  // Shared complex adder
  // ---------------------------------------------------------------------------
  // It accumulates S_1 to S_4 and V, and negates them for their magnitudes.
  // V stays below 2^30 because S' is below 2^14, so 32 bits hold it.
  logic signed [31:0] sum_re [4];
  logic signed [31:0] sum_im [4];
  logic signed [31:0] v_re;
  logic signed [31:0] v_im;
  logic [1:0]         sum_index;
  logic               negate;
  logic signed [31:0] source_re;
  logic signed [31:0] source_im;
  logic signed [31:0] base_re;
  logic signed [31:0] base_im;
  logic signed [31:0] add_re;
  logic signed [31:0] add_im;
  logic signed [31:0] next_re;
  logic signed [31:0] next_im;

  assign sum_index = (state == S_ABS) ? count : (term_valid[0] ? term_index[0] : term_index[1]);
  assign negate    = (state == S_ABS) || (state == V_ABS);

  always_comb begin
    if ((state == V_WAIT) || (state == V_ABS)) begin
      source_re = v_re;
      source_im = v_im;
    end else begin
      source_re = sum_re[sum_index];
      source_im = sum_im[sum_index];
    end
    base_re = source_re;
    base_im = source_im;
    add_re  = '0;
    add_im  = '0;
    if (negate) begin
      base_re = ~source_re;
      base_im = ~source_im;
      add_re  = 32'sd1;
      add_im  = 32'sd1;
    end else begin
      if ((state == V_WAIT) && (v_received == 2'd0)) begin
        base_re = '0;
        base_im = '0;
      end
      for (int x = 0; x < 2; x++) begin
        if (term_valid[x]) begin
          add_re = add_re + term_re[x];
          add_im = add_im + term_im[x];
        end
      end
    end
    next_re = base_re + add_re;
    next_im = base_im + add_im;
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------
  for (genvar l = 0; l < 4; l++) begin : g_sum
    logic               sum_clk;
    logic               sum_write;
    logic signed [31:0] held_re;
    logic signed [31:0] held_im;

    assign sum_write = |(term_valid & ~term_is_v & {term_index[1] == 2'(l), term_index[0] == 2'(l)});

    sft_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_write || clear || reset),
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
  // Scaling to 14 bits
  // ---------------------------------------------------------------------------
  // The OR of all magnitudes has the bit length of the largest one. One shift
  // serves S' and, later, V.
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
  logic [31:0]        magnitude;
  logic [5:0]         magnitude_length;
  logic [4:0]         shift;
  logic               v_zero;
  logic signed [31:0] shifter_in_re;
  logic signed [31:0] shifter_in_im;
  logic signed [31:0] shifted_re;
  logic signed [31:0] shifted_im;

  sft_clock_gate u_work_gate (
    .clk         (clk),
    .enable      ((state != IDLE) || reset),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  assign magnitude_length = bit_length(magnitude);
  assign shifter_in_re    = (state == S_FILL) ? sum_re[count] : v_re;
  assign shifter_in_im    = (state == S_FILL) ? sum_im[count] : v_im;
  assign shifted_re       = shifter_in_re >>> shift;
  assign shifted_im       = shifter_in_im >>> shift;

  always_ff @(posedge work_clk) begin
    if (state == S_ABS) begin
      magnitude <= ((count == 2'd0) ? 32'd0 : magnitude)
                 | (source_re[31] ? next_re : source_re)
                 | (source_im[31] ? next_im : source_im);
    end
    if (state == V_ABS) begin
      magnitude <= (source_re[31] ? next_re : source_re) | (source_im[31] ? next_im : source_im);
      v_zero    <= (source_re == '0) && (source_im == '0);
    end
    if ((state == S_SCALE) || (state == V_NORM)) begin
      shift <= (magnitude_length > 6'd14) ? 5'(magnitude_length - 6'd14) : 5'd0;
    end
    if (state == S_FILL) begin
      scaled_re[count] <= shifted_re[14:0];
      scaled_im[count] <= shifted_im[14:0];
    end
    if (state == V_WAIT) begin
      v_re <= next_re;
      v_im <= next_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Angle and step
  // ---------------------------------------------------------------------------
  sft_cordic_vector u_vector (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .start   (state == V_SCALE),
    .x_in    (shifted_re[14:0]),
    .y_in    (shifted_im[14:0]),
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
