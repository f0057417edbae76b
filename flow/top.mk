# ==============================================================================
# top.mk
# sft_top flow through global placement
# ==============================================================================

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_CONFIG  := $(TOP_ROOT)/flow/sft_top/config.mk
TOP_WORK    := $(TOP_ROOT)/build/sft_top
TOP_STAMPS  := $(TOP_WORK)/stamps
TOP_RESULTS := $(TOP_WORK)/results/asap7/sft_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/sft_top/base

TOP_SYNTH_NETLIST := $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB    := $(TOP_RESULTS)/3_6_place_repair_timing.odb
# The signed-off top is the routed database after its ECO and retrim stages.
TOP_SIGNED        := $(TOP_WORK)/results/asap7/sft_top/retrim

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_THREADS  ?= 8

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------
# The partition's abstract and its Liberty at each corner, written by
# part-views from its final database (or, for an early top, from its clock
# tree database with SFT_VIEW_SOURCE = 4_cts).
PART_VIEWS   ?= $(TOP_ROOT)/build/sft_part/views
TOP_PART_DIR := $(PART_VIEWS)
TOP_PART_LEF  := $(TOP_PART_DIR)/sft_part.lef
TOP_PART_SLOW := $(TOP_PART_DIR)/sft_part_slow.lib
TOP_PART_FAST := $(TOP_PART_DIR)/sft_part_fast.lib
TOP_PART_TYPICAL := $(TOP_PART_DIR)/sft_part_typical.lib

PART_GDS ?= $(TOP_ROOT)/build/sft_part/results/asap7/sft_part/eco/6_final.gds

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
           PART_LEF=$(TOP_PART_LEF) PART_LIB_SLOW=$(TOP_PART_SLOW) PART_LIB_FAST=$(TOP_PART_FAST) \
           PART_GDS=$(PART_GDS) NUM_CORES=$(TOP_THREADS) \
           "DONT_USE_CELLS=$(TOP_DONT_USE)"

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# Each stage keeps a hash of its input files, of the settings that it is given
# and of the stage before. The hash file is rewritten only when it differs, so
# make redoes a stage when the content of its inputs changes, never on dates.
TOP_RTL := $(addprefix $(TOP_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_ROOT)/designs/sft_top.json))

TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_ROOT)/designs/sft_top.json \
                    $(addprefix $(TOP_ROOT)/constraints/sft_top.,func.sdc flow.sdc)
TOP_VIEWS_INPUTS := $(addprefix $(PART_VIEWS)/,sft_part.lef sft_part_slow.lib sft_part_fast.lib sft_part_typical.lib)
TOP_FLOOR_INPUTS := $(TOP_STAMPS)/synth.sum $(TOP_STAMPS)/views.done \
                    $(TOP_PART_LEF) $(TOP_PART_SLOW) \
                    $(addprefix $(TOP_ROOT)/flow/sft_top/,place_partitions.tcl pdn.tcl fastroute.tcl) \
                    $(TOP_ROOT)/flow/common/scan_insert.tcl
TOP_PLACE_INPUTS := $(TOP_STAMPS)/floorplan.sum \
                    $(addprefix $(TOP_ROOT)/flow/sft_top/,place_pins.tcl place_guides.tcl place_release.tcl) \
                    $(TOP_ROOT)/flow/common/scan_chains.tcl
TOP_CTS_INPUTS    := $(TOP_STAMPS)/place.sum $(addprefix $(TOP_ROOT)/flow/sft_top/,pre_cts.tcl post_cts.tcl)
TOP_ROUTE_INPUTS  := $(TOP_STAMPS)/cts.sum $(addprefix $(TOP_ROOT)/flow/sft_top/,fastroute.tcl global_route.tcl pre_drt.tcl post_drt.tcl)
TOP_FINAL_INPUTS  := $(TOP_STAMPS)/route.sum $(PART_GDS) $(TOP_ROOT)/flow/sft_top/pre_final_report.tcl
TOP_REPORT_INPUTS := $(TOP_STAMPS)/place.sum $(addprefix $(TOP_ROOT)/flow/sft_top/,report_place.tcl picture.tcl)

# Each stage also hashes its own sections of config.mk: synthesis the part
# above the floorplan, and each later stage the section of its name.
TOP_HEADING := ^\# [A-Z][a-z]*\( [a-z]*\)\?$$
top_section = $(shell sed -n '/^\# $(1)$$/,/$(TOP_HEADING)/p' $(TOP_CONFIG) | grep -v '$(TOP_HEADING)' | sha256sum | cut -c1-16)
TOP_SYNTH_SETTINGS := $(TOP_DONT_USE) $(shell sed '/^# Floorplan$$/,$$d' $(TOP_CONFIG) | sha256sum | cut -c1-16)

