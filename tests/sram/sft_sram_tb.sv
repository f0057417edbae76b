// ============================================================================
// sft_sram_tb.sv
// Overwrite test of both SRAM wrappers
// ============================================================================

module sft_sram_tb;

  localparam logic [63:0] FIRST_WORD  = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] SECOND_WORD = 64'hFEDC_BA98_7654_3210;

  logic        clk;
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] rdata_256;
  logic [63:0] rdata_128;
  int          errors = 0;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  sft_sram_256x64 u_ram_256 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata_256)
  );

  sft_sram_128x64 u_ram_128 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr[6:0]),
    .wdata (wdata),
    .rdata (rdata_128)
  );

  task automatic access(input logic write, input logic [63:0] word);
    ce    = 1'b1;
    we    = write;
    wdata = word;
    @(negedge clk);
    ce    = 1'b0;
    we    = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Write twice, read once
  // ---------------------------------------------------------------------------
  initial begin
    ce    = 1'b0;
    we    = 1'b0;
    addr  = 8'h5A;
    wdata = '0;
    @(negedge clk);

    access(1'b1, FIRST_WORD);
    access(1'b1, SECOND_WORD);
    access(1'b0, '0);

    if (rdata_256 !== SECOND_WORD) begin
      errors++;
      $display("sft_sram_256x64: read %h, expected %h", rdata_256, SECOND_WORD);
    end
    if (rdata_128 !== SECOND_WORD) begin
      errors++;
      $display("sft_sram_128x64: read %h, expected %h", rdata_128, SECOND_WORD);
    end

    if (errors == 0) begin
      $display("SRAM PASS");
    end else begin
      $display("SRAM FAIL");
    end
    $finish;
  end

endmodule
