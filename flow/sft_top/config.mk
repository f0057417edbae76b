# ==============================================================================
# config.mk
# OpenROAD-flow-scripts settings of sft_top
# ==============================================================================

TOP_ROOT  := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_HOOKS := $(TOP_ROOT)/flow/sft_top

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME     = sft_top
export DESIGN_NICKNAME = sft_top
export PLATFORM        = asap7

# The RTL list is the one that sign-off reads. The partition is a black box
# here, and the SRAM views only let the front end resolve the wrappers inside it.
export VERILOG_FILES      = $(addprefix $(TOP_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_ROOT)/designs/sft_top.json))
export SYNTH_BLACKBOXES   = sft_part
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(TOP_ROOT)/constraints/sft_top.flow.sdc
export TOP_FUNC_SDC       = $(TOP_ROOT)/constraints/sft_top.func.sdc

# Partition views, handed in by the make fragment. Synthesis runs without them.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
ifneq ($(wildcard $(PART_LEF)),)
export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS += $(PART_LIB_SLOW)
endif

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Placement, the tree and routing repair setup at the slow corner and hold at
# both, each corner with the partition's own view of it.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_LIB_FAST)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export CORNER                  = WC
export ASAP7_USE_VT            = RVT LVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE 's/^set core_period +([0-9.]+).*/\1/p' $(TOP_FUNC_SDC))

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The die is the largest square on the 1.08 um grid (four rows, twenty sites)
# within the locked die area. Four partitions stand in each row with plain
# channels between them, and the edge strips at the west and east ends take
# what the width leaves. The spine takes what the height leaves after the two
# rows and the north and south margins.
export TOP_CHANNEL_UM = 10
export TOP_MARGIN_UM  = 6
TOP_DIE_LIMIT := $(shell awk '/figure = "die_area_um2"/ {found = 1} found && $$1 == "max" {print $$3; exit}' $(TOP_ROOT)/signoff/sft_top.limits.toml)
TOP_DIE_SIDE  := $(shell awk 'BEGIN {printf "%.2f", 1.08 * int(sqrt($(TOP_DIE_LIMIT)) / 1.08)}')
TOP_CORE_EDGE := $(shell echo $(TOP_DIE_SIDE) | awk '{printf "%.2f", $$1 - 0.54}')
export DIE_AREA  = 0 0 $(TOP_DIE_SIDE) $(TOP_DIE_SIDE)
export CORE_AREA = 0.54 0.54 $(TOP_CORE_EDGE) $(TOP_CORE_EDGE)

# The partitions' taps are the LVT flavour. With the same master at the top,
# the layout checks know both levels' taps by one name.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

export MACRO_PLACEMENT_TCL = $(TOP_HOOKS)/place_partitions.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

