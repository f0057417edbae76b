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
control, the four streams and the AXI4-Lite registers. Release 1.1 (commit
b07b684, tagged v1.1, Release below) is signed off at both levels and in flat
timing: in `make signoff` at that commit, on a build folder that earlier runs with
the same files had built (Release below), every step passed, the partition's sign-off
run S32 and the top's S33 end SIGNOFF PASS, so do the release runs R8 and R9, the
port budgets meet, and flat timing (X15, the project's own check) meets. It carries
the mend of two faults of the top's register port (commit b4c3051, Status below),
the top laid out again from that RTL (T19) and retrimmed at the partitions' clock
slew (T19R, `make top-retrim`). Release 1.0 (commit 09ae19e, tagged v1.0) was signed
off in one `make signoff` from a clean checkout with an empty build folder, and
carries those two faults. The figures
below are those of main, which has release 1.1's layout, unless a row names release
1.0.

![Routed top level of T19, the databases of S26 (make routed-pictures; T19R changed two cells' threshold voltage and no shape of this picture): eight partitions, their SRAM columns and port bands, the spine and the top's M6 bands](runs/sft_top_routed.png)

The table gives each target against its latest measured figure, with the run
(runs/runs.rst) and the commit whose files made it.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Partition timing at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty; hold at SS, TT, FF | slack >= 0 | setup +3.6 ps at SS; hold +22.0 / +10.9 / +2.7 ps at SS / TT / FF; mode shift the same or better | S25 (f6ed955) and S32 (release 1.1, b07b684), the figures of S23 (09ae19e, clean checkout), S11, S19 and S21 |
| Top timing, same corners | slack >= 0 | setup +12.6 ps at SS (u_part7 to u_xbar/bank_req_wr_data[405]), +133.5 ps at TT, +180.5 ps at FF; hold +25.8 / +19.6 / +3.4 ps at SS / TT / FF (at FF src_in_first to u_srcload/complete and entry_last); mode shift the same hold; read with the partition views at the clock pins' slew | S27 on T19R, 2a7c86a; S31 in make signoff at 6eb4fb0; S33 in release 1.1's make signoff at b07b684 (release 1.0, S24: setup +8.9 ps, hold +3.0 ps) |
| Flat timing, both levels with extracted parasitics | slack >= 0 | mode func at SS setup +4.3 ps (u_write_bus/grid_wr_data[19] to u_part3) and hold +21.5 ps; at FF setup +180.1 ps and hold +3.8 ps; mode shift meets (setup over 7.1 ns, hold +21.5 ps at SS and +3.8 ps at FF); every partition crossing meets, lane_req at +14.7 ps (release 1.0, X10: setup +4.6 ps at SS, hold +3.9 ps at FF; X11 on T19 before its retrim missed by 5.4 ps) | X12 on S25 and S27, 2a7c86a; X14 in make signoff at 6eb4fb0; X15 in release 1.1's make signoff at b07b684 |
| Round trip, any lane to any bank | at most 6 cycles | 6 on every lane and bank, on the RTL and on the final netlists of both levels (bench and gate-level simulation); in release 1.0 every leg of all 64 pairs meets in flat timing, least +30.5 ps setup at SS and +12.1 ps hold at FF (the floorplan note was not written again for T19) | S25, S27; floorplan note of the clean run at 09ae19e |
| Slot length | at most 3 cycles | 3 (CMULS_PER_LANE = 3) | S11, S13 |
| Single iteration | at most 1,800 slots (5,400 cycles) | 5,232 cycles as ITER_CYCLES measures it (1,744 slots), on RTL and netlists | S11, S13 |
| Partition outline | aspect 1.5 to 2, 54% routed, at most 19,870 um2 | 104.112 x 190.464 um (1.83), 19,830 um2, 53.66% routed | S11, S25, make part-layout-check in make signoff at f6ed955 |
| Top outline | square in 218,700 um2, plain channels at most 12 um | 467.64 um square (218,687 um2), 9.936 um channels, edge strips 10.800 and 10.584 um, 74.72 um spine; utilization 74.76% of the die | S27, make top-layout-check on T19R |
| Router violations | 0 | partition 0 (main route and ECO route); top 0 (main route, ECO route 10,230 to 0, fast stage 278 to 0; the retrim routes nothing); routing, DRC and LVS pass at both levels | S25, S27 (T19, T19R) |
| Static IR drop | 0.7% partition, 1.8% top, 2.5% together | partition 0.402% (VDD), 0.414% (VSS) fed at the top's M7 crossings; top 0.985% (VDD), 1.006% (VSS) fed at the bumps; the two worst figures added give at most 1.39% and 1.42% | S25, S27 |
| Clocks | clock pin slew at TT at most 60 ps; port registers within 44.4 ps; partition pins within 10 ps | partition 45.9 ps slew, port skew 7.2 to 9.8 ps; top clock slew 50.3 ps at TT, port register skew of core_clk 24.0 ps at most; partition clock pins spread 3.0 ps at SS (348.3 to 351.3 ps early) and 4.7 ps at FF (T19 before its retrim: 12.8 and 8.3 ps; release 1.0: 3.1 and 5.2 ps) | S19, S27, make port-budgets on S27 and on S33 in release 1.1's make signoff |
| Hold buffers | none planned | partition 2,213 at the tree stage, 55 at global route, 27 in the ECO, 13 swapped to SLVT in the trim; top (T19) those of the ECO's hold repair (534 cells added in the ECO in all), 11 in the fast stage at FF alone and 14 on the source stream's paths, besides those of placement, the tree stage and global route; 9 cells slowed in the first trim and none in the last; the retrim made one leg buffer RVT and one cell LVT | P17, E6, T19, T19R |
| Scan chains | at most 600 flops, none crossing a partition | partition 16 of 431 or 432; top 7 of 425 or 426 (core_clk) and 1 of 57 (axi_aclk); shift simulation passes on both final netlists (136 chains, 58,257 flops) | make scan-test-top on T19R with the build of 6eb4fb0 (two earlier builds failed under load, runs/runs.rst section 36), make scan-test-part in make signoff at f6ed955 |
| Testbench mutants | 85% of all, 70% of control | partition 96.7%, 85% of control (80% in S23); top 100%, 90% of control | S25, S27 |
| Coverage | 90% of lines and branches | partition bench 100% of lines, 99.0% of branches; top bench 100% of lines and branches | S11, S25, S27 |

## Status

The specification, reference model, RTL of both levels, the self-checking testbench
and both levels' flows to GDS are in, each with a scripted ECO and trim on its
routed database. Every bench run matches the model bit for bit on every residual RE
and report word, on the RTL and on the final netlists. CI runs the model tests, the
SRAM and four-state tests, the sign-off command's lock, design, bench, coverage and
mutant checks at both levels, the partition flow through global placement with its
floorplan check, and both levels' early sign-off.

RTL freeze is declared at commit 5190f8b, the last commit that changed rtl/ apart
from the partitions' assertions, which since dc5408d judge nothing before six reset
edges (the failing gate-level run S4 was the reason). After freeze, commit b4c3051
changed the top's register port: the AXI write readies take the core reset from an
axi_aclk register, so they change only at axi_aclk edges, and reads of ITER_CYCLES and
TRIP_i return 0 until a meter clear has reached them (interface specification,
sections 3.2 and 4.1). The partition's RTL did not change. The top takes the change as
a new layout run of its whole flow, not as an ECO on the frozen database.

Signed off by the sign-off command: release 1.0, both levels, in the clean-checkout
`make signoff` at 09ae19e (S23 and S24, release runs R6 and R7, flat timing X10 met).
On main, after the register port's mend, `make signoff` at f6ed955 (runs/runs.rst,
section 35) gave SIGNOFF PASS for sft_part in S25, with the figures of S23, and for
sft_top in S26 on the new layout T19, but flat timing X11 missed setup by 5.4 ps at
one partition crossing: the partition's timing views took an ideal edge at its clock
port, which put its outputs about 13 ps early at SS. The top's retrim (`make
top-retrim`, runs/runs.rst section 36) reads views written at the slew that the
top's tree gives the partition clock pins, balances the partition clock legs by
threshold voltage, and trims in that frame; on T19 it made clock_west RVT and one
crossbar cell LVT (T19R). S27, the top's sign-off run on T19R at 2a7c86a, is SIGNOFF
PASS, and flat timing X12 on S25 and S27 meets in every session. `make signoff` at
6eb4fb0 (00:33 to 01:53 on the same build folder, which it found up to date through
top-retrim) ended with exit status 0: S30 and S31 SIGNOFF PASS with the figures of
S25 and S27, the layout checks and the scan shift simulation pass, and flat timing
X14 meets. An earlier `make
signoff` at 204b976 ended with exit status 2 only because the scan test's build
failed, which 6eb4fb0 mended (runs/runs.rst, section 36). Release 1.1 is b07b684:
`make signoff` there, on the same build folder, passed every step, port budgets
included (S32, S33, X15), and the release runs R8 and R9 and make handoff passed
(runs/runs.rst, section 37). Main is signed off at both levels and in flat timing. The top's ECO reads the routed top as sign-off does, with the stream
inputs in flat timing's frame. A fast stage swaps cells for setup at SS on the
routed extraction, resizes drivers near the slew limit at SS, repairs hold at FF
with FF alone, and buffers the source stream's paths in front of the pin with the
most setup room at SS in flat timing's frame, and its trim makes an RVT cell LVT
where setup needs it (runs/runs.rst, sections 29 to 36). Open, each with its best
figure:

- The top's flow up to its ECO still reads the partition views of the ideal edge,
  and only the retrim and sign-off read the views at the clock pins' slew, so the
  ECO repairs partition outputs against arrivals about 13 ps early at SS and leaves
  the rest to the retrim's threshold voltage swaps (one cell on T19). The slews of
  those views are fixed in flow/part.mk (55, 46 and 41 ps, the pins' mean on T19).
  make port-budgets, now a step of make signoff, fails when the eight pins' mean
  slew stands more than 5 ps from the view's at SS or FF (on S31: 55.5 ps against
  55 at SS, 41.2 against 41 at FF; make port-budgets-fault shows it failing at
  70 ps); single pins range from 50.9 to 64.3 ps at SS, and TT is not checked.
- The top's own timing views (make handoff) are written with an ideal edge at
  core_clk and axi_aclk, as the partition's were, so their arcs leave out the chip's
  clock edge at those ports.
- The retrim's leg step only swaps buffers between RVT and LVT, about 10 ps of range
  at SS and 4 ps at FF on one leg buffer; a larger imbalance stops the flow.
- The top's hold at FF passes by 3.4 ps (S27, src_in_first to u_srcload/complete and
  entry_last; 3.0 ps in S24). Two src_in_first paths had no pin with room for a
  buffer (19.3 ps of setup at SS at u_srcload/_640_/D against the 40 ps that the fast
  stage asks), and T19's last trim and the retrim's, at +3.35 and +3.36 ps, swapped
  nothing for hold.
- In release 1.0 the trim's last setup check printed a worst setup of -1214.30 ps
  after taking back two or more cells (T17, T18A, T18; -1142.67 ps in T16). Probe
  T18B traced it to the incremental worst slack that report_worst_slack keeps across
  cell swaps in one session: on the same database, a path report and a full timing
  update read +3.46 ps (runs/runs.rst, section 33). T19's last trim took back no
  cell. The print stays in the flow as it is.
- Six scan output ports reach 389.1 to 472.5 ps of slew at SS behind BUFx16f
  drivers on long wires (T19's slew list; five of 376.2 to 466.4 ps in T16 to T18);
  the sign-off command holds ports to no slew limit, since the SDC sets none, and
  the chip's scan pads see that edge.
- The ECO's long-wire step left nets whose far loads stand on more than one side
  of the driver (17 in T19, 15 in T16 to T18); none of them is over the slew limit
  in S27.
- The GDS files that the flows write carry their write dates, and the top's final
  stage hashes the partition's GDS by content, so whenever the partition's final
  stage runs again, the top's final stage, ECO, fast stage, trims and retrim run again
  even when every other file is the same. P18, the partition's flow run again after
  its stamps lost their paths (78f999d), gave byte-identical databases, netlist and
  views, and GDS files equal apart from those dates, which were put back from the
  earlier run (runs/runs.rst, section 38).
- Model tests with two listed misses: eight equal-power sources at distinct offsets
  leave three lanes 306 to 516 units from their offsets after four iterations, and
  the CORDIC round trip is off by up to 8 units against a target of 4.
- Both levels are about twice their planned cell counts, and the outline and die grew
  with them.
- The four SRAMs of a partition stand in one column on the west side, with the port
  pins from x = 25.28 um east, instead of two columns on both long sides (runs P8,
  P14).
- The locked limits plan 52,000 cells for the partition and 30,000 for the top,
  twice the specification's 26,000 and 15,000, so the sign-off command's size check
  is easier than the specification; the figures above are held to the
  specification's numbers.
- The scan shift simulation is two-state (Verilator), so unknowns on a chain are not
  seen, and it recognises buffers, inverters and scan flops by ASAP7 cell name.
- In flat timing the top's constraints take their mean clock arrival over every
  register of the flat design, partitions included, while the top's own run takes it
  over the top's registers only, so port paths read differently by up to the
  partitions' insertion delay.
- Surviving mutants: at the top, a forward select of bank 3 stuck at 1 in its write
  enable (rtl/sft_xbar.sv:103) and the reset of a bank's slot phase
  (rtl/sft_bank.sv:40); at the partition, the write enable of grid macro 1 stuck at 1
  (rtl/sft_sram_256x64.sv:15), the power gate's enable stuck at 1
  (rtl/sft_lane.sv:766), the trip meter's delayed slot start inverted
  (rtl/sft_trip_meter.sv:48) and the read stream's first flag stuck at 1
  (rtl/sft_lane_stream.sv:119) (S11, S18, S19, S20). Each was traced from the RTL to
  the ports, and none of them changes a port under the inputs that the specification
  allows, so no test was added:

  | Mutant | Why the ports do not change |
  | --- | --- |
  | grid macro 1 write enable stuck at 1 | A read becomes a write of the word just read, which the macro returns unchanged, and the schedule writes that word again before any read of it (the same lane 24 slots later; no other lane within 149 slots) |
  | power gate enable stuck at 1 | It is a clock enable, and in the extra cycles sts_power adds zero |
  | trip meter's delayed slot start inverted | The bank and probe fields load in cycles 0 and 2 of a slot instead of 1, but they change only at a slot start and the meter reads them in cycle 2 |
  | read stream's first flag stuck at 1 | The ahead stream is three slots ahead, so at symbol 0 of the read stream it stands at symbol 3 of the same subcarrier and fetches the words it already holds |
  | bank 3 forward select of lane 4 stuck at 1 | A lane skips a write only at the idle indices 1,716 to 1,719, which lie in banks 4 to 7, and every lane counts the same slots, so bank 3's lane writes whenever lane 4 does |
  | a bank's slot phase loses its reset | Its shift register takes ctl_slot_start_q, which reset holds at 0, so it is clear after the six edges of the shortest reset, and no bank request comes within five cycles of the release |

  All six passed every one of the top bench's 12 runs with the sign-off command's own
  mutant builds, and monitors bound into a copy of the unchanged RTL outside the
  repository met none of the conditions above after reset (for grid macro 1, about
  300,000 reads, none of a changed word). The partition bench tb/sft_part_tb.sv kills
  a seventh, the status reset, but extra benches do not count at a release. The
  partition's three bench runs use lane 0 lightly (lane 0 is inactive in
  test=few and no lane is active in test=probe), so its control score, 17 of 20
  in S25 (16 in S23) against a bar of 14, has little margin.

## Release

Release 1.1 is commit b07b684, tagged v1.1. `make signoff` ran at that commit from
02:49 to 04:27 (1 h 38 min) on this machine, in a clone seen at the checkout's own
path, on the build folder of make signoff at f6ed955 (whose partition flow began
with an empty build folder) and make top-retrim at 2a7c86a; it found the partition's
flow and the top's flow through top-retrim up to date by the content of their
inputs, so no layout was built again (runs/runs.rst, section 37). Every step
printed exit 0; the target's own exit status was not captured, because the script
that wrapped it had been stopped while make went on.

- sft_part: S32 SIGNOFF PASS (28 checks) with S25's figures; release run R8
  (`signoff run signoff/sft_part.toml --release`) SIGNOFF PASS with 29 checks, the
  record among them.
- sft_top: S33 SIGNOFF PASS (29 checks) with S27's figures, runs/signoff.csv
  unchanged; release run R9 (`signoff run signoff/sft_top.toml --release`) SIGNOFF
  PASS with 30 checks, the record among them.
- make port-budgets on S33: the partition clock pins' mean slew within 5 ps of the
  views' (55.5 against 55 ps at SS, 41.2 against 41 ps at FF), spread 3.0 ps at SS
  and 4.7 ps at FF.
- Flat timing X15: setup +4.3 ps and hold +21.5 ps in mode func at SS, setup +180.1
  ps and hold +3.8 ps at FF; mode shift meets.
- The layout checks of both levels and the scan shift simulation on both final
  netlists pass.
- make handoff on the run's databases and S32 and S33: HANDOFF PASS.

Release 1.1's figures are those of the table above. Its open items are those of the
Status section.

Release 1.0 is commit 09ae19e, tagged v1.0. `make signoff` ran on a clean checkout
of that commit from an empty build folder, from 01:59 to 07:46 (5 h 46 min) on this machine
(runs/runs.rst, section 34), and ended with exit status 0:

- sft_part: S23 SIGNOFF PASS (28 checks), recorded into runs/signoff.csv with every
  figure unchanged; release run R6 (`signoff run signoff/sft_part.toml --release`)
  SIGNOFF PASS with 29 checks, the record among them.
- sft_top: S24 SIGNOFF PASS (29 checks), then recorded into runs/signoff.csv, where
  S26's and then S27's records have since replaced it; release
  run R7 (`signoff run signoff/sft_top.toml --release`) SIGNOFF PASS with 30
  checks, the record among them.
- Flat timing X10: setup +4.6 ps and hold +16.7 ps in mode func at SS, setup +186.2
  ps and hold +3.9 ps at FF; mode shift meets.
- The layout checks of both levels and the scan shift simulation on both final
  netlists pass.

Release 1.0's figures are those of S23, S24 and X10 (runs/runs.rst, section 34); the
table above gives main's, and names release 1.0 where they differ. Commit b4c3051
changed the RTL and testbench after the release, so release 1.0 carries the two
register-port faults that it mends: its AXI write readies fall between axi_aclk edges
when core_rst_n falls alone, and its meter reads return the old values for up to
three axi_aclk cycles after a METER_CLEAR write.

The hand-off views come from `make handoff`, which writes GDS, LEF, Liberty at SS,
TT and FF, netlists, SPEF and SDC of both levels with a manifest into build/handoff
from the final databases and each level's sign-off output, and `make handoff-check`,
which confirms every file of the manifest and the ports of each Liberty and LEF
against the netlist. They were built in release 1.0's run from its databases and
S23 and S24, and in release 1.1's from T19R and S32 and S33, with the partition's
views at the clock pins' slew; both checks passed (HANDOFF PASS). Nothing of them is committed. To
build them again: `make signoff`, then `make handoff`.

Every open item of the Status section above stands as a listed miss of release 1.1,
and each that names release 1.0 or its runs as one of release 1.0, with its best
figure and cause there.

## Tools

The project needs these tools, as installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang,
OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and docutils,
and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS from that
command counts as signed off.

## Use

| Command | What it does |
| --- | --- |
| `make test` | The test command of every landing: model tests, SRAM and four-state tests, the sign-off command's lock, design, bench, coverage and mutant checks, the partition flow through global placement with its floorplan check and early sign-off, and the top's early sign-off |
| `make signoff` | Both levels from a clean checkout to GDS, the partition's views, a full sign-off run of each level recorded into runs/signoff.csv, and the project's own checks, with the steps that share no files side by side (logs and exit status in build/signoff_logs); it takes hours and runs outside CI |
| `make flow` | Both levels to GDS and the partition's views, without sign-off |
| `make top-retrim` | The top's last stage after its ECO: partition clock legs balanced by threshold voltage and the trim, read with the partition views at the clock pins' slew; its variant retrim is the signed-off top |
| `make part-final`, `make top-final` | Each level's flow to its final database and GDS, stage by stage |
| `make part-views` | The partition's abstract and its Liberty at SS, TT and FF, one corner a session, once with an ideal clock edge (the top's flow up to its ECO) and once at the slew that the top gives the clock pins (`*_clkslew.lib`: the retrim, sign-off, port budgets and hand-off) |
| `make own-checks` | The routed layout checks of both levels, the scan shift simulation, the port budgets and flat timing |
| `make port-budgets` | The top's side of every partition crossing at SS and FF, each partition clock pin's arrival and slew, and a check that the pins' mean slew is within 5 ps of the partition view's |
| `make part-layout-fault`, `make top-layout-fault`, `make scan-test-fault`, `make top-legs-fault`, `make port-budgets-fault` | Each own check on its faulty copies or settings, which it must fail |
| `make ir-sources` | Writes the IR drop feed points of both levels from the top's floorplan |
| `make cases` | Writes the test grids of tests/cases from the reference model |
| `make lane-test` | The lane unit bench against the model |

`build/` holds every result and is never committed. Make it a link to a cache folder
so that a fresh checkout starts empty. Each flow stage is redone when the content of
its inputs or of its own section of the settings changes, never on dates.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the SRAM simulation models |
| model/ | bit-accurate reference model, test-case generator and model tests |
| tests/ | test cases, the lane unit bench, the SRAM test, the four-state run and the scan shift simulation |
| constraints/ | SDC by level and mode |
| flow/ | flow settings and Tcl hooks of both levels |
| scripts/ | the project's own layout checks, flat timing and the IR feed points |
| signoff/ | sign-off configurations, locked limits and open items |
| designs/ | design descriptions read by the sign-off command |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records and layout pictures |
