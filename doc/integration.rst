==================================
Kersantite-SFT integration notes
==================================

1 Block
=======

Kersantite-SFT (``sft_top``) is one hard block in ASAP7, a square of 467.64 um that
contains eight hardened partitions (``sft_part``, 104.112 x 190.464 um each). The
modem carries one instance. Its ports and their behaviour are given in the interface
specification, and its floorplan and budgets in the specification, sections 7 to 11.
The figures below name the run that gave them (runs/runs.rst). What is signed off and
what is open is stated in the README; section 8 lists what these notes rest on that
is an estimate.

2 Signal connections
====================

2.1 Ports by interface
----------------------

Grid ingest comes from the FFT and source load from the broadcast decoder, both on
the west edge, centred on the spine. The report and the residual grid go to the
searcher on the east edge. AXI4-Lite, both clocks and both resets enter on the south
edge at the foot of the channel between u_part5 and u_part6. The scan ports are on
the north edge, each partition's chains above its column and the top's chains and the
scan controls above the centre channel. The streams are valid and ready handshakes
with first and last markers; the protocols and field layouts are in the interface
specification, section 2 (streams), and the register map in its section 3
(registers).

The port budgets that the block is built to are listed below, as delays outside the
block. They count from the mean clock arrival at the block's registers
(at_mean_arrival in its constraints, specification section 7.1), not from the clock
at its pin, so the chip's registers that launch the inputs and capture the outputs
must be clocked at that arrival. It is given after the table.

.. table::

   ===========  =====================  =====  ===========  ===========  ============
   Interface    Ports                  Edge   Clock        Input delay  Output delay
   ===========  =====================  =====  ===========  ===========  ============
   grid ingest  grid_in\_\*            west   core_clk     400 ps       400 ps
   source load  src_in\_\*             west   core_clk     445 ps       445 ps
   report       rpt_out\_\*            east   core_clk     355 ps       355 ps
   residual     res_out\_\*            east   core_clk     355 ps       355 ps
   AXI4-Lite    s_axi\_\*              south  axi_aclk     890 ps       890 ps
   scan         scan\_\*, test_mode    north  both, shift  2.0 ns       2.0 ns
   ===========  =====================  =====  ===========  ===========  ============

.. table::

   ==========  ==========================  ===========  ===========
   Clock       Mean arrival, from the pin  SS           FF
   ==========  ==========================  ===========  ===========
   core_clk    the top's registers         647.4        416.5    
   axi_aclk    the top's registers         617.6        371.3   
   ==========  ==========================  ===========  ===========

These arrivals, in ps, are the mean arrivals at the top's registers that the sign-off
command took in S27 on the routed top of T19 after its retrim (T19R); flat timing X12
reads the same.

Every input is taken as driven by a BUFx4_ASAP7_75t_R and every output as loading
10 fF. A port that the table does not name has half the period of its clock.

2.2 Partition budgets
---------------------

Each partition port is budgeted against the mean clock arrival at the partition's
registers (at_mean_arrival in its constraints), which the top's clock tree is
built to match at each corner (specification, port budgets). That arrival is 326.3 ps
after the partition's clock pin at SS, 241.2 ps at TT and 193.7 ps at FF (S11). The
delays below are those of constraints/sft_part.func.sdc and of the partition's
sign-off configuration, in ps outside the partition; mode shift keeps the minimums
and takes 70% of the 10 ns shift period as every maximum.

The columns T19R give what the routed top of T19R needs, from make port-budgets on
the outputs of S27 with the partition's views at the clock pins' slew: the delay that
it gives against the partition's clock pin, moved to that mean arrival (an input's
delay less the arrival, an output's plus it), at SS for the maximum and, for an
input, at FF for the minimum. The flat columns give the worst crossing of the
interface in flat timing X12 on S25 and S27 (X14 in make signoff at 6eb4fb0 gave the
same figures), setup in mode func at SS and hold at FF, with every partition's
netlist and extracted parasitics.