export PDN_TCL = $(TOP_HOOKS)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_HOOKS)/place_pins.tcl
export PRE_GLOBAL_PLACE_TCL         = $(TOP_HOOKS)/place_guides.tcl
export PRE_DETAIL_PLACE_TCL         = $(TOP_HOOKS)/place_release.tcl
export PLACE_DENSITY                = 0.55
export GPL_TIMING_DRIVEN            = 1
# Routability inflation grew the crossbar's cells by 529% inside their
# region, and the placer diverged (GPL-0305). Congestion is judged by global
# routing instead.
export GPL_ROUTABILITY_DRIVEN       = 0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Flops are swapped for scan flops after the floorplan and stitched after
# global placement, on scan_in[7:0] and scan_out[7:0], each clock domain on
# chains of its own. The synchronizers' flops have asynchronous clears, which
# no ASAP7 scan flop has, so they stay off the chains, and no chain can end
# on a first stage.
export POST_FLOORPLAN_TCL    = $(TOP_ROOT)/flow/common/scan_insert.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/common/scan_chains.tcl
export SFT_SCAN_CHAINS       = 8
export SFT_SCAN_EXCLUDE      = u_reset_ctrl/u_core_sync/* u_reset_ctrl/u_axi_sync/*

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# fastroute.tcl sets the global router's layers: at the floorplan for
# placement, and again before global routing.
export FASTROUTE_TCL        = $(TOP_HOOKS)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/fastroute.tcl

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# Timing is repaired after the clock tree and again on the global route.
# pre_drt.tcl holds the detailed router to M2 to M7 whatever the guides say,
# and post_drt.tcl then removes the M6 blockages that pdn.tcl put over the
# partitions.
export PRE_DETAIL_ROUTE_TCL  = $(TOP_HOOKS)/pre_drt.tcl
export DETAILED_ROUTE_ARGS   = -droute_end_iter 12 -verbose 1 -drc_report_iter_step 5
export POST_DETAIL_ROUTE_TCL = $(TOP_HOOKS)/post_drt.tcl

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# pre_cts.tcl draws the core trunk from the port to the spine centre and a
# matched tree to the eight partition clock pins, and hangs the top's
# registers, its clock gate and each stream's port registers on branches of
# their own. The builder makes trees on those branches and on axi_aclk only.
# post_cts.tcl delays each branch to the partitions' register arrival, read
# from the partition's slow view, and the port register branches to the
# reference register, and then reads the constraints again on the built
# tree for timing repair. The clock buffers are LVT, since every ps of
# insertion costs 5% OCV on each crossing and LVT is about a third faster
# than RVT at SS.
export TOP_FLOW_SDC           = $(TOP_ROOT)/constraints/sft_top.flow.sdc
export PRE_CTS_TCL            = $(TOP_HOOKS)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_HOOKS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export TOP_CLOCK_SEGMENT_UM   = 120
export TOP_CLOCK_BALANCE_PS   = 15
export TOP_CLOCK_TRIM_CELL    = BUFx2_ASAP7_75t_L
export TOP_CLOCK_TRIM_PS      = 6
export TOP_CLOCK_PORT_LEAD_PS = 8
export TOP_PART_VIEW_SLOW     = $(PART_LIB_SLOW)
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
# The partition's GDS holds its SRAMs as empty cells.
export ADDITIONAL_GDS  = $(PART_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
# M8 and M9 get a resistance for the final report's IR drop analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_HOOKS)/pre_final_report.tcl

# ------------------------------------------------------------------------------
# Eco
# ------------------------------------------------------------------------------
# The ECO on the routed top repairs slew, capacitance, fanout, long clock
# leaves, setup and hold at SS, TT and FF, with this hold margin in ps
export TOP_ECO_HOLD_MARGIN = 10
# and again at FF alone after the trim (eco_fast.tcl), with this margin in ps
export TOP_ECO_FAST_HOLD_MARGIN = 5
# and resizes the driver of each pin within this of the slew limit at SS, in ps
export TOP_ECO_FAST_SLEW_MARGIN = 10
# and setup with this margin in ps
export TOP_ECO_SETUP_MARGIN = 5
# and slew with this margin in percent of the limit
export TOP_ECO_SLEW_MARGIN = 20
# A stream's port register branch gets clock buffers while its middle arrival
# at SS is more than this before the mean of core_clk, in ps
export TOP_ECO_STREAM_TOLERANCE = 12
# The ECO's repairs and the trim's setup steps see the maximum delay of each
# core_clk stream input raised by this, in ps (flat_frame.tcl): flat timing
# counts inputs from the mean clock arrival over every register, which X5
# read 31.9 ps and X7 33.8 ps after the top's own. The 2.2 ps above X7 cover
# the ECO's extraction against sign-off's.
export TOP_ECO_FLAT_SHIFT = 36
# A net of a buffer that the repair added gets a buffer of this cell halfway
# to its loads that stand farther than this from the driver, in um
export TOP_ECO_WIRE_REACH  = 100
export TOP_ECO_WIRE_BUFFER = BUFx12f_ASAP7_75t_R
# A clock leaf gets a buffer beside its register clock pins whose slowest
# edge over the loaded corners is above this, in ps. Sign-off's limit is 60 ps
# at TT; the clock edges of S9 differed by 3% at most between SS and TT.
export TOP_ECO_CLOCK_SLEW = 55
# A leaf buffer's copy that drives at most this many clock pins stands halfway
# between its input net's driver and those pins; a larger one beside them
export TOP_ECO_COPY_HALFWAY = 4
# The ECO's detailed route stops after this many rounds
export TOP_ECO_ROUTE_ITERATIONS = 24
