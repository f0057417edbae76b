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

5 T1: top placement
===================

The top was placed with the partition's views written from its placed database. It
missed by 110.6 ps at SS. The crossbar paths from the farthest partitions met their
budget. 
