// ============================================================================
// sft_lane_tb.sv
// Lane testbench with a crossbar and bank model
// ============================================================================

`timescale 1ns / 1ps

module sft_lane_tb;

  import sft_pkg::*;

  localparam int SC          = SLOT_CYCLES;
  localparam int MAX_GRIDS   = 4;
  localparam int LAST_WRITE  = ITER_SLOTS + WRITE_LAG_SLOTS - 1;
  localparam int REPORT_SLOT = 1742;

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------
  string       case_dir;
  int          reset_slot;
  logic [63:0] params   [16];
  logic [63:0] grids    [MAX_GRIDS * GRID_RES];
  logic [63:0] frames   [MAX_GRIDS * FRAME_LANE_WORDS];
  logic [63:0] expected [MAX_GRIDS * GRID_RES];
  logic [63:0] status   [MAX_GRIDS];
  int          lane;
  int          grid_count;
  int          iterations[MAX_GRIDS];

  // ---------------------------------------------------------------------------
  // Lane
  // ---------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        reset;
  logic [2:0]  part_index;
  logic        slot_start;
  logic [10:0] slot;
  logic        iter_run;
  logic        iter_first;
  logic        iter_last;
  logic        grid_start;
  logic        req_rd_en;
  logic [7:0]  req_rd_addr;
  logic        req_wr_en;
  logic [7:0]  req_wr_addr;
  logic [63:0] req_wr_data;
  logic [63:0] rsp_data;
  logic        src_wr_en;
  logic [5:0]  src_wr_addr;
  logic [63:0] src_wr_data;
  logic [9:0]  sts_source_id;
  logic        sts_active;
  logic [15:0] sts_phi;
  logic [31:0] sts_power;

  always #0.5 clk = !clk;

  sft_lane dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .part_index    (part_index),
    .slot_start    (slot_start),
    .slot          (slot),
    .iter_run      (iter_run),
    .iter_first    (iter_first),
    .iter_last     (iter_last),
    .grid_start    (grid_start),
    .req_rd_en     (req_rd_en),
    .req_rd_addr   (req_rd_addr),
    .req_wr_en     (req_wr_en),
    .req_wr_addr   (req_wr_addr),
    .req_wr_data   (req_wr_data),
    .rsp_data      (rsp_data),
    .src_wr_en     (src_wr_en),
    .src_wr_addr   (src_wr_addr),
    .src_wr_data   (src_wr_data),
    .sts_source_id (sts_source_id),
    .sts_active    (sts_active),
    .sts_phi       (sts_phi),
    .sts_power     (sts_power)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Slots and grids
  // ---------------------------------------------------------------------------
  // Every lane input comes from a register, as from the partition's port
  // band. A grid starts on a free-running slot that is a multiple of 8, at the
  // first such slot after the previous grid's last write.
  int   cycle       = 0;
  int   cycle_in_slot;
  int   free_slot;
  int   grid_slot;
  int   grid_number = -1;
  logic running;
  logic bench_reset = 1'b1;
  int   start_request = 0;

  function automatic int grid_length(input int number);
    return PERIOD_SLOTS * (iterations[number] - 1) + LAST_WRITE + 1;
  endfunction

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    reset <= bench_reset;
    if (bench_reset) begin
      grid_number   <= -1;
      cycle_in_slot <= SC - 1;
      free_slot     <= -1;
      slot_start    <= 1'b0;
      slot          <= '0;
      iter_run      <= 1'b0;
      iter_first    <= 1'b0;
      iter_last     <= 1'b0;
      grid_start    <= 1'b0;
      running       <= 1'b0;
    end else begin
      cycle_in_slot <= (cycle_in_slot == SC - 1) ? 0 : cycle_in_slot + 1;
      slot_start    <= (cycle_in_slot == SC - 1);
      grid_start    <= 1'b0;
      if (cycle_in_slot == SC - 1) begin
        free_slot <= free_slot + 1;
        if ((start_request > grid_number + 1) && ((free_slot + 1) % 8 == 0)
            && (!running || grid_slot + 1 >= grid_length(grid_number))) begin
          grid_number <= grid_number + 1;
          grid_slot   <= 0;
          running     <= 1'b1;
          grid_start  <= 1'b1;
          slot        <= '0;
          iter_run    <= 1'b1;
          iter_first  <= 1'b1;
          iter_last   <= (iterations[grid_number + 1] == 1);
        end else if (running) begin
          grid_slot <= grid_slot + 1;
          slot      <= 11'((grid_slot + 1) % PERIOD_SLOTS);
          iter_run  <= ((grid_slot + 1) / PERIOD_SLOTS) < iterations[grid_number];
          iter_first <= ((grid_slot + 1) / PERIOD_SLOTS) == 0;
          iter_last  <= ((grid_slot + 1) / PERIOD_SLOTS) == iterations[grid_number] - 1;
          if ((grid_slot + 1) / PERIOD_SLOTS >= iterations[grid_number]) begin
            running  <= 1'b0;
            iter_run <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Crossbar and banks
  // ---------------------------------------------------------------------------
  // One array holds the grid by linear index n. The request of a slot is
  // taken in its second cycle and read data is returned in cycle
  // LANE_RSP_DELAY of the slot. Cycles without data carry random words.
  logic [63:0] memory [PADDED_RES];
  logic [63:0] return_word [16];
  logic        return_due  [16];
  logic        held_rd_en;
  logic [7:0]  held_rd_addr;
  logic        held_wr_en;
  logic [7:0]  held_wr_addr;
  logic [63:0] held_wr_data;
  int          reads_done;
  int          writes_done;

  function automatic int lane_index(input int t);
    return (t + LANE_STRIDE * lane) % PADDED_RES;
  endfunction

  function automatic logic slot_reads(input int number, input int gslot);
    int t;
    if (number < 0 || gslot / PERIOD_SLOTS >= iterations[number]) begin
      return 1'b0;
    end
    t = gslot % PERIOD_SLOTS;
    return (t < ITER_SLOTS) && (lane_index(t) < GRID_RES);
  endfunction

  function automatic logic slot_writes(input int number, input int gslot);
    int t;
    if (number < 0 || gslot / PERIOD_SLOTS >= iterations[number]) begin
      return 1'b0;
    end
    t = gslot % PERIOD_SLOTS;
    return (t >= WRITE_LAG_SLOTS) && (t <= LAST_WRITE) && slot_reads(number, gslot - WRITE_LAG_SLOTS);
  endfunction

  always_ff @(posedge clk) begin
    int   t;
    int   bank;
    int   n;
    logic expect_read;
    logic expect_write;
    rsp_data <= {$urandom, $urandom};
    if (return_due[cycle % 16] === 1'b1) begin
      rsp_data                <= return_word[cycle % 16];
      return_due[cycle % 16]  <= 1'b0;
    end
    if (!reset && (cycle_in_slot == 1)) begin
      expect_read  = running && slot_reads(grid_number, grid_slot);
      expect_write = running && slot_writes(grid_number, grid_slot);
      held_rd_en   <= req_rd_en;
      held_rd_addr <= req_rd_addr;
      held_wr_en   <= req_wr_en;
      held_wr_addr <= req_wr_addr;
      held_wr_data <= req_wr_data;
      checks++;
      if (req_rd_en !== expect_read) begin
        fail($sformatf("grid %0d slot %0d: read enable %b, expected %b", grid_number, grid_slot, req_rd_en, expect_read));
      end
      if (req_wr_en !== expect_write) begin
        fail($sformatf("grid %0d slot %0d: write enable %b, expected %b", grid_number, grid_slot, req_wr_en, expect_write));
      end
      t    = grid_slot % PERIOD_SLOTS;
      bank = (t + BANK_STRIDE * lane) % BANKS;
      if (expect_read && req_rd_en) begin
        n = 8 * req_rd_addr + bank;
        if (n != lane_index(t)) begin
          fail($sformatf("slot %0d: read of index %0d, expected %0d", grid_slot, n, lane_index(t)));
        end else begin
          return_word[(cycle + LANE_RSP_DELAY - 2) % 16] <= memory[n];
          return_due[(cycle + LANE_RSP_DELAY - 2) % 16]  <= 1'b1;
          reads_done++;
        end
      end
      if (expect_write && req_wr_en) begin
        n = 8 * req_wr_addr + bank;
        if (n != lane_index(t - WRITE_LAG_SLOTS)) begin
          fail($sformatf("slot %0d: write of index %0d, expected %0d", grid_slot, n, lane_index(t - WRITE_LAG_SLOTS)));
        end else begin
          memory[n] <= req_wr_data;
          writes_done++;
        end
      end
    end else if (!reset && (cycle_in_slot > 1)) begin
      if ({req_rd_en, req_rd_addr, req_wr_en, req_wr_addr, req_wr_data}
          !== {held_rd_en, held_rd_addr, held_wr_en, held_wr_addr, held_wr_data}) begin
        fail($sformatf("slot %0d: request changed within the slot", grid_slot));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Known outputs
  // ---------------------------------------------------------------------------
  // Under a four-state simulator no output may be unknown once reset has
  // been applied.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && (^{req_rd_en, req_rd_addr, req_wr_en, req_wr_addr, req_wr_data,
                         sts_source_id, sts_active, sts_phi, sts_power} === 1'bx)) begin
      fail("an output is unknown after reset");
    end
  end

  // ---------------------------------------------------------------------------
  // Source load
  // ---------------------------------------------------------------------------
  // Frame g + 1 is loaded while grid g runs, never in a slot_start cycle.
  int load_grid  = -1;
  int load_word  = FRAME_LANE_WORDS;
  int loaded     = -1;

  always_ff @(posedge clk) begin
    src_wr_en <= 1'b0;
    if (reset) begin
      load_grid <= -1;
      loaded    <= -1;
      load_word <= FRAME_LANE_WORDS;
    end else if (load_word < FRAME_LANE_WORDS) begin
      if ((cycle_in_slot != SC - 1) && ($urandom_range(3) != 0)) begin
        src_wr_en   <= 1'b1;
        src_wr_addr <= 6'(load_word);
        src_wr_data <= frames[FRAME_LANE_WORDS * load_grid + load_word];
        load_word   <= load_word + 1;
        if (load_word == FRAME_LANE_WORDS - 1) begin
          loaded <= load_grid;
        end
      end
    end else if ((load_grid < grid_count - 1) && (load_grid < grid_number + 1)) begin
      load_grid <= load_grid + 1;
      load_word <= 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Status checks
  // ---------------------------------------------------------------------------
  // phi and P must stand from slot 1742 of the last iteration until the next
  // grid starts.
  logic [63:0] want;
  logic        report_due;
  int          report_grid;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_due <= 1'b0;
    end else if (slot_start && running) begin
      if (grid_start && report_due) begin
        report_due <= 1'b0;
      end
      if (grid_slot == PERIOD_SLOTS * (iterations[grid_number] - 1) + REPORT_SLOT) begin
        report_due  <= 1'b1;
        report_grid <= grid_number;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && (report_due || (slot_start && running
                   && grid_slot == PERIOD_SLOTS * (iterations[grid_number] - 1) + REPORT_SLOT))) begin
      want = status[report_due ? report_grid : grid_number];
      if ({sts_power, sts_phi} !== want[63:16] || sts_active !== want[15] || sts_source_id !== want[9:0]) begin
        fail($sformatf("grid %0d: status id %0d active %b phi %0d P %0d, expected id %0d active %b phi %0d P %0d",
                       report_due ? report_grid : grid_number, sts_source_id, sts_active,
                       $signed(sts_phi), sts_power, want[9:0], want[15], $signed(want[31:16]), want[63:32]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  task automatic compare_grid(input int number);
    int mismatches;
    int b;
    int n;
    mismatches = 0;
    for (b = 0; b < GRID_RES; b++) begin
      n = SYMBOLS * (b % SUBCARRIERS) + b / SUBCARRIERS;
      if (memory[n] !== expected[GRID_RES * number + b]) begin
        mismatches++;
        if (mismatches <= 5) begin
          fail($sformatf("grid %0d RE (k %0d, l %0d): %h, expected %h", number, b % SUBCARRIERS,
                         b / SUBCARRIERS, memory[n], expected[GRID_RES * number + b]));
        end
      end
    end
    $display("grid %0d: %0d of %0d residual REs match, phi %0d, P %0d", number,
             GRID_RES - mismatches, GRID_RES, $signed(sts_phi), sts_power);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR");
    end
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/grids.hex"}, grids);
    $readmemh({case_dir, "/frames.hex"}, frames);
    $readmemh({case_dir, "/residual.hex"}, expected);
    $readmemh({case_dir, "/status.hex"}, status);
    lane       = int'(params[0]);
    grid_count = int'(params[1]);
    for (int g = 0; g < grid_count; g++) begin
      iterations[g] = int'(params[2 + g]);
    end
    part_index = 3'(lane);
    $display("case %s: lane %0d, %0d grids, %0d slot cycles", case_dir, lane, grid_count, SC);

    repeat (8) @(posedge clk);
    bench_reset <= 1'b0;

    // A reset in the middle of the first grid abandons it; the frame and the
    // grid are then given again from the start.
    if ($value$plusargs("reset_slot=%d", reset_slot)) begin
      wait (loaded >= 0);
      @(posedge clk);
      for (int b = 0; b < GRID_RES; b++) begin
        memory[SYMBOLS * (b % SUBCARRIERS) + b / SUBCARRIERS] = grids[b];
      end
      start_request = 1;
      wait (grid_number == 0 && running && grid_slot == reset_slot);
      $display("reset in grid 0, slot %0d", reset_slot);
      bench_reset   <= 1'b1;
      start_request = 0;
      repeat (6) @(posedge clk);
      bench_reset <= 1'b0;
      repeat (2) @(posedge clk);
    end

    for (int g = 0; g < grid_count; g++) begin
      wait (loaded >= g);
      @(posedge clk);
      for (int b = 0; b < GRID_RES; b++) begin
        memory[SYMBOLS * (b % SUBCARRIERS) + b / SUBCARRIERS] = grids[GRID_RES * g + b];
      end
      reads_done  = 0;
      writes_done = 0;
      start_request = g + 1;
      wait (grid_number == g && running);
      $display("grid %0d starts in cycle %0d, %0d iterations", g, cycle, iterations[g]);
      wait (grid_slot == grid_length(g));
      @(posedge clk);
      compare_grid(g);
      if (reads_done != writes_done || reads_done != iterations[g] * GRID_RES) begin
        fail($sformatf("grid %0d: %0d reads and %0d writes", g, reads_done, writes_done));
      end
    end

    // Status must hold after the last grid.
    repeat (200) @(posedge clk);
    if (report_due && sts_phi !== status[report_grid][31:16]) begin
      fail("status changed after the last grid");
    end

    $display("%0d slot checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(400_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
