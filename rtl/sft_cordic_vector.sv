// ============================================================================
// sft_cordic_vector.sv
// Iterative CORDIC vectoring, one iteration a cycle
// ============================================================================

module sft_cordic_vector
  import sft_lane_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [14:0] x_in,
  input  logic signed [14:0] y_in,
  input  logic               zero_in,
  output logic               done,
  output logic        [15:0] angle
);

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  logic       busy;
  logic [3:0] step;
  logic       last_step;

  assign last_step = busy && (step == 4'd13);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= (start && zero_in) || last_step;
      if (start && !zero_in) begin
        busy <= 1'b1;
        step <= '0;
      end else if (last_step) begin
        busy <= 1'b0;
      end else if (busy) begin
        step <= step + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Vector
  // ---------------------------------------------------------------------------
  logic               vector_clk;
  logic signed [16:0] vx;
  logic signed [16:0] vy;
  logic        [15:0] vz;
  logic signed [16:0] x_shifted;
  logic signed [16:0] y_shifted;
  logic        [15:0] atan_step;

  sft_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (start || busy || reset),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  assign x_shifted = vx >>> step;
  assign y_shifted = vy >>> step;

  // The angle of each step is looked up a cycle ahead.
  logic [3:0] next_step;

  assign next_step = start ? 4'd0 : step + 4'd1;

  always_ff @(posedge vector_clk) begin
    atan_step <= '0;
    for (int i = 0; i < 14; i++) begin
      if (next_step == 4'(i)) begin
        atan_step <= 16'(cordic_atan(i));
      end
    end
  end

  // A vector in the left half plane is turned by half a turn first.
  always_ff @(posedge vector_clk) begin
    if (reset || (start && zero_in)) begin
      vx <= '0;
      vy <= '0;
      vz <= '0;
    end else if (start) begin
      vx <= x_in[14] ? -17'(x_in) : 17'(x_in);
      vy <= x_in[14] ? -17'(y_in) : 17'(y_in);
      vz <= x_in[14] ? 16'h8000 : 16'h0000;
    end else if (vy >= 0) begin
      vx <= vx + y_shifted;
      vy <= vy - x_shifted;
      vz <= vz + atan_step;
    end else begin
      vx <= vx - y_shifted;
      vy <= vy + x_shifted;
      vz <= vz - atan_step;
    end
  end

  assign angle = vz;

endmodule
