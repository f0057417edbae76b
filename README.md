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

TARGETS_TABLE

## Status

STATUS_TEXT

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
