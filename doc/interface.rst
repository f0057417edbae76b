======================================
Kersantite-SFT interface specification
======================================

1 Top-level ports
=================

All streams are valid/ready: a beat transfers in a cycle of core_clk in which both
valid and ready are high. A source may not withdraw valid or change data before the
beat transfers. Every port of ``sft_top`` is listed below.

.. table::

   =====================  ====  =====  ===========  =============================================
   Port                   Dir   Width  Clock        Function
   =====================  ====  =====  ===========  =============================================
   core_clk               in    1                   core clock, 1.125 GHz
   core_rst_n             in    1      async        core reset, active low
   axi_aclk               in    1                   register clock, core_clk / 2, edges aligned
   axi_aresetn            in    1      async        register reset, active low
   grid_in_valid          in    1      core_clk     grid ingest
   grid_in_ready          out   1      core_clk
   grid_in_data           in    64     core_clk     one RE, layout of spec section 2.1
   grid_in_first          in    1      core_clk     first RE of a grid
   src_in_valid           in    1      core_clk     source load
   src_in_ready           out   1      core_clk
   src_in_data            in    64     core_clk     frame word, section 2.2
   src_in_first           in    1      core_clk     first word of a frame
   rpt_out_valid          out   1      core_clk     report
   rpt_out_ready          in    1      core_clk
   rpt_out_data           out   32     core_clk     report word, section 2.3
   rpt_out_first          out   1      core_clk     first word of a report
   rpt_out_last           out   1      core_clk     last word of a report
   res_out_valid          out   1      core_clk     residual grid
   res_out_ready          in    1      core_clk
   res_out_data           out   64     core_clk     one RE, layout of spec section 2.1
   res_out_first          out   1      core_clk     first RE of a residual grid
   res_out_last           out   1      core_clk     last RE of a residual grid
   s_axi_awvalid          in    1      axi_aclk     AXI4-Lite write address
   s_axi_awready          out   1      axi_aclk
   s_axi_awaddr           in    8      axi_aclk
   s_axi_wvalid           in    1      axi_aclk     AXI4-Lite write data
   s_axi_wready           out   1      axi_aclk
   s_axi_wdata            in    32     axi_aclk
   s_axi_wstrb            in    4      axi_aclk
   s_axi_bvalid           out   1      axi_aclk     AXI4-Lite write response
   s_axi_bready           in    1      axi_aclk
   s_axi_bresp            out   2      axi_aclk
   s_axi_arvalid          in    1      axi_aclk     AXI4-Lite read address
   s_axi_arready          out   1      axi_aclk
   s_axi_araddr           in    8      axi_aclk
   s_axi_rvalid           out   1      axi_aclk     AXI4-Lite read data
   s_axi_rready           in    1      axi_aclk
   s_axi_rdata            out   32     axi_aclk
   s_axi_rresp            out   2      axi_aclk
   scan_en                in    1                   scan shift enable
   test_mode              in    1                   test mode, holds resets off the scan flops
   scan_in                in    136                 chains: 8 of the top, then 16 per partition
   scan_out               out   136                 chains, as scan_in
   =====================  ====  =====  ===========  =============================================

Scan chain c of partition p is bit 8 + 16p + c of scan_in and scan_out. Scan ports
are used only in mode shift. In the RTL the top's own scan outputs are tied low, and
the chains are stitched after placement.

2 Streams
=========

2.1 Grid ingest and residual
----------------------------

A grid is 1,716 beats in FFT order, symbol by symbol with subcarriers ascending, so
beat b is RE (k, l) with l = b div 132 and k = b mod 132. grid_in_first marks beat 0.
A beat with grid_in_first always starts a new grid at beat 0: a grid that was
partly received is dropped and its macro is filled again from the start. A beat
without grid_in_first that arrives when no grid is partly received is discarded
(ready stays high for it). grid_in_ready is low while no macro is free or filling. A
draining macro becomes free when the read of its last RE is issued, and up to 8 of its
residual beats can then still wait for res_out_ready.

The residual grid leaves in the same order, with res_out_first on beat 0 and
res_out_last on beat 1,715. A receiver drops any unfinished frame when it sees a first
marker. Residual grids leave in the order of their grids.

2.2 Source frame
----------------

A source frame carries the known symbols and the active flags of all eight lanes for
one grid. It has exactly 360 words, 45 for each lane in lane order. src_in_first
marks word 0. Word 45i is lane i's header, and words 45i + 1 to 45i + 44 are its
symbol words 0 to 43 in the layout of the spec, section 5.