.. table::

   ==============  ===  ===  ===  ================================================  =======  =======  =====  =====
   Interface       Dir  Max  Min  Top path of the worst pin (T19R)                  T19R SS  T19R FF  Flat   Flat
                                                                                                      setup  hold
   ==============  ===  ===  ===  ================================================  =======  =======  =====  =====
   bank_req\_\*    in   560  5    u_xbar forward register to u_part7                490.8    -14.6    120.4  60.1
   lane_rsp\_\*    in   535  0    u_xbar return register to u_part0                 455.8    -7.2     134.8  75.9
   bank_rsp\_\*    out  625  -5   u_part0 to the u_xbar return register             673.1    -        21.7   82.8
   lane_req\_\*    out  665  -15  u_part7 to the u_xbar forward register            697.9    -        14.7   72.8
   grid inputs     in   675  5    u_write_bus to u_part3                            703.1    -10.5    4.3    26.7
   grid_rd_data    out  725  -5   u_part4 to the u_drain merge register             628.0    -        149.2  66.2
   src\_\*         in   635  15   u_write_bus to u_part3                            625.5    -3.5     29.0   49.9
   ctl\_\*         in   630  65   u_ctrl to u_part7 (ctl_iter_run)                  647.0    18.3     94.6   41.9
   sts\_\*         out  425  -55  u_part4 to the u_report buffer                    440.0    -        271.3  54.9
   scan_in         in   535  65   none in mode func                                 -        -        -      -
   scan_out        out  425  -5   none in mode func                                 -        -        -      -
   ==============  ===  ===  ===  ================================================  =======  =======  =====  =====

The budgets were derived from the top of T5 and, for the grid inputs' maximum, from
T9 (specification, port budgets). T19R needs more than the maximum on five
interfaces at SS: the grid inputs arrive 28.1 ps after theirs and the control inputs
17.0 ps after theirs, and the crossbar's read data outputs, the request outputs and
the status outputs need 48.1, 32.9 and 15.0 ps more than theirs. Every input kind
arrives before its minimum at FF, the control inputs by 46.7 ps and the others by
7.2 to 19.6 ps. The partition's own slack beyond its budgets covers every one of
these: in flat timing X12 every partition crossing meets, the least by +4.3 ps of
setup (the grid inputs of u_part3) and +26.7 ps of hold (the grid inputs). The
pins' early arrival spans 348.3 to 351.3 ps at SS and 225.5 to 230.2 ps at FF on
T19R (make port-budgets on S27), a spread of 3.0 and 4.7 ps against the
specification's 10 ps. That run of make port-budgets reported 313 drivers without
parasitics in each session, which the script lists: the outputs of the tree
builder's 277 dummy load cells (clkload*) and 36 AXI input bits that drive nothing
(s_axi_wdata, s_axi_wstrb and the low address bits), none of them on a crossing.

The top's own ports, the clock latencies and the skew between the partitions'
clock pins, from the same run, are given in section 3.1.

3 Clocks and resets
===================

3.1 Clocks
----------

The chip must supply the clocks below.

.. table::

   ==========  ============  ===========================================================
   Port        Frequency     Requirement
   ==========  ============  ===========================================================
   core_clk    1.125 GHz     setup uncertainty 27 ps, hold 8 ps
   axi_aclk    562.5 MHz     core_clk divided by 2, rising edges aligned at the pins
   both        100 MHz       scan shift, with scan_en high
   ==========  ============  ===========================================================

The constraints of the block take the two clocks as aligned at their pins, in phase
at every second core_clk edge, so any skew between them must be allowed for in the
chip's own constraints. Inside the block the AXI tree is delayed at its root until
its mean arrival matches the core tree's, and the two domains transfer in single
cycles without a synchronizer (specification, clocks and resets). The core tree is
drawn by the top's flow: a trunk up the centre channel, a matched tree to the eight
partition clock pins, and branches for the top's registers and each stream's port
registers (specification, top clock structure).

