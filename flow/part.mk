# ============================================================================
# part.mk
# sft_part flow through global placement
# ============================================================================

PART_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PART_CONFIG  := $(PART_ROOT)/flow/sft_part/config.mk
PART_WORK    := $(PART_ROOT)/build/sft_part
PART_STAMPS  := $(PART_WORK)/stamps
PART_RESULTS := $(PART_WORK)/results/asap7/sft_part/base
PART_REPORTS := $(PART_WORK)/reports/asap7/sft_part/base
PART_LOGS    := $(PART_WORK)/logs/asap7/sft_part/base
# The signed-off partition is the routed database after its ECO stage.
PART_SIGNED  := $(PART_WORK)/results/asap7/sft_part/eco

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
# DFFHQx4 has no scan twin.
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) \
            "DONT_USE_CELLS=$(PART_DONT_USE)"

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, never on dates. Its
# stamp is named by a hash of its input files, of its own section of
# config.mk and of the previous stage's stamp name without its folder, so a
# checkout at another path finds the same stamps, and the stage also reruns
# when its database is missing.
part_hash = $(shell (cat $(1); sed -n '/^# $(2)$$/,/^# [A-Z][a-z]*$$/p' $(PART_CONFIG); echo $(3)) | sha256sum | cut -c1-16)

PART_RTL := $(addprefix $(PART_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PART_ROOT)/designs/sft_part.json))

PART_SYNTH_INPUTS     := $(PART_RTL) \
                         $(addprefix $(PART_ROOT)/constraints/sft_part.,func.sdc shift.sdc flow.sdc)
PART_FLOORPLAN_INPUTS := $(addprefix $(PART_ROOT)/flow/,sft_part/footprint.tcl sft_part/pins.tcl \
                         sft_part/floorplan.tcl sft_part/macros.tcl sft_part/pdn.tcl sft_part/supplies.tcl \
                         common/scan_insert.tcl)
PART_PLACE_INPUTS     := $(addprefix $(PART_ROOT)/flow/,sft_part/port_buffers.tcl sft_part/place.tcl \
                         common/scan_chains.tcl)
PART_REPORT_INPUTS    := $(PART_ROOT)/flow/sft_part/report_place.tcl
PART_CTS_INPUTS       := $(addprefix $(PART_ROOT)/flow/sft_part/,pre_cts.tcl post_cts.tcl scan_reorder.tcl)
PART_ROUTE_INPUTS     := $(addprefix $(PART_ROOT)/flow/sft_part/,pre_grt.tcl post_drt.tcl)
PART_FINAL_INPUTS     := /dev/null

# Design, Corners and Synthesis are the sections that synthesis reads, and
# the list of cells that it may not use is part of its settings. Of the
# design file it reads the top, the file list and the include folders, and
# the bench runs listed there are no input.
PART_DESIGN_SYNTH := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["top"], *d["files"], *d["inc"])' $(PART_ROOT)/designs/sft_part.json)
PART_SYNTH_STAMP     := $(PART_STAMPS)/synth-$(call part_hash,$(PART_SYNTH_INPUTS),Design,$(shell (sed '/^# Floorplan$$/,$$d' $(PART_CONFIG); echo '$(PART_DONT_USE) $(PART_DESIGN_SYNTH)') | sha256sum))
PART_FLOORPLAN_STAMP := $(PART_STAMPS)/floorplan-$(call part_hash,$(PART_FLOORPLAN_INPUTS),Floorplan,$(notdir $(PART_SYNTH_STAMP)))
PART_PLACE_STAMP     := $(PART_STAMPS)/place-$(call part_hash,$(PART_PLACE_INPUTS),Placement,$(notdir $(PART_FLOORPLAN_STAMP)))
PART_REPORT_STAMP    := $(PART_STAMPS)/report-$(call part_hash,$(PART_REPORT_INPUTS),Reports,$(notdir $(PART_PLACE_STAMP)))
PART_CTS_STAMP       := $(PART_STAMPS)/cts-$(call part_hash,$(PART_CTS_INPUTS),Clock tree,$(notdir $(PART_PLACE_STAMP)))
PART_ROUTE_STAMP     := $(PART_STAMPS)/route-$(call part_hash,$(PART_ROUTE_INPUTS),Routing,$(notdir $(PART_CTS_STAMP)))
PART_FINAL_STAMP     := $(PART_STAMPS)/final-$(call part_hash,$(PART_FINAL_INPUTS),Finish,$(notdir $(PART_ROUTE_STAMP)))

.PHONY: part-missing
part-missing:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: part-synth part-floorplan part-place part-report part-check part-early part-ci