define top_hash
$(TOP_STAMPS)/$(1).sum: $(2) top-always
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sed 's| .*/| |' | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call top_hash,synth,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_SETTINGS)))
$(eval $(call top_hash,views,$(TOP_VIEWS_INPUTS),$(TOP_PART_DIR)))
$(eval $(call top_hash,floorplan,$(TOP_FLOOR_INPUTS),$(call top_section,Floorplan) $(call top_section,Scan) $(call top_section,Routing)))
$(eval $(call top_hash,place,$(TOP_PLACE_INPUTS),$(call top_section,Placement)))
$(eval $(call top_hash,report,$(TOP_REPORT_INPUTS)))
$(eval $(call top_hash,cts,$(TOP_CTS_INPUTS),$(call top_section,Clock tree)))
$(eval $(call top_hash,route,$(TOP_ROUTE_INPUTS),$(call top_section,Route)))
$(eval $(call top_hash,final,$(TOP_FINAL_INPUTS),$(call top_section,Finish)))

.PHONY: top-always
top-always:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
.PHONY: top-synth top-views top-floorplan top-place top-report top-check top-check-fault top-early

top-synth: $(TOP_STAMPS)/synth.done
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sum
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	grep -E "^ +[0-9]+ .*cells$$|Chip area for top module" $(TOP_REPORTS)/synth_stat.txt | tail -2
	touch $@

top-views: $(TOP_STAMPS)/views.done
$(TOP_STAMPS)/views.done: $(TOP_STAMPS)/views.sum
	@test -f $(TOP_PART_LEF) -a -f $(TOP_PART_SLOW) -a -f $(TOP_PART_FAST) || \
	  { echo "No partition views in $(PART_VIEWS): run make part-views"; exit 1; }
	touch $@

top-floorplan: $(TOP_STAMPS)/floorplan.done
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sum $(TOP_STAMPS)/synth.done $(TOP_STAMPS)/views.done
	$(TOP_ORFS) do-1_synth do-floorplan
	touch $@

# Placement ends with the flow's setup repair on the legal placement, since
# the stock placement stage repairs only slew, capacitance and fanout.
top-place: $(TOP_STAMPS)/place.done
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sum $(TOP_STAMPS)/floorplan.done
	$(TOP_ORFS) do-place do-3_6_place_repair_timing
	touch $@

# The clock tree on the repaired placement, then timing repair on the tree
.PHONY: top-cts top-route top-final
top-cts: $(TOP_STAMPS)/cts.done
$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sum $(TOP_STAMPS)/place.done
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-cts
	touch $@

top-route: $(TOP_STAMPS)/route.done
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.sum $(TOP_STAMPS)/cts.done
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/sft_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The GDS merges the partition's own GDS
top-final: $(TOP_STAMPS)/final.done
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.sum $(TOP_STAMPS)/route.done
	$(TOP_ORFS) do-finish do-gds
	touch $@

# Placed timing at SS and FF, spine congestion, and the picture in runs/
top-report: $(TOP_STAMPS)/report.done
$(TOP_STAMPS)/report.done: $(TOP_STAMPS)/report.sum $(TOP_STAMPS)/place.done
	mkdir -p $(TOP_REPORTS)/place
	cd $(TOP_ROOT) && TOP_ODB=$(TOP_PLACED_ODB) TOP_REPORT_DIR=$(TOP_REPORTS)/place \
	  PART_LIB_SLOW=$(TOP_PART_SLOW) PART_LIB_FAST=$(TOP_PART_FAST) \
	  openroad -exit -no_splash -threads $(TOP_THREADS) flow/sft_top/report_place.tcl \
	  > $(TOP_REPORTS)/place/report_place.log 2>&1
	cat $(TOP_REPORTS)/place/summary.txt $(TOP_REPORTS)/place/spine.txt
	cd $(TOP_ROOT) && TOP_ODB=$(TOP_PLACED_ODB) TOP_PICTURE=runs/sft_top_placed.png \
	  openroad -exit -no_init -no_splash flow/sft_top/picture.tcl
	touch $@