The clock arrivals of the routed top (T19 after its retrim T19R, the databases of
S27) are listed below in ps from the clock port, early and late, for each partition
clock pin, with the pin's slew (make port-budgets on S27). The mean arrival of the
top's registers is given in section 2.1.

.. table::

   ==========================  ===============  ===============  ==========  ==========
   Arrival                     SS               FF               Slew SS     Slew FF
   ==========================  ===============  ===============  ==========  ==========
   u_part0 clock pin           348.9 to 393.9   225.6 to 254.6   52.6        37.9
   u_part1 clock pin           349.6 to 394.6   227.3 to 256.5   62.3        49.2
   u_part2 clock pin           351.1 to 394.4   230.0 to 258.2   55.0        39.6
   u_part3 clock pin           348.4 to 391.5   227.9 to 256.0   51.0        36.8
   u_part4 clock pin           348.9 to 393.8   225.5 to 254.5   52.5        37.7
   u_part5 clock pin           350.5 to 395.6   228.2 to 257.5   64.3        51.5
   u_part6 clock pin           351.3 to 394.6   230.2 to 258.4   55.4        40.1
   u_part7 clock pin           348.3 to 391.4   227.9 to 255.9   50.9        36.6
   spread of the early pins    3.0              4.7
   ==========================  ===============  ===============  ==========  ==========

The partitions' registers stand 326.3 ps (SS) and 193.7 ps (FF) after their pin in
the partition's own runs (S11, S19), which take an ideal edge at the pin; with the
pins' edges above they stand about 14 ps later at SS. The ECO balances the two legs
of the distribution with whole buffers (in T19 three leg buffers took the gap between
the legs' mean latest arrival from 65.9 to 7.9 ps at SS), and the retrim then made
the west leg's buffer clock_west RVT, which took the spread of the early pins from
12.8 to 3.0 ps at SS and from 8.3 to 4.7 ps at FF, within the specification's 10 ps
(section 2.2).

3.2 Resets
----------

core_rst_n and axi_aresetn are active low and may be asserted at any time, in any
order, without a clock. Each must stay low for at least 4 cycles of its own clock.
The core reset clears the whole core domain: the banks' macros become free, partly
received grids and source frames are dropped, the report buffer is emptied, the lanes
stop, and GRID_COUNT and the meters clear. The register reset returns every register
of the AXI domain to its reset value and leaves the core running. Each is released
through a two-stage synchronizer inside the block; the details, and the behaviour of
each interface during and after each reset, are in the interface specification,
section 4. test_mode high holds both resets off the scan flops.

4 Scan
======

The block has 136 mux-D scan chains of at most 600 flops each, with one shared
scan_en. Chains 0 to 7 belong to the top, and chain c of partition p is bit
8 + 16p + c of scan_in and scan_out. Every flop of the block is on a chain except the
six reset synchronizer stages listed below, which have asynchronous clears and no scan
twin. Each chain holds the flops of one clock, and the partition's chains are ordered
by clock tree leaf after its tree is built. A chain inverts at every flop, since the
ASAP7 scan flop has only an inverted output.

.. table::

   ================  ==========  ======================  ==========
   Chains            Clock       Flops in each chain     Level
   ================  ==========  ======================  ==========
   0 to 6            core_clk    425 or 426              top
   7                 axi_aclk    57                      top
   8 to 135          core_clk    431 or 432              partition
   ================  ==========  ======================  ==========

The synchronizer stages off the chains are the first stage and the output stage of
``u_reset_ctrl/u_core_sync`` and ``u_reset_ctrl/u_axi_sync``. The chain lengths are
those of the scan insertion of runs P9 (partition) and T19 (top).

5 Power
=======

5.1 Supplies and bumps
----------------------

The block has one supply, VDD at 0.7 V nominal, and ground VSS. Its power grid is on
M8 and M9 above the partitions' M6 supply pins and the top's M7 straps. Each rail is
fed from its own bumps on a 50 um pitch in both directions, the two rails in a
checkerboard, on bundles of five M9 straps of their net under each bump column. The
bump coordinates are written by scripts/ir_sources.tcl from the top's floorplan into
signoff/sft_top.sources.toml, and the partition's feed points, the top's M7
crossings over its M6 straps, into signoff/sft_part.sources.toml. The chip must feed
both rails at those bumps over the whole block.

5.2 Drop shares
---------------

The block's static IR drop limit of 2.5% a rail is shared: 0.7% inside a partition,
fed only at the top's M7 crossings, and 1.8% at the top, fed at the bumps. The
measured figures stand in section 9.

5.3 M6 ownership
----------------

M6 over each partition is divided into bands of 48 tracks (3.072 um) from the
partition's lower edge. Tracks 16 to 31 of each band, one track in three, belong to
the top, and the partition routes and draws its M6 supply pins only in its own 32
tracks. The partition's abstract closes its own tracks on M6 and leaves the top's
bands and its supply stripes open, and each level routes under blockages over the other's tracks (specification,
floorplan). The lower row is mirrored (MX) and placed so that its bands land on the
top's tracks.

