// ============================================================================
// sft_tb_streams.svh
// Case data, stream drivers and stream checkers
// ============================================================================

// ----------------------------------------------------------------------------
// Case data
// ----------------------------------------------------------------------------
localparam int          MAX_GRIDS       = 3;
localparam int          REPORT_MAX      = 1 + 2 * BANKS;
localparam logic [63:0] UNLOADED_WORD   = 64'hDEAD_F00D_0BAD_CAFE;
localparam logic [31:0] UNLOADED_REPORT = 32'hDEAD_F00D;

logic [63:0] case_grid     [MAX_GRIDS * GRID_RES + 1];
logic [63:0] case_frame    [MAX_GRIDS * FRAME_WORDS + 1];
logic [63:0] case_residual [MAX_GRIDS * GRID_RES + 1];
logic [31:0] case_report   [MAX_GRIDS * REPORT_MAX + 1];
int          report_offset [MAX_GRIDS];
int          report_words  [MAX_GRIDS];
string       case_name     = "";

// The files hold one 64-bit word a line (report.hex 32-bit), grids back to
// back. A sentinel after the last expected word shows a short or long file.
task automatic load_case(input string name, input int grids, input int iterations, input int active);
  string       folder = {"tests/cases/", name, "/"};
  int          offset = 0;
  logic [31:0] header;

  foreach (case_grid[i]) case_grid[i] = UNLOADED_WORD;
  foreach (case_frame[i]) case_frame[i] = UNLOADED_WORD;
  foreach (case_residual[i]) case_residual[i] = UNLOADED_WORD;
  foreach (case_report[i]) case_report[i] = UNLOADED_REPORT;

  $readmemh({folder, "grids.hex"}, case_grid);
  $readmemh({folder, "frames.hex"}, case_frame);
  $readmemh({folder, "residual.hex"}, case_residual);
  $readmemh({folder, "report.hex"}, case_report);

  if (case_grid[grids * GRID_RES - 1] === UNLOADED_WORD || case_grid[grids * GRID_RES] !== UNLOADED_WORD)
    fail($sformatf("%sgrids.hex does not hold exactly %0d words", folder, grids * GRID_RES));
  if (case_frame[grids * FRAME_WORDS - 1] === UNLOADED_WORD || case_frame[grids * FRAME_WORDS] !== UNLOADED_WORD)
    fail($sformatf("%sframes.hex does not hold exactly %0d words", folder, grids * FRAME_WORDS));
  if (case_residual[grids * GRID_RES - 1] === UNLOADED_WORD || case_residual[grids * GRID_RES] !== UNLOADED_WORD)
    fail($sformatf("%sresidual.hex does not hold exactly %0d words", folder, grids * GRID_RES));

  for (int grid = 0; grid < grids; grid++) begin
    header = case_report[offset];
    if (header === UNLOADED_REPORT)
      fail($sformatf("%sreport.hex ends before the report of grid %0d", folder, grid));
    if ((active >= 0 && header[7:0] != 8'(active)) || header[10:8] != 3'(iterations) || header[31:16] != 16'(grid))
      fail($sformatf("%sreport.hex: header of grid %0d is 0x%08h, expected active 0x%02h, %0d iterations, grid number %0d",
                     folder, grid, header, active, iterations, grid));
    report_offset[grid] = offset;
    report_words[grid]  = 1 + 2 * $countones(header[7:0]);
    offset += report_words[grid];
  end
  if (case_report[offset - 1] === UNLOADED_REPORT || case_report[offset] !== UNLOADED_REPORT)
    fail($sformatf("%sreport.hex does not hold exactly %0d words", folder, offset));

  case_name = name;
  note($sformatf("case %s: %0d grids, %0d iterations, %0d report words", name, grids, iterations, offset));
endtask

// The lane takes N_ID1 = ID mod 336 and N_ID2 = (ID div 336) mod 2, so an ID
// up to 351 and the same ID plus 672 give the same sequences. An active
// source moved to its alias changes only the source ID of its report.
localparam int ID_ALIAS = 672;

task automatic alias_source_ids(input int grids);
  int          header;
  int          word;
  int          moved = 0;
  logic [9:0]  id;
  logic [31:0] flags;

  for (int grid = 0; grid < grids; grid++) begin
    flags = case_report[report_offset[grid]];
    for (int lane = 0; lane < BANKS; lane++) begin
      header = grid * FRAME_WORDS + lane * FRAME_LANE_WORDS;
      id     = case_frame[header][9:0];
      if (!case_frame[header][16] || int'(id) + ID_ALIAS > 1023)
        continue;
      word = report_offset[grid] + 1 + 2 * $countones(flags[7:0] & 8'((1 << lane) - 1));
      if (!flags[lane] || case_report[word][15:13] != 3'(lane) || case_report[word][9:0] != id)
        fail($sformatf("case %s grid %0d: report word %0d is 0x%08h, not lane %0d with source %0d",
                       case_name, grid, word, case_report[word], lane, id));
      case_frame[header][9:0] = id + 10'(ID_ALIAS);
      case_report[word][9:0]  = id + 10'(ID_ALIAS);
      note($sformatf("case %s grid %0d: lane %0d source %0d sent as its alias %0d", case_name, grid, lane, id,
                     int'(id) + ID_ALIAS));
      moved++;
    end
  end
  if (moved == 0)
    fail($sformatf("case %s has no active source ID up to %0d to move to its alias", case_name, 1023 - ID_ALIAS));
endtask

// ----------------------------------------------------------------------------
// Input drivers
// ----------------------------------------------------------------------------
// Gap and busy chances are in sixteenths of the cycles. A grid or frame counts
// as sent only when all its beats went in after the last core reset. A grid or
// frame cut short stands for a source that restarts it with its next first
// marker.
int     grid_gap_chance    = 0;
int     frame_gap_chance   = 0;
bit     traffic_stop       = 1'b0;
int     core_epoch         = 0;
int     grid_done_q  [$];
int     frame_done_q [$];
longint grid_done_cycle [$];
longint grid_beats_total   = 0;
longint frame_words_total  = 0;
int     grid_drivers       = 0;
int     frame_drivers      = 0;

task automatic send_grid(input int index, input int beats = GRID_RES);
  int beat    = 0;
  int epoch   = -1;
  bit offered = 1'b0;

  grid_drivers++;
  while (beat < beats) begin
    settle();
    if (!offered) begin
      if (traffic_stop)
        break;
      if (random_below(16) >= grid_gap_chance) begin
        offered = 1'b1;
        grid_in_valid <= 1'b1;
        grid_in_data  <= case_grid[index * GRID_RES + beat];
        grid_in_first <= (beat == 0);
      end else begin
        grid_in_valid <= 1'b0;
        grid_in_data  <= {32'(random_below(32'h7FFF_FFFF)), 32'(random_below(32'h7FFF_FFFF))};
        grid_in_first <= 1'(random_below(2));
      end
    end
    @(posedge core_clk);
    if (offered && grid_in_ready) begin
      if (beat == 0)
        epoch = core_epoch;
      beat++;
      grid_beats_total++;
      offered = 1'b0;
    end
  end
  if (beat == beats)
    settle();
  grid_in_valid <= 1'b0;
  grid_in_first <= 1'b0;
  if (beat == GRID_RES && epoch == core_epoch) begin
    grid_done_q.push_back(index);
    grid_done_cycle.push_back(cycle);
  end
  grid_drivers--;
endtask

// The header of lane id_lane can carry another source ID. In a complete frame
// that is allowed for an inactive lane only, whose results do not depend on it.
task automatic send_frame(input int index, input int words = FRAME_WORDS, input int id_lane = -1,
                          input logic [9:0] id_value = 10'h0);
  int          word    = 0;
  int          epoch   = -1;
  bit          offered = 1'b0;
  int          header  = FRAME_LANE_WORDS * id_lane;
  logic [63:0] data;

  if (id_lane >= 0 && words == FRAME_WORDS && case_frame[index * FRAME_WORDS + header][16])
    fail($sformatf("bench would change the source ID of active lane %0d in a complete frame", id_lane));
  frame_drivers++;
  while (word < words) begin
    settle();
    if (!offered) begin
      if (traffic_stop)
        break;
      if (random_below(16) >= frame_gap_chance) begin
        offered = 1'b1;
        data = case_frame[index * FRAME_WORDS + word];
        if (word == header)
          data[9:0] = id_value;
        src_in_valid <= 1'b1;
        src_in_data  <= data;
        src_in_first <= (word == 0);
      end else begin
        src_in_valid <= 1'b0;
        src_in_data  <= {32'(random_below(32'h7FFF_FFFF)), 32'(random_below(32'h7FFF_FFFF))};
        src_in_first <= 1'(random_below(2));
      end
    end
    @(posedge core_clk);
    if (offered && src_in_ready) begin
      if (word == 0)
        epoch = core_epoch;
      word++;
      frame_words_total++;
      offered = 1'b0;
    end
  end
  if (word == words)
    settle();
  src_in_valid <= 1'b0;
  src_in_first <= 1'b0;
  if (word == FRAME_WORDS && epoch == core_epoch)
    frame_done_q.push_back(index);
  frame_drivers--;