part-synth: $(PART_SYNTH_STAMP)
$(PART_SYNTH_STAMP): $(if $(wildcard $(PART_RESULTS)/1_synth.odb),,part-missing)
	rm -f $(PART_STAMPS)/synth-*
	$(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	grep -E "^ +[0-9]+ .*cells$$|Chip area for top module" $(PART_REPORTS)/synth_stat.txt | tail -2
	mkdir -p $(PART_STAMPS) && touch $@

part-floorplan: $(PART_FLOORPLAN_STAMP)
$(PART_FLOORPLAN_STAMP): $(if $(wildcard $(PART_RESULTS)/2_floorplan.odb),,part-missing) | $(PART_SYNTH_STAMP)
	rm -f $(PART_STAMPS)/floorplan-*
	$(PART_ORFS) do-floorplan
	touch $@

part-place: $(PART_PLACE_STAMP)
$(PART_PLACE_STAMP): $(if $(wildcard $(PART_RESULTS)/3_3_place_gp.odb),,part-missing) | $(PART_FLOORPLAN_STAMP)
	rm -f $(PART_STAMPS)/place-*
	$(PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Legalization, the clock tree and timing repair on the built tree
.PHONY: part-cts part-route part-final
part-cts: $(PART_CTS_STAMP)
$(PART_CTS_STAMP): $(if $(wildcard $(PART_RESULTS)/4_cts.odb),,part-missing) | $(PART_PLACE_STAMP)
	rm -f $(PART_STAMPS)/cts-*
	$(PART_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts
	touch $@

# Global and detailed routing, and filler cells
part-route: $(PART_ROUTE_STAMP)
$(PART_ROUTE_STAMP): $(if $(wildcard $(PART_RESULTS)/5_route.odb),,part-missing) | $(PART_CTS_STAMP)
	rm -f $(PART_STAMPS)/route-*
	$(PART_ORFS) do-route
	touch $@

# The final database, netlist, parasitics and GDS
part-final: $(PART_FINAL_STAMP)
$(PART_FINAL_STAMP): $(if $(wildcard $(PART_RESULTS)/6_final.gds),,part-missing) | $(PART_ROUTE_STAMP)
	rm -f $(PART_STAMPS)/final-*
	$(PART_ORFS) do-finish do-gds
	touch $@

# Timing ECO on the final database, as the variant eco. The repair reads all
# three sign-off corners, and the finish step of ORFS extracts its result.
# The setup trim then reads that extraction one corner a session, as sign-off
# does, and swaps cells to SLVT in place (flow/common/trim.tcl); the finish
# and GDS steps follow it.
PART_ECO_RESULTS := $(PART_WORK)/results/asap7/sft_part/eco
PART_ECO_INPUTS  := $(PART_ROOT)/flow/sft_part/eco.tcl $(PART_ROOT)/flow/common/trim.tcl $(PART_ROOT)/flow/common/read_spef.tcl
PART_ECO_STAMP   := $(PART_STAMPS)/eco-$(call part_hash,$(PART_ECO_INPUTS),Finish,$(notdir $(PART_FINAL_STAMP)))
PART_ECO_ORFS     = $(PART_ORFS) FLOW_VARIANT=eco NUM_CORES=6
PART_TRIM_RUN     = $(PART_ECO_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/common/trim.tcl \
                    SFT_TRIM_SDC=$(PART_ROOT)/constraints/sft_part.func.sdc

.PHONY: part-eco part-trim
part-eco: $(PART_ECO_STAMP)
$(PART_ECO_STAMP): $(if $(wildcard $(PART_ECO_RESULTS)/6_final.gds),,part-missing) | $(PART_FINAL_STAMP)
	rm -f $(PART_STAMPS)/eco-*
	$(PART_ECO_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/sft_part/eco.tcl SFT_ECO_SOURCE=$(PART_RESULTS)/6_final \
	  CORNERS='slow typical fast' 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' RUN_LOG_NAME_STEM=6_eco
	$(PART_ECO_ORFS) do-6_report
	$(MAKE) --no-print-directory part-trim
	$(PART_ECO_ORFS) do-6_report do-gds
	touch $@

# The trim's steps alone, on the extracted ECO database. The partition meets
# its slew limit and hold after the ECO, so it takes the setup step and the
# hold checks only.
part-trim:
	rm -f $(PART_ECO_RESULTS)/trim_swaps.txt
	$(PART_TRIM_RUN) SFT_TRIM_STEP=setup CORNERS=slow RUN_LOG_NAME_STEM=6_trim_setup
	$(PART_TRIM_RUN) SFT_TRIM_STEP=hold CORNERS=fast RUN_LOG_NAME_STEM=6_trim_hold_fast
	$(PART_TRIM_RUN) SFT_TRIM_STEP=hold CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  RUN_LOG_NAME_STEM=6_trim_hold_typical
	$(PART_TRIM_RUN) SFT_TRIM_STEP=hold CORNERS=slow RUN_LOG_NAME_STEM=6_trim_hold_slow
	$(PART_TRIM_RUN) SFT_TRIM_STEP=apply RUN_LOG_NAME_STEM=6_trim_apply

# Partition views for the top, one corner a session. With several corners
# loaded, the fast view would take the slow corner's clock-to-output and hide
# hold misses at the top. The final views come from the signed-off database
# after the ECO; SFT_VIEW_SOURCE = 4_cts gives early views.
PART_VIEWS       := $(PART_WORK)/views
SFT_VIEW_SOURCE  ?= 6_final
PART_VIEW_VARIANT = $(if $(filter 6_final,$(SFT_VIEW_SOURCE)),eco,base)
PART_VIEW_INPUTS := $(PART_ROOT)/flow/sft_part/views.tcl $(PART_ROOT)/constraints/sft_part.views.sdc \
                    $(PART_ROOT)/flow/sft_part/abstract_m6.tcl
PART_VIEW_RUN     = $(PART_ORFS) FLOW_VARIANT=$(PART_VIEW_VARIANT) run RUN_SCRIPT=$(PART_ROOT)/flow/sft_part/views.tcl \
                    SFT_VIEW_SOURCE=$(SFT_VIEW_SOURCE) SFT_VIEW_DIR=$(PART_VIEWS).new \
                    SFT_VIEW_SDC=$(PART_ROOT)/constraints/sft_part.views.sdc NUM_CORES=4

# A second set of views, sft_part_<corner>_clkslew.lib, takes the clock port's
# edge at the slew that the top's tree gives the partition's clock pins, in
# ps: the mean over the eight pins at S26's top, 55.4 ps at SS, 45.5 at TT
# and 41.2 at FF (make port-budgets prints each pin's slew). The top's flow
# through its ECO reads the views at an ideal edge; its retrim, its sign-off,
# the port budgets and the hand-off read the clkslew views.
PART_CLOCK_SLEW_SLOW    ?= 55
PART_CLOCK_SLEW_TYPICAL ?= 46
PART_CLOCK_SLEW_FAST    ?= 41

.PHONY: part-views
part-views: $(if $(filter 6_final,$(SFT_VIEW_SOURCE)),$(PART_ECO_STAMP),$(PART_CTS_STAMP))
	rm -rf $(PART_VIEWS).new && mkdir -p $(PART_VIEWS).new
	$(PART_VIEW_RUN) CORNERS=slow RUN_LOG_NAME_STEM=7_views_slow
	$(PART_VIEW_RUN) CORNERS=fast RUN_LOG_NAME_STEM=7_views_fast
	$(PART_VIEW_RUN) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  RUN_LOG_NAME_STEM=7_views_typical
	$(PART_VIEW_RUN) CORNERS=slow SFT_VIEW_CLOCK_SLEW=$(PART_CLOCK_SLEW_SLOW) RUN_LOG_NAME_STEM=7_views_slow_clkslew
	$(PART_VIEW_RUN) CORNERS=fast SFT_VIEW_CLOCK_SLEW=$(PART_CLOCK_SLEW_FAST) RUN_LOG_NAME_STEM=7_views_fast_clkslew
	$(PART_VIEW_RUN) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  SFT_VIEW_CLOCK_SLEW=$(PART_CLOCK_SLEW_TYPICAL) RUN_LOG_NAME_STEM=7_views_typical_clkslew
	tclsh $(PART_ROOT)/flow/sft_part/abstract_m6.tcl $(PART_VIEWS).new/sft_part_bloated.lef \
	  $(PART_VIEWS).new/sft_part.lef
	echo $(SFT_VIEW_SOURCE) > $(PART_VIEWS).new/source.txt
	rm -rf $(PART_VIEWS) && mv $(PART_VIEWS).new $(PART_VIEWS)

# Placed timing at the slow and the fast corner, congestion and a picture.
part-report: $(PART_REPORT_STAMP)
$(PART_REPORT_STAMP): | $(PART_PLACE_STAMP)
	rm -f $(PART_STAMPS)/report-*
	$(PART_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/sft_part/report_place.tcl SFT_REPORT_CORNER=slow RUN_LOG_NAME_STEM=3_report_slow
	$(PART_ORFS) run RUN_SCRIPT=$(PART_ROOT)/flow/sft_part/report_place.tcl SFT_REPORT_CORNER=fast RUN_LOG_NAME_STEM=3_report_fast
	cat $(PART_REPORTS)/place_slow.summary $(PART_REPORTS)/place_fast.summary
	touch $@

# The picture of the placed partition in runs/ is made by this target.
.PHONY: part-picture
part-picture: $(PART_REPORT_STAMP)
	cp $(PART_REPORTS)/place.png $(PART_ROOT)/runs/sft_part_placed.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The placed database and the floorplan check, for the top Makefile. Both
# targets below take another database or configuration on the command line.
PART_PLACED_ODB     := $(PART_RESULTS)/3_3_place_gp.odb
PART_SIGNOFF_CONFIG := signoff/sft_part.toml
PART_CHECK_PLACE     = $(PART_ORFS) run RUN_SCRIPT=$(PART_ROOT)/scripts/check_floorplan.tcl \
                       RUN_LOG_NAME_STEM=3_check CHECK_ODB=$(PART_PLACED_ODB)

part-check: $(PART_PLACE_STAMP)
	$(PART_CHECK_PLACE)

# The check must fail on a copy with a store next to the port band.
.PHONY: part-check-fault
part-check-fault: $(PART_PLACE_STAMP)
	CHECK_ODB=$(PART_PLACED_ODB) FAULT_ODB=$(PART_WORK)/check_fault.odb \
	  openroad -exit -no_init -no_splash $(PART_ROOT)/flow/sft_part/check_fault.tcl > $(PART_WORK)/check_fault.log 2>&1
	if $(PART_ORFS) run RUN_SCRIPT=$(PART_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_fault \
	  CHECK_ODB=$(PART_WORK)/check_fault.odb | grep "FAIL macro_band"; \
	  then echo "check failed on the faulty copy, as it must"; \
	  else echo "check passed a faulty copy"; exit 1; fi

part-early: $(PART_PLACE_STAMP)
	cd $(PART_ROOT) && signoff run $(PART_SIGNOFF_CONFIG) --early $(PART_PLACED_ODB)

part-ci: part-report part-check part-early

# ----------------------------------------------------------------------------
# Layout check of the routed partition
# ----------------------------------------------------------------------------
# The abstract is the one that the top reads. Database, DEF and abstract can
# be given on the command line. The fault run plants a fault for each item
# below and requires the item to pass on the clean inputs and fail on the
# faulty copy.
PART_FINAL_ODB     ?= $(PART_SIGNED)/6_final.odb
PART_FINAL_DEF     ?= $(PART_SIGNED)/6_final.def
PART_LAYOUT_LEF    ?= $(TOP_PART_LEF)
PART_LAYOUT_WORK   ?= $(PART_WORK)/layout_check
PART_LAYOUT_FAULTS := m6_bands m6_own_tracks routing_layers slvt_share scan_chain macro_orient macro_pins \
                      def/m6_bands def/m6_own_tracks def/routing_layers lef/m6_bands

part_layout_check = cd $(PART_ROOT) && CHECK_ODB=$(1) CHECK_DEF=$(2) CHECK_LEF=$(3) \
                    openroad -exit -no_init -no_splash -threads 2 scripts/check_part_layout.tcl

.PHONY: part-layout-check part-layout-fault
part-layout-check: $(PART_ECO_STAMP)
	$(call part_layout_check,$(PART_FINAL_ODB),$(PART_FINAL_DEF),$(PART_LAYOUT_LEF))

part-layout-fault: $(PART_ECO_STAMP)
	mkdir -p $(PART_LAYOUT_WORK)
	cd $(PART_ROOT) && CHECK_ODB=$(PART_FINAL_ODB) CHECK_LEF=$(PART_LAYOUT_LEF) \
	  FAULT_ODB=$(PART_LAYOUT_WORK)/fault.odb FAULT_DEF=$(PART_LAYOUT_WORK)/fault.def \
	  FAULT_LEF=$(PART_LAYOUT_WORK)/fault.lef \
	  openroad -exit -no_init -no_splash -threads 2 flow/sft_part/layout_fault.tcl > $(PART_LAYOUT_WORK)/fault_build.log 2>&1
	$(call part_layout_check,$(PART_FINAL_ODB),$(PART_FINAL_DEF),$(PART_LAYOUT_LEF)) \
	  > $(PART_LAYOUT_WORK)/clean.log 2>&1 || true
	$(call part_layout_check,$(PART_LAYOUT_WORK)/fault.odb,$(PART_LAYOUT_WORK)/fault.def,$(PART_LAYOUT_WORK)/fault.lef) \
	  > $(PART_LAYOUT_WORK)/fault.log 2>&1 || true
	grep "^FAIL" $(PART_LAYOUT_WORK)/fault.log || true
	cd $(PART_LAYOUT_WORK) && missed=0 && for item in $(PART_LAYOUT_FAULTS); do \
	  if grep -q "^PASS $$item:" clean.log && ! grep -q "^FAIL $$item:" clean.log && grep -q "^FAIL $$item:" fault.log; \
	  then echo "fault caught: $$item"; else echo "fault not shown: $$item"; missed=1; fi; \
	done; exit $$missed