6 Views
=======

``make handoff`` writes the views below from the final databases of both levels
into build/handoff, with a manifest that names the commit, run and corner of each
file; ``make handoff-check`` confirms that every file of the manifest is there and
that each Liberty and LEF names the same ports as the netlist. Nothing in that folder
is committed.

.. table::

   ==============  ===========  ===============================================
   View            Levels       Source in the build
   ==============  ===========  ===============================================
   GDS             top, part    final routed database; the top with the
                                partitions merged
   LEF abstract    top, part    routed database; the partition's with its own
                                M6 tracks closed and the top's bands open
   Liberty         top, part    routed level with extracted parasitics, one
                                session for each corner (SS, TT, FF)
   netlist         top, part    final netlist of each level
   SPEF            top, part    sign-off extraction of each level, each corner
   SDC             top, part    committed constraints, modes func and shift,
                                the partition's with its budgets
   ==============  ===========  ===============================================

The timing views are at SS (0.63 V, 100 C), TT and FF. The kit ships no layout for
the fakeram macros, so their cells in the GDS are empty and the chip must supply the
real SRAM layouts. The Liberty views are written from an SDC without a driving cell
on the clock ports, because that cell would otherwise be counted into every arc
(about 25 ps in ASAP7). The partition's views take the slew that the top's tree
gives its clock pin, 55, 46 and 41 ps at SS, TT and FF; the top's views take an
ideal edge at core_clk and axi_aclk, so their arcs leave out the effect of the
chip's clock edge at those ports (about 13 ps of insertion at SS for a 55 ps edge
on the partition's BUFx12 tree). Their constraints are scalars taken at a sharp edge, so each
data input of the partition carries a max_transition of 320 ps, the limit of the
cells behind it, which the chip must keep at the partition's pins.

7 Floorplan
===========

The eight partitions stand in two rows of four about a horizontal spine of 74.72 um,
with plain channels of 9.936 um between neighbours and edge strips of 10.692 um at
the west and east ends, which hold the stream port registers. The crossbar, the
reset controller and iteration control lie at the spine centre; every partition's
port edge faces the spine. The floorplan note (specification, round trip) gives the
latency path of each bank.

8 Estimates
===========

The SRAM views are typical only and are read at every corner, with a cell delay
derate of 10% early and late in place of their missing slow and fast corners. Every
path into or out of an SRAM, the partitions' grid and store accesses among them, and
the SRAMs' power, which Liberty states only at TT, are therefore estimates. The
block's power is that of the sign-off workload simulation at TT, not a measurement.

9 Measured figures
==================

The figures of the latest sign-off runs of each level, those of release 1.1, are in
the run records (Kersantite-SFT runs), section 37, "Release 1.1: make signoff at
b07b684". The Status section of the README names what is not yet met.