.. table::

   ======  ============  ===========================================
   Bits    Field         Meaning
   ======  ============  ===========================================
   9:0     source_id     N_ID^SL of the source
   16      active        1 when lane i tracks a source in this grid
   ======  ============  ===========================================

Other bits of the header and bits 63:54 of symbol words are ignored. Frames are bound
to grids in order: the first complete frame after a core reset goes with the first
grid that starts, and so on. A dropped grid takes no frame, so the decoder sends none
for it. A frame that was sent for a dropped grid goes with the next grid, and a core
reset realigns the two streams. A frame is complete at its 360th word. A word with
src_in_first always restarts the frame at word 0, and a word without it that arrives
when no frame is partly received is discarded. Each word is taken into a one-word
register and written onto the shared bus in a cycle that neither a fill write nor the
first cycle of a slot uses, so grid ingest has priority. src_in_ready depends only on
that register being free and on no complete frame waiting for its grid (one frame can
wait), never on grid ingest in the same cycle: it is low from a frame's 360th word
until its grid starts. A frame counts as waiting from the slot start after its last
word has been written. Source load takes one word per slot while grid ingest does not
transfer, and at most two in the first slot after its word register has been empty.

2.3 Report
----------

A report is sent for each grid after its last write. It has one header word and two
words for each active lane, in lane order. rpt_out_first marks the header and
rpt_out_last the last word, which is the header itself when no lane is active.

.. table::

   ==========  ======  =========================================================
   Word        Bits    Field
   ==========  ======  =========================================================
   header      7:0     active flags of lanes 7 to 0
   header      10:8    iterations run, 1 to 4
   header      31:16   grid number, counted from 0 after a core reset, wraps
   lane 1st    9:0     source ID
   lane 1st    15:13   lane index
   lane 1st    31:16   frequency step phi after the last iteration (spec 3.5)
   lane 2nd    31:0    channel power P of the last iteration (spec 3.4)
   ==========  ======  =========================================================

Unlisted bits are 0. A grid ends at the first slot start after its last bank write
(slot 1,760 (I - 1) + 1,745 of the grid with three-cycle slots and 1,760 (I - 1) + 1,746
with two-cycle slots, for I iterations; spec section 2.4).
The report is then copied into the report buffer, and rpt_out_valid rises two core
cycles after that slot start. GRID_COUNT counts up and the macro is drained. The next
grid may start from that slot on, on a multiple of 8 slots. The report buffer holds
one report. The next grid does not start until it has been sent in full, so report
backpressure delays the next grid and never changes a report.

3 Registers
===========

3.1 Map
-------

The registers are 32 bits wide on the AXI4-Lite port. Addresses are byte addresses,
and bits 1:0 of the address are ignored. A write honours s_axi_wstrb per byte. An
access to an address that is not listed reads 0, ignores the write and answers OKAY.
Bits that a register does not list read 0 and ignore writes, and METER_CLEAR reads 0.

.. table::

   =======  ============  ====  ============  ==============================================
   Offset   Name          Type  Reset         Fields
   =======  ============  ====  ============  ==============================================
   0x00     ID            RO    0x53465401    identification
   0x04     CONFIG        RW    0x00000030    [0] enable, [5:4] iterations - 1
   0x08     STATUS        RO                  [0] core in reset, [1] grid in process,
                                              [2] source frame waiting, [3] report pending
   0x0C     GRID_COUNT    RO    0             grids finished since a core reset, wraps
   0x10     SLOT_CYCLES   RO    2 or 3        core cycles per slot
   0x14     ITER_CYCLES   RO    0             [15:0] longest iteration since a meter clear
   0x18     METER_CLEAR   WO                  [0] write 1 to clear ITER_CYCLES and TRIP_0..7
   0x20+4i  TRIP_i        RO    0             lane i: [3:0] longest round trip in cycles,
                                              [15:8] banks measured
   =======  ============  ====  ============  ==============================================

ITER_CYCLES counts the core cycles of the slots from the one in which the first
request of an iteration is performed at a bank to the one in which its last write is
performed, both slots included. A single iteration measures 1,744 slots. An iteration
that a meter clear meets is counted in full when it ends. TRIP_i comes from
the lane's round-trip meter (spec section 4), which counts from the cycle in which the
request leaves the lane's port register to the cycle in which the data stands in the
lane's read data register.

CONFIG is copied into the core when a grid starts, so a write during a grid applies
to the next one. GRID_COUNT, ITER_CYCLES and TRIP_i are core registers, read through
the synchronous crossing.

3.2 Accesses that meet
----------------------

