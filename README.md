# Kersantite-SFT

Kersantite-SFT is the multi-source sidelink frequency tracker with successive
interference cancellation of the V2X modem. It tracks up to eight sidelink sources
whose S-SSB sync blocks overlap in one received grid of 132 subcarriers, 13 symbols
and two antennas. For each source a lane regenerates the sync and broadcast symbols
through the source's channel estimate and phase ramp, subtracts them from a shared
residual grid, estimates the channel again from what remains and updates the
source's frequency offset. The block is built in ASAP7 for 1.125 GHz as eight
hardened partitions (`sft_part`, one lane and one grid bank with four SRAMs each)
around a top level (`sft_top`) that holds the 8x8 lane-to-bank crossbar, iteration
control, the four streams and the AXI4-Lite registers.

![Placed top level](runs/sft_top_placed.png)

The design is not signed off. The table below gives each target against the latest
measured figure and the run that gave it (runs/runs.rst).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 888.89 ps, slack >= 0 | partition -17.9 ps (TNS -66.9 ps), top -0.9 ps (TNS -1.8 ps) after global placement, ideal clocks | P6, T2 |
| Round trip, any lane to any bank | at most 6 cycles | 6 on every lane and bank | F1 |
| Slot length | at most 3 cycles | 3 (CMULS_PER_LANE = 3) | F1 |
| Single iteration | at most 1,800 slots (5,400 cycles) | 5,232 cycles | F1 |
| Partition size | about 26,000 cells | 52,755 cells at first synthesis | P1b |
| Top size | about 15,000 cells | 17,045 cells at synthesis, partitions aside | T2 |
| Partition outline | aspect 1.5 to 2, 54% routed | 101.52 x 202.752 um (2.00), 50.3% at placement, not routed | P6 |
| Top outline | square, channels at most 12 um | 448.2 um square, 9.936 um channels | T2 |
| SLVT share | at most 35% of cells | partition 21.6% | P6 |
| Scan chains | at most 600 flops, none crossing a partition | partition 16 chains of 431 or 432 | P6 |
| Static IR drop | 0.7% partition, 1.8% top | not measured | |
| Testbench mutants | 85% of all, 70% of control | 100% (30 of 30), 90% (18 of 20) | F1 |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | C1 |

## Status

The specification, reference model, RTL of both levels, the self-checking testbench and
both levels' flows through global placement are in. Every bench run matches the model
bit for bit on every residual RE and report word, and CI runs the model tests, the
SRAM and four-state tests, the sign-off command's lock, design, bench and mutant
checks, the partition flow through global placement with its floorplan check, and
both levels' early sign-off.

Open items:

- Placed timing at SS is within 5% of the period at both levels (partition -17.9 ps
  inside the multipliers, top -0.9 ps), but the top rests on interim partition views
  written from a placed database with ideal clocks, and its global route overflows
  over the partitions (97,498 in all).
- Both levels are about twice their planned cell counts; the outline and die grew
  with them (partition 101.52 x 202.752 um, die 448.2 um instead of 85 x 170 um and
  382 um).
- No level has been through clock tree synthesis, routing or GDS, so no full
  sign-off run exists yet, and static IR drop, flat timing and the scan shift
  simulation have not run.
- Model tests with two listed misses: eight equal-power sources at distinct offsets
  leave three lanes 306 to 516 units from their offsets after four iterations, and
  the CORDIC round trip is off by up to 8 units against a target of 4.
- The locked limits plan 52,000 cells for the partition and 30,000 for the top,
  twice the specification's 26,000 and 15,000, so the sign-off command's size check
  is easier than the specification; the figures above are held to the
  specification's numbers.
- Immediate assertions inside the partitions fire at the first edges of an RTL
  simulation that starts from random register values; the sign-off command's runs
  start from zeros and netlist runs carry no assertions.

## Tools

The project needs these tools, as installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and docutils, and the
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS from that
command counts as signed off.

## Use

| Command | What it does |
| --- | --- |
| `make test` | The test command of every landing: model tests, SRAM and four-state tests, the sign-off command's lock, design, bench and mutant checks, the partition flow through global placement with its floorplan check and early sign-off, and the top's early sign-off |
| `make cases` | Writes the test grids of tests/cases from the reference model |
| `make lane-test` | The lane unit bench against the model |
| `make part-place`, `make top-place` | Each level's flow through global placement |

`build/` holds every result and is never committed. Make it a link to a cache folder
so that a fresh checkout starts empty.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the SRAM simulation models |
| model/ | bit-accurate reference model, test-case generator and model tests |
| tests/ | test cases, the lane unit bench, the SRAM test and the four-state run |
| constraints/ | SDC by level and mode |
| flow/ | flow settings and Tcl hooks of both levels |
| scripts/ | floorplan checks |
| signoff/ | sign-off configurations, locked limits and open items |
| designs/ | design descriptions read by the sign-off command |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records and layout pictures |
