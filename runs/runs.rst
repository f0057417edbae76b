===================
Kersantite-SFT runs
===================

1 Run table
===========

Every run that decided something is listed below. Timing is at SS 0.63 V 100 C with
5% OCV and 27 ps setup uncertainty, before clock tree synthesis (ideal clocks), and
rests on the typical-only SRAM views, so it is an estimate. Overflow is that of a
global route on the placement. No run has reached detailed routing, so the DRC column
is empty.

.. table::

   ===  ========  ==================================  ============  =========  ========  =========  ========  ==========
   Run  Level     Change                              Stage         WNS (ps)   TNS (ns)  Hold (ps)  Overflow  Area (um2)
   ===  ========  ==================================  ============  =========  ========  =========  ========  ==========
   P1a  sft_part  first synthesis, CMULS_PER_LANE 4   synthesis     not timed                                 7,533 std
   P1b  sft_part  first synthesis, CMULS_PER_LANE 3   synthesis     not timed                                 6,616 std
   P2   sft_part  RTL at 027ef43, three multipliers   global place  -347.8     -80.4     +13.6                7,637 std
   P3   sft_part  flat synthesis                      global place  -540       -144.1                         rejected
   P4   sft_part  ABC_AREA = 1                        global place  -268                                      rejected
   P5   sft_part  lane control and frequency paths    global place  -120.9     -2.58     +12.1      0         7,511 std
   P6   sft_part  multiplier split, RTL at 5190f8b    global place  -17.9      -0.067    +11.9      0         7,475 std
   T1   sft_top   first placement on partition views  global place  -110.6     -17.2     +6.1                 section 5
   T2   sft_top   setup repair after legalization     global place  -0.9       -0.002    +6.7                 section 5
   ===  ========  ==================================  ============  =========  ========  =========  ========  ==========

The function runs are listed below. Each ran on the RTL of the landing that records it.

.. table::

   ====  ==========================================  ========================================
   Run   What                                        Result
   ====  ==========================================  ========================================
   M1    model tests (python3 -m unittest)           13 pass, 2 listed misses
   F1    signoff lock, design, bench, mutants        12 of 12 runs pass; mutants 30 of 30 and
                                                     18 of 20 in control logic (run P6)
   F2    tests/fourstate/run.sh (Icarus)             no unknown control output after reset
   F3    tests/sram/run.sh                           overwrite models pass, kit models fail
   C1    signoff coverage                            100% of lines, 99.3% of branches
   ====  ==========================================  ========================================

The mutant survivors of F1 are a forward select of bank 3 stuck at 1 in its write
enable (rtl/sft_xbar.sv) and the reset of the bank's slot phase (rtl/sft_bank.sv).
Neither changes an output: the idle indices fall in banks 4 to 7, so whenever lane 4
writes, the lane connected to bank 3 writes too, and a slot phase left over by a
reset leaves its shift register before any request enable rises. C1 was run on the
bench before the multiplier split; it leaves the backward-pointing vector of the
CORDIC vectoring (a step above a quarter turn per symbol) uncovered.

2 P1: first synthesis and the multiplier count
==============================================

The partition was synthesized with the flow's settings (hierarchical, no ABC, empty
adder map, LVT, RVT and SLVT) with four and with three complex multipliers per lane.

.. table::

   ================  ========  ===================  =================
   CMULS_PER_LANE    Cells     Std cell area (um2)  Total area (um2)
   ================  ========  ===================  =================
   4                 60,477    7,533                9,941
   3                 52,755    6,616                9,020
   ================  ========  ===================  =================

Three multipliers bring the partition nearest its planned 26,000 cells, so
CMULS_PER_LANE is 3 (slot of three cycles, single iteration 5,232 cycles against
5,400). The partition is still about twice its planned size. Each 18 x 16 real
product maps to about 1,100 cells, and the lane holds nine of them with three
multipliers. The planned outline of 85 x 170 um could not hold this at 54%, so the
outline was sized from the scan netlist instead (P5).

3 P2 to P5: partition placement
===============================

The first placement of the real partition (P2) missed by 348 ps. The tool's report
named the slot-phase register of the control band as the start of the worst paths::

    -333.2  23  ctl_slot_start_q$_SDFF_PP0_/QN  u_lane/g_unit[0].u_cmul/op_b_sum[15]$_DFF_P_/D
    -297.8  31  u_lane/u_ctrl/kind_delay[1][2]$_SDFF_PP0_/QN  u_lane/u_freq/magnitude[24]$_DFFE_PP_/D

The multipliers' operand selects were decoded from the slot start in the same cycle
as the pre-addition, through a buffer tree of 32 and 18 loads, and the frequency
update normalized its sums in one cycle. The selects are now decoded a cycle ahead
into registers, and the magnitude, count and vectoring steps of the frequency update
are split over more cycles of the 40-slot gap.

Flat synthesis (P3) saved 13% of cells but merged logic across the multiplier copies
and missed by 540 ps. ABC_AREA (P4) gained 30 ps for 28% more cells and 35.5% SLVT,
over the 35% limit. Both were dropped.