A write takes effect at the axi_aclk edge of the later of its address and data
handshakes, and its response follows. A read accepted at or before that edge returns
the old value, and a read accepted after it the new one. A meter clear reaches
ITER_CYCLES one axi_aclk cycle after that edge and TRIP_0 to TRIP_7 three cycles after
it, and until then reads of them return 0; a measurement that ends before the clear
reaches its meter is lost. The slave accepts one read every two axi_aclk cycles. Write
address and write data may arrive in either order. Neither the address nor the data
of a second write is accepted before the response of the first has been accepted.
Writes to RO registers are ignored.

4 Resets
========

4.1 Core reset
--------------

core_rst_n low clears the whole core domain: both macros of every bank become free
and are never drained, partly received grids and source frames are dropped, the
waiting frame and the report buffer are emptied, the lanes stop, GRID_COUNT and the
meters clear. While it is low and until the core's last reset stage has released,
grid_in_ready, src_in_ready, rpt_out_valid and res_out_valid are low. s_axi_awready
and s_axi_wready, which change only after axi_aclk edges, are low from the second
rising edge of axi_aclk after core_rst_n falls until 2 to 3 core cycles after the
core's release, because writes reach core logic. A write or a half of one taken
before then is kept: the write lands and is answered, after the release if its other
half waits until then, and a meter clear in it may be lost into the reset, which
clears the meters. AXI reads go on and return the core's reset values. After the
release each input discards beats until its next first marker. An unfinished residual
or report frame is abandoned, and the next frame starts with its first marker.

The minimum length of a core reset is 4 core_clk cycles. The release takes 2 cycles
through the synchronizer and 2 distribution stages, after which ready outputs may
rise. The first grid ingest beat may be accepted in the first cycle in which
grid_in_ready is high.

4.2 Register reset
------------------

axi_aresetn low returns every register of the AXI domain to its reset value, so
CONFIG.enable clears. A write or read in progress is abandoned without a response.
While it is low and until its last stage has released, every AXI ready and valid
output is low. The core is not reset. A grid in process completes with the
configuration it was started with, and no grid starts while the register domain is in
reset, except that a grid can still start with the configuration held before within
one axi_aclk cycle of the reset's assertion. The minimum length is 4 axi_aclk cycles.

4.3 Both resets
---------------

The two resets may be asserted and released in any order and at any offset. Each acts
as above. The minimum lengths apply to each.

5 Partition ports
=================

Each partition port is registered in the partition's port band. The ports of
``sft_part`` are listed below by group.

.. table::

   =====================  ====  =====  ==================================================
   Port                   Dir   Width  Function
   =====================  ====  =====  ==================================================
   core_clk               in    1      core clock
   ctl_reset              in    1      synchronous reset from the top's distribution
   ctl_part_index         in    3      partition index, tied at the top
   ctl_slot_start         in    1      first cycle of a slot
   ctl_slot               in    11     slot within the iteration period, 0 to 1,759
   ctl_iter_run           in    1      an iteration is in its period
   ctl_iter_first         in    1      the iteration is the first of its grid
   ctl_iter_last          in    1      the iteration is the last of its grid
   ctl_grid_start         in    1      binds the spare symbol set to the starting grid
   ctl_proc_macro         in    1      grid macro in process
   ctl_meter_clear        in    1      clears the round-trip meter
   lane_req_rd_en         out   1      lane request toward the crossbar
   lane_req_rd_addr       out   8
   lane_req_wr_en         out   1
   lane_req_wr_addr       out   8
   lane_req_wr_data       out   64
   lane_rsp_data          in    64     lane read data from the crossbar
   bank_req_rd_en         in    1      bank request from the crossbar
   bank_req_rd_addr       in    8
   bank_req_wr_en         in    1
   bank_req_wr_addr       in    8
   bank_req_wr_data       in    64
   bank_rsp_data          out   64     bank read data toward the crossbar
   grid_wr_en             in    1      fill write to this bank
   grid_wr_macro          in    1
   grid_wr_addr           in    8
   grid_wr_data           in    64     shared write bus, fill and source load
   grid_rd_en             in    1      drain read from this bank
   grid_rd_macro          in    1
   grid_rd_addr           in    8
   grid_rd_data           out   64     drain data, zero when not read
   src_wr_en              in    1      source load write to this lane's spare set
   src_wr_addr            in    6      0 for the header, 1 to 44 for symbol words
   sts_source_id          out   10     bound source ID
   sts_active             out   1      bound active flag
   sts_phi                out   16     frequency step
   sts_power              out   32     channel power of the last iteration
   sts_trip_max           out   4      round-trip meter
   sts_trip_banks         out   8
   scan_en                in    1
   test_mode              in    1
   scan_in                in    16
   scan_out               out   16
   =====================  ====  =====  ==================================================
