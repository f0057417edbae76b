// ============================================================================
// sft_cordic_rotate.sv
// Pipelined CORDIC rotation, one angle a cycle
// ============================================================================

module sft_cordic_rotate
  import sft_lane_pkg::*;
(
  input  logic               clk,
  input  logic        [15:0] theta,
  input  logic               known,
  output logic signed [15:0] x,
  output logic signed [15:0] y
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  // x and y after iterations 0 to 4 depend only on the directions of
  // iterations 1 to 4, because iteration 0 always turns up from (9949, 0).
  function automatic logic [511:0] early_table();
    logic [511:0] table_bits;
    int           vx;
    int           vy;
    int           next_x;
    table_bits = '0;
    for (int entry = 0; entry < 16; entry++) begin
      vx = CORDIC_START;
      vy = CORDIC_START;
      for (int i = 1; i <= 4; i++) begin
        if (entry[i-1]) begin
          next_x = vx - (vy >>> i);
          vy     = vy + (vx >>> i);
        end else begin
          next_x = vx + (vy >>> i);
          vy     = vy - (vx >>> i);
        end
        vx = next_x;
      end
      table_bits[entry*32 +: 16]      = vx[15:0];
      table_bits[entry*32 + 16 +: 16] = vy[15:0];
    end
    return table_bits;
  endfunction

  localparam logic [511:0] EARLY = early_table();

  // ---------------------------------------------------------------------------
  // Iteration helpers
  // ---------------------------------------------------------------------------
  function automatic logic signed [14:0] turn_z(input logic signed [14:0] z, input int i);
    return (z >= 0) ? z - 15'(cordic_atan(i)) : z + 15'(cordic_atan(i));
  endfunction

  function automatic logic signed [15:0] turn_x(input logic signed [15:0] vx,
                                                input logic signed [15:0] vy,
                                                input logic up,
                                                input int i);
    return up ? vx - (vy >>> i) : vx + (vy >>> i);
  endfunction

  function automatic logic signed [15:0] turn_y(input logic signed [15:0] vx,
                                                input logic signed [15:0] vy,
                                                input logic up,
                                                input int i);
    return up ? vy + (vx >>> i) : vy - (vx >>> i);
  endfunction

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic [15:0] in_theta;
  logic        in_known;

  always_ff @(posedge clk) begin
    in_theta <= theta;
    in_known <= known;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: directions of iterations 1 and 2
  // ---------------------------------------------------------------------------
  logic signed [14:0] z1;
  logic signed [14:0] z2;
  logic signed [14:0] s1_z3;
  logic        [1:0]  s1_quadrant;
  logic               s1_known;
  logic        [1:0]  s1_dirs;

  assign z1 = {~in_theta[13], ~in_theta[13], in_theta[12:0]};
  assign z2 = turn_z(z1, 1);

  always_ff @(posedge clk) begin
    s1_z3       <= turn_z(z2, 2);
    s1_dirs     <= {z2 >= 0, z1 >= 0};
    s1_quadrant <= in_theta[15:14];
    s1_known    <= in_known;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: directions of iterations 3 and 4, vector from the table
  // ---------------------------------------------------------------------------
  logic signed [14:0] z4;
  logic        [3:0]  early_index;
  logic signed [15:0] s2_x;
  logic signed [15:0] s2_y;
  logic signed [14:0] s2_z;
  logic        [1:0]  s2_quadrant;
  logic               s2_known;

  assign z4          = turn_z(s1_z3, 3);
  assign early_index = {z4 >= 0, s1_z3 >= 0, s1_dirs};

  always_ff @(posedge clk) begin
    s2_x        <= EARLY[early_index*32 +: 16];
    s2_y        <= EARLY[early_index*32 + 16 +: 16];
    s2_z        <= turn_z(z4, 4);
    s2_quadrant <= s1_quadrant;
    s2_known    <= s1_known;
  end

  // ---------------------------------------------------------------------------
  // Stages 3 to 6: iterations 5 to 12, two a stage
  // ---------------------------------------------------------------------------
  logic signed [15:0] stage_x       [3:6];
  logic signed [15:0] stage_y       [3:6];
  logic signed [14:0] stage_z       [3:6];
  logic        [1:0]  stage_quadrant[3:6];
  logic               stage_known   [3:6];

  for (genvar stage = 3; stage <= 6; stage++) begin : g_stage
    localparam int FIRST = 2 * stage - 1;

    logic signed [15:0] prev_x;
    logic signed [15:0] prev_y;
    logic signed [14:0] prev_z;
    logic        [1:0]  prev_quadrant;
    logic               prev_known;
    logic signed [15:0] mid_x;
    logic signed [15:0] mid_y;
    logic signed [14:0] mid_z;

    if (stage == 3) begin : g_from_table
      assign prev_x        = s2_x;
      assign prev_y        = s2_y;
      assign prev_z        = s2_z;
      assign prev_quadrant = s2_quadrant;
      assign prev_known    = s2_known;
    end else begin : g_from_stage
      assign prev_x        = stage_x[stage-1];
      assign prev_y        = stage_y[stage-1];
      assign prev_z        = stage_z[stage-1];
      assign prev_quadrant = stage_quadrant[stage-1];
      assign prev_known    = stage_known[stage-1];
    end

    assign mid_x = turn_x(prev_x, prev_y, prev_z >= 0, FIRST);
    assign mid_y = turn_y(prev_x, prev_y, prev_z >= 0, FIRST);
    assign mid_z = turn_z(prev_z, FIRST);

    always_ff @(posedge clk) begin
      stage_x[stage]        <= turn_x(mid_x, mid_y, mid_z >= 0, FIRST + 1);
      stage_y[stage]        <= turn_y(mid_x, mid_y, mid_z >= 0, FIRST + 1);
      stage_z[stage]        <= turn_z(mid_z, FIRST + 1);
      stage_quadrant[stage] <= prev_quadrant;
      stage_known[stage]    <= prev_known;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 7: iteration 13 and the quadrant
  // ---------------------------------------------------------------------------
  logic signed [15:0] last_x;
  logic signed [15:0] last_y;

  assign last_x = turn_x(stage_x[6], stage_y[6], stage_z[6] >= 0, 13);
  assign last_y = turn_y(stage_x[6], stage_y[6], stage_z[6] >= 0, 13);

  always_comb begin
    x = '0;
    y = '0;
    if (stage_known[6]) begin
      case (stage_quadrant[6])
        2'd0: begin
          x = last_x;
          y = last_y;
        end
        2'd1: begin
          x = -last_y;
          y = last_x;
        end
        2'd2: begin
          x = -last_x;
          y = -last_y;
        end
        default: begin
          x = last_y;
          y = -last_x;
        end
      endcase
    end
  end

endmodule
