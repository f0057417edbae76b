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
# config.mk and of the previous stage's stamp, and the stage also reruns
# when its database is missing.
part_hash = $(shell (cat $(1); sed -n '/^# $(2)$$/,/^# [A-Z][a-z]*$$/p' $(PART_CONFIG); echo $(3)) | sha256sum | cut -c1-16)

PART_RTL := $(addprefix $(PART_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PART_ROOT)/designs/sft_part.json))

PART_SYNTH_INPUTS     := $(PART_RTL) $(PART_ROOT)/designs/sft_part.json $(PART_ROOT)/flow/part.mk \
                         $(wildcard $(PART_ROOT)/constraints/sft_part.*.sdc)
PART_FLOORPLAN_INPUTS := $(addprefix $(PART_ROOT)/flow/,sft_part/footprint.tcl sft_part/pins.tcl \
                         sft_part/floorplan.tcl sft_part/macros.tcl sft_part/pdn.tcl sft_part/supplies.tcl \
                         common/scan_swap.tcl)
PART_PLACE_INPUTS     := $(addprefix $(PART_ROOT)/flow/,sft_part/port_buffers.tcl sft_part/place.tcl \
                         common/scan_stitch.tcl)
PART_REPORT_INPUTS    := $(PART_ROOT)/flow/sft_part/report_place.tcl

# Design, Corners and Synthesis are the sections that synthesis reads.
PART_SYNTH_STAMP     := $(PART_STAMPS)/synth-$(call part_hash,$(PART_SYNTH_INPUTS),Design,$(shell sed '/^# Floorplan$$/,$$d' $(PART_CONFIG) | sha256sum))
PART_FLOORPLAN_STAMP := $(PART_STAMPS)/floorplan-$(call part_hash,$(PART_FLOORPLAN_INPUTS),Floorplan,$(PART_SYNTH_STAMP))
PART_PLACE_STAMP     := $(PART_STAMPS)/place-$(call part_hash,$(PART_PLACE_INPUTS),Placement,$(PART_FLOORPLAN_STAMP))
PART_REPORT_STAMP    := $(PART_STAMPS)/report-$(call part_hash,$(PART_REPORT_INPUTS),Reports,$(PART_PLACE_STAMP))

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

part-early: $(PART_PLACE_STAMP)
	cd $(PART_ROOT) && signoff run $(PART_SIGNOFF_CONFIG) --early $(PART_PLACED_ODB)

part-ci: part-report part-check part-early
