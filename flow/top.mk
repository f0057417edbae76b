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

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_THREADS  ?= 6

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------
# The partition's own abstract and Liberty at each corner are used when they
# exist. Until then the views are written here from the partition's latest
# placed database, one corner a session, with the top's M6 bands opened and
# the partition's clock made ideal.
PART_VIEWS     ?= $(TOP_ROOT)/build/sft_part/views
PART_PLACED    ?= $(TOP_ROOT)/build/sft_part/results/asap7/sft_part/base/3_3_place_gp.odb
TOP_ABSTRACT   := $(TOP_WORK)/part_abstract
TOP_ABS_RESULT := $(TOP_ABSTRACT)/results/asap7/sft_part/base

ifneq ($(wildcard $(PART_VIEWS)/sft_part.lef),)
TOP_PART_DIR := $(PART_VIEWS)
else
TOP_PART_DIR := $(TOP_WORK)/part
endif
TOP_PART_LEF  := $(TOP_PART_DIR)/sft_part.lef
TOP_PART_SLOW := $(TOP_PART_DIR)/sft_part_slow.lib
TOP_PART_FAST := $(TOP_PART_DIR)/sft_part_fast.lib

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
           PART_LEF=$(TOP_PART_LEF) PART_LIB_SLOW=$(TOP_PART_SLOW) PART_LIB_FAST=$(TOP_PART_FAST) \
           "DONT_USE_CELLS=$(TOP_DONT_USE)"

TOP_ABS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(TOP_ROOT)/flow/sft_part/config.mk WORK_HOME=$(TOP_ABSTRACT) \
               ABSTRACT_SOURCE=3_3_place_gp NUM_CORES=$(TOP_THREADS)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# Each stage keeps a hash of its input files, of the settings that it is given
# and of the stage before. The hash file is rewritten only when it differs, so
# make redoes a stage when the content of its inputs changes, never on dates.
TOP_RTL := $(addprefix $(TOP_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_ROOT)/designs/sft_top.json))

TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_ROOT)/designs/sft_top.json $(TOP_CONFIG) \
                    $(addprefix $(TOP_ROOT)/constraints/sft_top.,func.sdc flow.sdc)
TOP_VIEWS_INPUTS := $(wildcard $(PART_VIEWS)/sft_part* $(PART_PLACED)) \
                    $(addprefix $(TOP_ROOT)/flow/sft_top/,open_part_bands.tcl ideal_part_clock.tcl)
TOP_FLOOR_INPUTS := $(TOP_STAMPS)/synth.sum $(TOP_STAMPS)/views.done \
                    $(TOP_PART_LEF) $(TOP_PART_SLOW) \
                    $(addprefix $(TOP_ROOT)/flow/sft_top/,place_partitions.tcl pdn.tcl)
TOP_PLACE_INPUTS := $(TOP_STAMPS)/floorplan.sum $(TOP_ROOT)/flow/top.mk \
                    $(addprefix $(TOP_ROOT)/flow/sft_top/,place_pins.tcl place_guides.tcl place_release.tcl)
TOP_REPORT_INPUTS := $(TOP_STAMPS)/place.sum $(addprefix $(TOP_ROOT)/flow/sft_top/,report_place.tcl picture.tcl)

define top_hash
$(TOP_STAMPS)/$(1).sum: $(2) top-always
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sed 's| .*/| |' | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call top_hash,synth,$(TOP_SYNTH_INPUTS),$(TOP_DONT_USE)))
$(eval $(call top_hash,views,$(TOP_VIEWS_INPUTS),$(TOP_PART_DIR)))
$(eval $(call top_hash,floorplan,$(TOP_FLOOR_INPUTS)))
$(eval $(call top_hash,place,$(TOP_PLACE_INPUTS)))
$(eval $(call top_hash,report,$(TOP_REPORT_INPUTS)))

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
ifeq ($(TOP_PART_DIR),$(TOP_WORK)/part)
ifneq ($(wildcard $(PART_PLACED)),)
	rm -rf $(TOP_ABSTRACT) && mkdir -p $(TOP_ABS_RESULT) $(TOP_PART_DIR)
	cp $(PART_PLACED) $(dir $(PART_PLACED))2_floorplan.sdc $(TOP_ABS_RESULT)/
	$(TOP_ABS_ORFS) CORNERS=slow do-generate_abstract
	$(TOP_ABS_ORFS) CORNERS=fast do-generate_abstract
	$(TOP_ABS_ORFS) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' do-generate_abstract
	for corner in slow fast typical; do \
	  tclsh $(TOP_ROOT)/flow/sft_top/ideal_part_clock.tcl $(TOP_ABS_RESULT)/sft_part_$$corner.lib \
	    $(TOP_PART_DIR)/sft_part_$$corner.lib; done
	tclsh $(TOP_ROOT)/flow/sft_top/open_part_bands.tcl $(TOP_ABS_RESULT)/sft_part.lef $(TOP_PART_LEF)
else
	@echo "No partition database at $(PART_PLACED): the views in $(TOP_PART_DIR) stay"
	test -f $(TOP_PART_LEF) -a -f $(TOP_PART_SLOW) -a -f $(TOP_PART_FAST)
endif
endif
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