# ------------------------------------------------------------------------------
# ECO on the routed top
# ------------------------------------------------------------------------------
# Slew, capacitance, fanout, clock leaves and hold at SS, TT and FF on the
# final database, as the variant eco, then the final report and the GDS of
# that variant. TOP_ECO_SOURCE names another routed database and its .def, .sdc
# and .spef, without the suffix.
TOP_ECO_SOURCE  ?= $(TOP_RESULTS)/6_final
TOP_ECO_VARIANT ?= eco
TOP_ECO_INPUTS  := $(TOP_STAMPS)/final.sum $(addprefix $(TOP_ROOT)/flow/sft_top/,remaster.tcl eco.tcl eco_route.tcl eco_fast.tcl eco_slew.tcl flat_frame.tcl trim_flat.sdc fastroute.tcl post_drt.tcl) \
                   $(addprefix $(TOP_ROOT)/flow/common/,trim.tcl extract.tcl read_spef.tcl)
TOP_ECO_ORFS     = $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) CORNERS='slow typical fast' \
                   'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(TOP_PART_TYPICAL)'

$(eval $(call top_hash,eco,$(TOP_ECO_INPUTS),$(call top_section,Eco) $(TOP_ECO_SOURCE)))

.PHONY: top-eco top-eco-only top-eco-fast top-eco-finish
top-eco: $(TOP_STAMPS)/eco.done
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.sum $(TOP_STAMPS)/final.done
	$(MAKE) --no-print-directory top-eco-only
	$(MAKE) --no-print-directory top-eco-finish
	$(MAKE) --no-print-directory top-eco-fast
	touch $@

# The ECO step alone, on any routed database, without the flow's stamps. It
# first reads that database's DEF with the current partition abstract.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/sft_top/$(TOP_ECO_VARIANT)
top-eco-only:
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/sft_top/remaster.tcl SFT_ECO_SOURCE=$(TOP_ECO_SOURCE) \
	  RUN_LOG_NAME_STEM=6_eco_remaster
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/extract.tcl \
	  SFT_EXTRACT_ODB=$(TOP_ECO_RESULTS)/6_0_remaster.odb SFT_EXTRACT_SPEF=$(TOP_ECO_RESULTS)/6_0_remaster.spef \
	  RUN_LOG_NAME_STEM=6_eco_extract
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/sft_top/eco.tcl SFT_ECO_SOURCE=$(TOP_ECO_SOURCE) \
	  SFT_ECO_ODB=$(TOP_ECO_RESULTS)/6_0_remaster.odb SFT_ECO_SPEF=$(TOP_ECO_RESULTS)/6_0_remaster.spef \
	  SFT_ECO_BLOCKAGES=$(TOP_RESULTS)/5_1_grt.odb RUN_LOG_NAME_STEM=6_eco

# The pins near the slew limit at SS (eco_slew.tcl), then hold at FF with FF
# alone, those pins' drivers and the router's last violations, on the ECO's
# database after its trim (eco_fast.tcl), then the ECO's finish again
top-eco-fast:
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/sft_top/eco_slew.tcl CORNERS=slow \
	  SFT_ECO_SPEF=$(TOP_ECO_RESULTS)/6_final_cuts.spef SFT_ECO_BLOCKAGES=$(TOP_RESULTS)/5_1_grt.odb \
	  RUN_LOG_NAME_STEM=6_eco_slew
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/sft_top/eco_fast.tcl CORNERS=fast \
	  SFT_ECO_SPEF=$(TOP_ECO_RESULTS)/6_final_cuts.spef SFT_ECO_BLOCKAGES=$(TOP_RESULTS)/5_1_grt.odb \
	  RUN_LOG_NAME_STEM=6_eco_fast
	$(MAKE) --no-print-directory top-eco-finish

# The final report of the ECO's database, its extraction with via resistance
# (flow/common/extract.tcl), the trim (flow/common/trim.tcl) on that
# extraction one corner a session, and the final report and merged GDS of the
# result. The trim reads no SPEF of the flow's own here: in that, read_spef
# finds no instance for over a thousand of the top's names (114 with a '|'
# divider) and no via has resistance, and one corner a session it read +2.7 ps
# of setup at SS and -30.4 ps of hold at FF where sign-off read -25.4 and
# -0.9 ps (S12).
top-eco-finish:
	$(TOP_ECO_ORFS) do-6_report
	$(MAKE) --no-print-directory top-trim
	$(TOP_ECO_ORFS) do-6_report do-gds