endtask

task automatic wait_drivers_idle(input int limit, input string when);
  longint start = cycle;
  while (grid_drivers != 0 || frame_drivers != 0) begin
    @(posedge core_clk);
    if (cycle - start > longint'(limit))
      fail($sformatf("%s: inputs not taken after %0d cycles (grid_in_ready %b, src_in_ready %b)",
                     when, limit, grid_in_ready, src_in_ready));
  end
endtask

// ----------------------------------------------------------------------------
// Output sinks
// ----------------------------------------------------------------------------
int res_busy_chance = 0;
int rpt_busy_chance = 0;
bit res_hold        = 1'b0;
bit rpt_hold        = 1'b0;

always @(posedge core_clk) begin
  settle();
  res_out_ready <= !res_hold && (res_busy_chance == 0 || random_below(16) >= res_busy_chance);
  rpt_out_ready <= !rpt_hold && (rpt_busy_chance == 0 || random_below(16) >= rpt_busy_chance);
end

// ----------------------------------------------------------------------------
// Grid and frame pairing
// ----------------------------------------------------------------------------
// Frames bind to grids in order, so the n-th output since a core reset
// belongs to the n-th complete grid and the n-th complete frame.
function automatic int bound_grid(input int position, input string stream);
  if (position >= grid_done_q.size() || position >= frame_done_q.size()) begin
    fail($sformatf("%s frame %0d after the last core reset, but only %0d grids and %0d source frames went in complete",
                   stream, position, grid_done_q.size(), frame_done_q.size()));
    return 0;
  end
  if (grid_done_q[position] != frame_done_q[position]) begin
    fail($sformatf("bench sent grid %0d with frame %0d, for which the case has no result",
                   grid_done_q[position], frame_done_q[position]));
    return 0;
  end
  return grid_done_q[position];
endfunction

function automatic string re_name(input int beat);
  return $sformatf("beat %0d (subcarrier %0d, symbol %0d)", beat, beat % SUBCARRIERS, beat / SUBCARRIERS);
endfunction

// ----------------------------------------------------------------------------
// Residual checker
// ----------------------------------------------------------------------------
int          res_frames        = 0;
bit          res_in_frame      = 1'b0;
int          res_beat          = 0;
int          res_grid          = 0;
bit          res_valid_seen    = 1'b0;
longint      res_valid_cycle [16];
longint      res_start_cycle [16];
longint      res_end_cycle   [16];
longint      res_beats_total   = 0;
longint      res_frames_total  = 0;
bit          res_stalled       = 1'b0;
logic [65:0] res_stalled_beat  = 66'h0;

function automatic void take_residual_beat();
  logic [63:0] expected;

  if (res_out_first) begin
    if (res_in_frame)
      fail($sformatf("residual: first marker at beat %0d of an unfinished frame of grid %0d", res_beat, res_frames));
    res_grid                        = bound_grid(res_frames, "residual");
    res_in_frame                    = 1'b1;
    res_beat                        = 0;
    res_start_cycle[res_frames % 16] = cycle;
  end else if (!res_in_frame) begin
    fail($sformatf("residual: beat 0x%016h without first marker outside a frame", res_out_data));
    return;
  end

  expected = case_residual[res_grid * GRID_RES + res_beat];
  if (res_out_data != expected)
    fail($sformatf("residual of grid %0d (case %s grid %0d), %s: 0x%016h, expected 0x%016h",
                   res_frames, case_name, res_grid, re_name(res_beat), res_out_data, expected));
  if (res_out_last != (res_beat == GRID_RES - 1))
    fail($sformatf("residual of grid %0d, %s: last marker %b", res_frames, re_name(res_beat), res_out_last));

  res_beat++;
  res_beats_total++;
  if (res_beat == GRID_RES) begin
    res_end_cycle[res_frames % 16] = cycle;
    note($sformatf("residual of grid %0d: %0d REs equal case %s grid %0d, cycles %0d to %0d",
                   res_frames, GRID_RES, case_name, res_grid, res_start_cycle[res_frames % 16], cycle));
    res_in_frame   = 1'b0;
    res_valid_seen = 1'b0;
    res_frames++;
    res_frames_total++;
  end
endfunction

always @(posedge core_clk) begin
  if (core_rst_n) begin
    if (res_stalled && (!res_out_valid || {res_out_first, res_out_last, res_out_data} != res_stalled_beat))
      fail($sformatf("residual: beat %0d withdrawn or changed before it was taken", res_beat));
    if (res_out_valid && !res_in_frame && !res_valid_seen) begin
      res_valid_seen                   = 1'b1;
      res_valid_cycle[res_frames % 16] = cycle;
    end
    if (res_out_valid && res_out_ready)
      take_residual_beat();
    res_stalled      = res_out_valid && !res_out_ready;
    res_stalled_beat = {res_out_first, res_out_last, res_out_data};
  end
end

// ----------------------------------------------------------------------------
// Report checker
// ----------------------------------------------------------------------------
int          rpt_frames        = 0;
bit          rpt_in_frame      = 1'b0;
int          rpt_word          = 0;
int          rpt_grid          = 0;
longint      rpt_start_cycle [16];
longint      rpt_end_cycle   [16];
longint      rpt_words_total   = 0;
longint      rpt_frames_total  = 0;
int          rpt_iterations    = 0;
bit          rpt_stalled       = 1'b0;
logic [33:0] rpt_stalled_word  = 34'h0;

// The header's grid number counts from the last core reset, so it is taken
// from the bench's own count and not from the case. A test that runs a case
// grid with another iteration count sets rpt_iterations.
function automatic void take_report_word();
  logic [31:0] expected;

  if (rpt_out_first) begin
    if (rpt_in_frame)
      fail($sformatf("report: first marker at word %0d of an unfinished report of grid %0d", rpt_word, rpt_frames));
    rpt_grid                         = bound_grid(rpt_frames, "report");
    rpt_in_frame                     = 1'b1;
    rpt_word                         = 0;
    rpt_start_cycle[rpt_frames % 16] = cycle;
  end else if (!rpt_in_frame) begin
    fail($sformatf("report: word 0x%08h without first marker outside a report", rpt_out_data));
    return;
  end

  expected = case_report[report_offset[rpt_grid] + rpt_word];
  if (rpt_word == 0) begin
    expected[31:16] = 16'(rpt_frames);
    if (rpt_iterations != 0)
      expected[10:8] = 3'(rpt_iterations);
  end
  if (rpt_out_data != expected)
    fail($sformatf("report of grid %0d (case %s grid %0d), word %0d: 0x%08h, expected 0x%08h",
                   rpt_frames, case_name, rpt_grid, rpt_word, rpt_out_data, expected));
  if (rpt_out_last != (rpt_word == report_words[rpt_grid] - 1))
    fail($sformatf("report of grid %0d, word %0d of %0d: last marker %b", rpt_frames, rpt_word,
                   report_words[rpt_grid], rpt_out_last));

  rpt_word++;
  rpt_words_total++;
  if (rpt_word == report_words[rpt_grid]) begin
    rpt_end_cycle[rpt_frames % 16] = cycle;
    note($sformatf("report of grid %0d: %0d words equal case %s grid %0d", rpt_frames, rpt_word, case_name, rpt_grid));
    rpt_in_frame = 1'b0;
    rpt_frames++;
    rpt_frames_total++;
  end
endfunction

always @(posedge core_clk) begin
  if (core_rst_n) begin
    if (rpt_stalled && (!rpt_out_valid || {rpt_out_first, rpt_out_last, rpt_out_data} != rpt_stalled_word))
      fail($sformatf("report: word %0d withdrawn or changed before it was taken", rpt_word));
    if (rpt_out_valid && rpt_out_ready)
      take_report_word();
    rpt_stalled      = rpt_out_valid && !rpt_out_ready;
    rpt_stalled_word = {rpt_out_first, rpt_out_last, rpt_out_data};
  end
end

// ----------------------------------------------------------------------------
// Core reset bookkeeping
// ----------------------------------------------------------------------------
// Called as core_rst_n falls. Everything sent before is dropped by the design,
// and an unfinished output frame is abandoned.
function automatic void forget_before_core_reset();
  if (res_in_frame)
    note($sformatf("core reset abandons the residual of grid %0d at beat %0d", res_frames, res_beat));
  if (rpt_in_frame)
    note($sformatf("core reset abandons the report of grid %0d at word %0d", rpt_frames, rpt_word));
  core_epoch++;
  grid_done_q.delete();
  grid_done_cycle.delete();
  frame_done_q.delete();
  res_frames     = 0;
  res_in_frame   = 1'b0;
  res_valid_seen = 1'b0;
  res_stalled    = 1'b0;
  rpt_frames     = 0;
  rpt_in_frame   = 1'b0;
  rpt_stalled    = 1'b0;
endfunction

// ----------------------------------------------------------------------------
// Quiet outputs in core reset
// ----------------------------------------------------------------------------
// Checked while core_rst_n is low and at the four edges after it rises
// (synchronizer and distribution stages). The AXI write readies are checked
// with the register domain's outputs.
int core_release_edges = 0;

always @(posedge core_clk) begin
  if (!core_rst_n || core_release_edges < 4) begin
    if (grid_in_ready || src_in_ready || rpt_out_valid || res_out_valid)
      fail($sformatf("output high %s core reset: grid_in_ready %b src_in_ready %b rpt_out_valid %b res_out_valid %b",
                     core_rst_n ? string'("in the first four cycles after") : string'("during"),
                     grid_in_ready, src_in_ready, rpt_out_valid, res_out_valid));
  end
  if (!core_rst_n)
    core_release_edges = 0;
  else if (core_release_edges < 4)
    core_release_edges++;
end

// ----------------------------------------------------------------------------
// Waits on outputs
// ----------------------------------------------------------------------------
task automatic wait_for_grids(input int grids, input int limit, input string when);
  longint start = cycle;
  while (res_frames < grids || rpt_frames < grids) begin
    @(posedge core_clk);
    if (cycle - start > longint'(limit))
      fail($sformatf("%s: %0d residual and %0d reports after %0d cycles, expected %0d of each",
                     when, res_frames, rpt_frames, limit, grids));
  end
endtask