The scan stitch first ended chain 0 far from its pin (-140 ps into scan_out[0]).
Chains now end at the flops nearest their pins, and hops over 20 um get a buffer
beside the driving flop.

After these changes (P5) all 84 failing endpoints lie inside the multipliers::

    -120.9  28  u_lane/g_unit[1].u_cmul/op_b_sum[1]$_DFF_P_/QN  u_lane/g_unit[1].u_cmul/k3_high[25]$_DFF_P_/D

P5 gave 56,721 cells after placement, 20.5% SLVT, 50.5% utilization at placement,
no global-route overflow (M2 36%, M3 45%, M4 8%, M5 7%, M6 under 0.4%), hold
-0.1 ps at FF with ideal clocks, and an outline of 101.52 x 202.752 um (aspect 2.00).
The outline is derived from the scan netlist's 7,010 um2 with 16% growth to routing,
plus taps and SRAMs, over 54%.

4 P6: the multiplier split
==========================

The multiply of each complex multiplier was split into one more stage, so no product
is formed in one cycle. P6 is the CI run of the clean checkout at 5190f8b, with
8 threads, 18 minutes 51 seconds for the whole test target. The partition then
synthesized to 53,235 cells (9,234 um2 with the SRAMs) and placed at 54,984 cells and
7,475 um2, with 21.6% SLVT and 50.3% utilization. The 16 chains hold 431 or 432 of the
6,903 scan flops. The worst endpoints remain in the multipliers::

     -17.9  20  u_lane/g_unit[1].u_cmul/k1_part[0][15]$_DFF_P_/QN  u_lane/g_unit[1].u_cmul/g_product_stage.k1_q[34]$_DFF_P_/D
     -17.2  24  u_lane/g_unit[1].u_cmul/op_b_diff[4]$_DFF_P_/QN  u_lane/g_unit[1].u_cmul/k2_part[0][22]$_DFF_P_/D

.. table::

   ==================  =========  =========
   Figure at SS        P5         P6
   ==================  =========  =========
   WNS                 -120.9 ps  -17.9 ps
   TNS                 -2.58 ns   -0.067 ns
   failing endpoints   84         7
   cells after place   56,721     54,984
   ==================  =========  =========

Hold at FF is -0.3 ps with ideal clocks, at the SRAM address pins, and needs the hold
buffers of the clock-tree stage. The picture in runs/sft_part_placed.png is of P5.

5 T1 and T2: top placement
==========================

The top was placed with partition views written from the partition's placed
database (P5), so its figures are estimates. The runs that decided something are
listed below with the tool's lines and the fix.

- The power grid stage printed "Inserting grid: top" twice and ran 30 minutes at
  24 GB, because the project's script called pdngen and the flow called it again.
  The project's call was removed, and the stage takes seconds.
- The abstract written by write_abstract_lef -bloat_occupied_layers obstructed all
  of M6 (LAYER M6 ; RECT 1.008 0 102.69 207.653). open_part_bands.tcl reopens tracks
  16 to 31 of every band in the interim view, and the check counts 67 open bands of
  16 top tracks each.
- The view carried the partition's unbuffered clock (max_clock_tree_path 9306 ps),
  which put u_part7/lane_req_wr_data[15] at -9141.2 ps. ideal_part_clock.tcl drops
  those arcs until views come from a database with its clock tree.
- The timing model keeps the scan arcs whatever scan_en is, so scan_in to partition
  and partition to scan_out missed by 110.6 ps in mode func. Those ports now carry
  functional-mode false paths with their reason (T1: -110.6 ps).
- Without guidance the crossbar spread over x = 21 to 448 um, and five region
  variants failed in legalization (DPL-0017, DPL-0008, DPL-0036). The region now
  steers global placement and is released before legalization (largest move
  52.9 um), with GPL_ROUTABILITY_DRIVEN = 0 after a divergence (GPL-0305).
- A setup repair after legalization (7 resizes, 2 buffers) took WNS from -87.5 to
  -0.9 ps (T2).

T2 has 17,045 top cells at synthesis (the crossbar 9,666, drain 3,538, report 1,506)
and 19,990 after placement, on a die of 448.2 um with channels of 9.936 um and a
29.984 um spine. The worst crossbar leg is the return from u_part4 at +141.3 ps. At
FF hold is -3.7 ps on grid_in_data into the ingest register, left to the repair after
the clock tree.

.. table::

   ===========================  =========  ========
   Figure at SS                 T1         T2
   ===========================  =========  ========
   WNS                          -110.6 ps  -0.9 ps
   TNS                          -17.2 ns   -1.8 ps
   hold WNS                     +6.1 ps    +6.7 ps
   ===========================  =========  ========

Global route of T2 still overflows: 97,498 in all (M2 24,720, M4 29,942, M6 36,138,
M7 5,026 with 1.9% of M7 used), of which 16,892 in tiles over the partitions and
3,761 in the spine. The margins that the interim view adds beside each band, and the
blocked lower layers over the partitions, are the first suspects; the count must be
taken again with the partition's own abstract before any routing.