TOP_TRIM_RUN = $(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/trim.tcl \
               SFT_TRIM_SDC=$(TOP_ROOT)/constraints/sft_top.func.sdc \
               SFT_TRIM_SPEF=$(TOP_ECO_RESULTS)/6_final_cuts.spef

# Setup and the slew limit at SS, hold at FF, TT and SS, setup again, then
# the kept swaps into the database with every supply pin tied. The two setup
# steps see the stream inputs in flat timing's frame (trim_flat.sdc).
TOP_FLAT_TRIM_SDC = $(TOP_ROOT)/flow/sft_top/trim_flat.sdc
.PHONY: top-trim
top-trim:
	rm -f $(TOP_ECO_RESULTS)/trim_swaps.txt
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/extract.tcl \
	  SFT_EXTRACT_ODB=$(TOP_ECO_RESULTS)/6_final.odb SFT_EXTRACT_SPEF=$(TOP_ECO_RESULTS)/6_final_cuts.spef \
	  RUN_LOG_NAME_STEM=6_trim_extract
	$(TOP_TRIM_RUN) SFT_TRIM_STEP=setup CORNERS=slow SFT_TRIM_SDC=$(TOP_FLAT_TRIM_SDC) RUN_LOG_NAME_STEM=6_trim_setup
	$(TOP_TRIM_RUN) SFT_TRIM_STEP=slew CORNERS=slow RUN_LOG_NAME_STEM=6_trim_slew
	$(TOP_TRIM_RUN) SFT_TRIM_STEP=holdfix CORNERS=fast RUN_LOG_NAME_STEM=6_trim_hold_fast
	$(TOP_TRIM_RUN) SFT_TRIM_STEP=hold CORNERS=typical \
	  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(TOP_PART_TYPICAL)' RUN_LOG_NAME_STEM=6_trim_hold_typical
	$(TOP_TRIM_RUN) SFT_TRIM_STEP=hold CORNERS=slow RUN_LOG_NAME_STEM=6_trim_hold_slow
	$(TOP_TRIM_RUN) SFT_TRIM_STEP=setupcheck CORNERS=slow SFT_TRIM_SDC=$(TOP_FLAT_TRIM_SDC) RUN_LOG_NAME_STEM=6_trim_setupcheck
	$(TOP_TRIM_RUN) SFT_TRIM_STEP=apply SFT_TRIM_SUPPLIES=1 RUN_LOG_NAME_STEM=6_trim_apply

# ------------------------------------------------------------------------------
# Retrim of the routed top at the partitions' clock slew
# ------------------------------------------------------------------------------
# The variant retrim starts from copies of the ECO's databases and reads the
# partition views written at the slew that the top's tree gives their clock
# pins (part-views), where the flow until here reads them at an ideal edge,
# which put the partition outputs about 13 ps early at SS. It balances the
# partition clock legs (legs.tcl: chosen at SS, checked at FF against the
# specification's 10 ps), runs the trim (top-trim) in that frame, and writes
# the final report and the merged GDS. Threshold voltage swaps only, so no
# wire changes.
TOP_RETRIM_VARIANT := retrim
TOP_RETRIM_RESULTS := $(TOP_WORK)/results/asap7/sft_top/$(TOP_RETRIM_VARIANT)
TOP_CLKSLEW_SLOW    := $(TOP_PART_DIR)/sft_part_slow_clkslew.lib
TOP_CLKSLEW_FAST    := $(TOP_PART_DIR)/sft_part_fast_clkslew.lib
TOP_CLKSLEW_TYPICAL := $(TOP_PART_DIR)/sft_part_typical_clkslew.lib
TOP_RETRIM_SETTINGS := TOP_PART_SLOW=$(TOP_CLKSLEW_SLOW) TOP_PART_FAST=$(TOP_CLKSLEW_FAST) \
                       TOP_PART_TYPICAL=$(TOP_CLKSLEW_TYPICAL) TOP_ECO_VARIANT=$(TOP_RETRIM_VARIANT)
TOP_RETRIM_ORFS      = $(TOP_ORFS) FLOW_VARIANT=$(TOP_RETRIM_VARIANT) \
                       PART_LIB_SLOW=$(TOP_CLKSLEW_SLOW) PART_LIB_FAST=$(TOP_CLKSLEW_FAST)
TOP_LEGS_RUN         = $(TOP_RETRIM_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/sft_top/legs.tcl \
                       SFT_TRIM_SPEF=$(TOP_RETRIM_RESULTS)/6_final_cuts.spef SFT_LEGS_TARGET=5 SFT_LEGS_LIMIT=10
TOP_RETRIM_INPUTS   := $(TOP_STAMPS)/eco.sum $(TOP_CLKSLEW_SLOW) $(TOP_CLKSLEW_FAST) $(TOP_CLKSLEW_TYPICAL) \
                       $(addprefix $(TOP_ROOT)/flow/sft_top/,legs.tcl trim_flat.sdc flat_frame.tcl pre_final_report.tcl) \
                       $(addprefix $(TOP_ROOT)/flow/common/,trim.tcl extract.tcl read_spef.tcl)

$(eval $(call top_hash,retrim,$(TOP_RETRIM_INPUTS),$(TOP_RETRIM_SETTINGS)))

.PHONY: top-retrim
top-retrim: $(TOP_STAMPS)/retrim.done
$(TOP_STAMPS)/retrim.done: $(TOP_STAMPS)/retrim.sum $(TOP_STAMPS)/eco.done
	rm -rf $(TOP_RETRIM_RESULTS) && mkdir -p $(TOP_RETRIM_RESULTS)
	cp $(addprefix $(TOP_ECO_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final_cuts.spef) $(TOP_RETRIM_RESULTS)/
	$(TOP_LEGS_RUN) SFT_LEGS_STEP=choose CORNERS=slow RUN_LOG_NAME_STEM=7_legs_choose
	$(TOP_LEGS_RUN) SFT_LEGS_STEP=apply SFT_LEGS_DB=6_final RUN_LOG_NAME_STEM=7_legs_apply_final
	$(TOP_LEGS_RUN) SFT_LEGS_STEP=apply SFT_LEGS_DB=6_1_fill RUN_LOG_NAME_STEM=7_legs_apply_fill
	$(TOP_LEGS_RUN) SFT_LEGS_STEP=check CORNERS=fast RUN_LOG_NAME_STEM=7_legs_check
	$(MAKE) --no-print-directory top-trim $(TOP_RETRIM_SETTINGS)
	$(TOP_RETRIM_ORFS) CORNERS='slow typical fast' 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(TOP_CLKSLEW_TYPICAL)' \
	  do-6_report do-gds
	touch $@

# The leg check must fail on a copy of the retrimmed top whose east leg is
# slowed and whose west leg is fast again (legs_fault.tcl).
TOP_LEGS_FAULT := $(TOP_WORK)/results/asap7/sft_top/legs_fault
.PHONY: top-legs-fault
top-legs-fault: $(TOP_STAMPS)/retrim.done
	rm -rf $(TOP_LEGS_FAULT) && mkdir -p $(TOP_LEGS_FAULT)
	cp $(TOP_RETRIM_RESULTS)/leg_swaps.txt $(TOP_LEGS_FAULT)/
	cd $(TOP_ROOT) && FAULT_SOURCE=$(TOP_RETRIM_RESULTS)/6_final.odb FAULT_ODB=$(TOP_LEGS_FAULT)/6_final.odb \
	  openroad -exit -no_init -no_splash flow/sft_top/legs_fault.tcl > $(TOP_LEGS_FAULT)/build.log 2>&1
	if $(TOP_LEGS_RUN) FLOW_VARIANT=legs_fault SFT_LEGS_STEP=check CORNERS=fast RUN_LOG_NAME_STEM=7_legs_fault \
	  > $(TOP_LEGS_FAULT)/check.log 2>&1; \
	then echo "leg check passed a faulty copy"; exit 1; fi
	grep -a "FLW-0961" $(TOP_LEGS_FAULT)/check.log
	grep -a "FLW-0960.*partition clock pins spread" $(TOP_LEGS_FAULT)/check.log || \
	  { echo "leg check stopped on the faulty copy for another reason: see $(TOP_LEGS_FAULT)/check.log"; exit 1; }
	echo "leg check failed on the faulty copy, as it must"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
top-check: $(TOP_STAMPS)/place.done
	cd $(TOP_ROOT) && CHECK_ODB=$(TOP_PLACED_ODB) CHECK_CONFIG=$(TOP_CONFIG) \
	  openroad -exit -no_init -no_splash scripts/check_top_floorplan.tcl

top-early: $(TOP_STAMPS)/place.done
	cd $(TOP_ROOT) && signoff run signoff/sft_top.toml --early $(TOP_PLACED_ODB)

# The check must fail on a copy with a moved and a turned partition and a pin
# on the wrong edge.
top-check-fault: $(TOP_STAMPS)/place.done
	cd $(TOP_ROOT) && CHECK_ODB=$(TOP_PLACED_ODB) FAULT_ODB=$(TOP_WORK)/check_fault.odb \
	  openroad -exit -no_init -no_splash flow/sft_top/check_fault.tcl > $(TOP_WORK)/check_fault.log 2>&1
	cd $(TOP_ROOT) && if CHECK_ODB=$(TOP_WORK)/check_fault.odb CHECK_CONFIG=$(TOP_CONFIG) \
	  openroad -exit -no_init -no_splash scripts/check_top_floorplan.tcl | grep FAIL; \
	  then echo "check failed on the faulty copy, as it must"; \
	  else echo "check passed a faulty copy"; exit 1; fi

# ------------------------------------------------------------------------------
# Layout check of the routed top
# ------------------------------------------------------------------------------
# The abstract is the one that the top reads. Database, DEF and abstract can
# be given on the command line. The fault run builds two faulty copies, one
# with moved and turned objects and one with added shapes, cells and
# connections, and requires each item below to pass on the clean inputs and
# fail on its copy.
TOP_FINAL_ODB        ?= $(TOP_SIGNED)/6_final.odb
TOP_FINAL_DEF        ?= $(TOP_SIGNED)/6_final.def
TOP_LAYOUT_LEF       ?= $(TOP_PART_LEF)
TOP_LAYOUT_WORK      ?= $(TOP_WORK)/layout_check
TOP_PLACEMENT_FAULTS := channels edge_strips part_pins pin_sides def/pin_sides
TOP_CONTENT_FAULTS   := m6_over_partitions routing_layers slvt_share scan_chain part_scan master_m6_bands lef/m6_bands \
                        def/m6_over_partitions def/routing_layers

top_layout_check = cd $(TOP_ROOT) && CHECK_ODB=$(1) CHECK_DEF=$(2) CHECK_LEF=$(3) \
                   openroad -exit -no_init -no_splash -threads 2 scripts/check_top_layout.tcl

.PHONY: top-layout-check top-layout-fault
top-layout-check:
	$(call top_layout_check,$(TOP_FINAL_ODB),$(TOP_FINAL_DEF),$(TOP_LAYOUT_LEF))

top-layout-fault:
	mkdir -p $(TOP_LAYOUT_WORK)
	for kind in placement content; do \
	  cd $(TOP_ROOT) && CHECK_ODB=$(TOP_FINAL_ODB) CHECK_LEF=$(TOP_LAYOUT_LEF) FAULT_KIND=$$kind \
	    FAULT_ODB=$(TOP_LAYOUT_WORK)/$$kind.odb FAULT_DEF=$(TOP_LAYOUT_WORK)/$$kind.def \
	    FAULT_LEF=$(TOP_LAYOUT_WORK)/fault.lef \
	    openroad -exit -no_init -no_splash -threads 2 flow/sft_top/layout_fault.tcl \
	    > $(TOP_LAYOUT_WORK)/build_$$kind.log 2>&1 || exit 1; \
	done
	$(call top_layout_check,$(TOP_FINAL_ODB),$(TOP_FINAL_DEF),$(TOP_LAYOUT_LEF)) \
	  > $(TOP_LAYOUT_WORK)/clean.log 2>&1 || true
	$(call top_layout_check,$(TOP_LAYOUT_WORK)/placement.odb,$(TOP_LAYOUT_WORK)/placement.def,$(TOP_LAYOUT_LEF)) \
	  > $(TOP_LAYOUT_WORK)/placement.log 2>&1 || true
	$(call top_layout_check,$(TOP_LAYOUT_WORK)/content.odb,$(TOP_LAYOUT_WORK)/content.def,$(TOP_LAYOUT_WORK)/fault.lef) \
	  > $(TOP_LAYOUT_WORK)/content.log 2>&1 || true
	grep -h "^FAIL" $(TOP_LAYOUT_WORK)/placement.log $(TOP_LAYOUT_WORK)/content.log || true
	cd $(TOP_LAYOUT_WORK) && missed=0 && \
	for entry in $(addprefix placement:,$(TOP_PLACEMENT_FAULTS)) $(addprefix content:,$(TOP_CONTENT_FAULTS)); do \
	  kind=$${entry%%:*}; item=$${entry#*:}; \
	  if grep -q "^PASS $$item:" clean.log && ! grep -q "^FAIL $$item:" clean.log && grep -q "^FAIL $$item:" $$kind.log; \
	  then echo "fault caught: $$item ($$kind copy)"; else echo "fault not shown: $$item ($$kind copy)"; missed=1; fi; \
	done; exit $$missed
