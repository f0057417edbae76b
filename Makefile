# ==============================================================================
# Makefile
# Tests, flows, views and sign-off of Kersantite-SFT
# ==============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CHECK_THREADS ?= 8

.DELETE_ON_ERROR:
.PHONY: test model-test cases sram-test lane-test fourstate-test function \
        top-early-synth clean

# ------------------------------------------------------------------------------
# Flows of both levels
# ------------------------------------------------------------------------------
include flow/part.mk
include flow/top.mk

# ------------------------------------------------------------------------------
# Tests run on every landing
# ------------------------------------------------------------------------------
test: model-test sram-test fourstate-test function part-ci top-early-synth

model-test:
	$(PYTHON) -m unittest discover -s model

cases:
	$(PYTHON) model/gen_cases.py

sram-test:
	bash tests/sram/run.sh

lane-test:
	bash tests/lane/run.sh

fourstate-test:
	bash tests/fourstate/run.sh

function:
	$(SIGNOFF) run signoff/sft_top.toml -j $(CHECK_THREADS) \
	  --only lock,design,bench,coverage,mutants --out build/ci/function-top
	$(SIGNOFF) run signoff/sft_part.toml -j $(CHECK_THREADS) \
	  --only design,bench,coverage,mutants --out build/ci/function-part

top-early-synth: top-synth
	$(SIGNOFF) run signoff/sft_top.toml -j $(CHECK_THREADS) \
	  --early $(TOP_SYNTH_NETLIST) --out build/ci/early-top

clean:
	rm -rf build/*

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------
# Final netlists by default. The top links the partition's netlist into each
# of its partition instances.
SCAN_PART_NETLIST ?= build/sft_part/results/asap7/sft_part/eco/6_final.v
SCAN_TOP_NETLIST  ?= $(TOP_SIGNED)/6_final.v

.PHONY: scan-test scan-test-part scan-test-top scan-test-fault
scan-test: scan-test-part scan-test-top

scan-test-part:
	bash tests/scan/run.sh part $(SCAN_PART_NETLIST)

scan-test-top:
	bash tests/scan/run.sh top $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)

# A copy of the partition netlist with chain 5 cut and an SE pin of chain 9
# tied low. The target passes only if those two chains fail and no other.
scan-test-fault:
	bash tests/scan/run.sh fault $(SCAN_PART_NETLIST)

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
# Both levels' netlists and parasitics from their sign-off runs, one session
# for each mode and corner. FLAT_SPEF=none and FLAT_CLOCKS=ideal serve placed
# databases without parasitics or a clock tree, and never pass.
FLAT_PART_OUT ?= build/signoff/sft_part
FLAT_TOP_OUT  ?= build/signoff/sft_top
FLAT_DIR      ?= build/flat
FLAT_SPEF     ?= extracted
FLAT_CLOCKS   ?= propagated
FLAT_THREADS  ?= 2

.PHONY: flat-timing
flat-timing:
	mkdir -p $(FLAT_DIR)
	rm -rf $(FLAT_DIR)/*/result.txt $(FLAT_DIR)/summary.txt $(FLAT_DIR)/spef
	status=0; \
	for session in func_SS func_FF shift_SS shift_FF; do \
	  FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} FLAT_DIR=$(FLAT_DIR) \
	  FLAT_PART_OUT=$(FLAT_PART_OUT) FLAT_TOP_OUT=$(FLAT_TOP_OUT) \
	  FLAT_SPEF=$(FLAT_SPEF) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	  sta -threads $(FLAT_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$$session.log 2>&1 || status=1; \
	  grep -E "^(linked|parasitics|note|flat|FLAT FAIL|Error)" $(FLAT_DIR)/$$session.log; \
	done; \
	if [ -f $(FLAT_DIR)/summary.txt ]; then cat $(FLAT_DIR)/summary.txt; fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Partition port budgets
# ------------------------------------------------------------------------------
# The top's side of every partition crossing, read from the top's sign-off
# netlist and parasitics with the partition's timing views, one session for
# each mode and corner. Setup is measured at SS and hold at FF.
PORT_TOP_OUT  ?= build/signoff/sft_top
PORT_VIEWS    ?= build/sft_part/views
PORT_DIR      ?= build/port_budgets
PORT_SESSIONS ?= func_SS func_FF
PORT_THREADS  ?= 2
# The clock slew of the partition's clkslew views at each corner, which the
# mean slew of the eight clock pins must meet within 5 ps
PORT_SLEW_SS  ?= $(PART_CLOCK_SLEW_SLOW)
PORT_SLEW_FF  ?= $(PART_CLOCK_SLEW_FAST)

.PHONY: port-budgets
port-budgets:
	mkdir -p $(PORT_DIR)
	status=0; \
	for session in $(PORT_SESSIONS); do \
	  corner=$${session#*_}; \
	  PORT_MODE=$${session%_*} PORT_CORNER=$$corner PORT_DIR=$(PORT_DIR) \
	  PORT_TOP_OUT=$(PORT_TOP_OUT) PORT_VIEWS=$(PORT_VIEWS) \
	  PORT_VIEW_SLEW=$$(if [ $$corner = SS ]; then echo $(PORT_SLEW_SS); else echo $(PORT_SLEW_FF); fi) \
	  sta -threads $(PORT_THREADS) -no_init -no_splash -exit scripts/port_budgets.tcl \
	    > $(PORT_DIR)/$$session.log 2>&1 || status=1; \
	  grep -E "^(parasitics|PORT FAIL|Error)" $(PORT_DIR)/$$session.log; \
	  if [ -f $(PORT_DIR)/$$session/budgets.txt ]; then cat $(PORT_DIR)/$$session/budgets.txt; fi; \
	done; \
	exit $$status

# The slew check must fail when the view's slew stands 15 ps from the pins'
# mean at SS, with the same netlist and parasitics.
.PHONY: port-budgets-fault
port-budgets-fault:
	rm -rf build/port_budgets_fault
	if $(MAKE) --no-print-directory port-budgets PORT_DIR=build/port_budgets_fault PORT_SESSIONS=func_SS \
	  PORT_SLEW_SS=$$(( $(PART_CLOCK_SLEW_SLOW) + 15 )) > build/port_budgets_fault.log 2>&1; \
	then echo "port budgets passed a view slew 15 ps off"; exit 1; fi
	grep "PORT FAIL: the partition clock pins' mean slew" build/port_budgets_fault.log || \
	  { echo "port budgets failed for another reason: see build/port_budgets_fault.log"; exit 1; }
	echo "port budgets failed on a view slew 15 ps off, as they must"

# ------------------------------------------------------------------------------
# Round trip table
# ------------------------------------------------------------------------------
# Flat timing in mode func at SS and FF, each leg's worst paths, and the
# placed registers of both levels' final databases, into round_trip.csv, and
# each leg's top-level wire by layer from the top's routed DEF, into
# leg_layers.csv. Each
# timing session needs as much memory as flat timing.
NOTE_DIR      ?= build/floorplan_note
NOTE_PART_ODB ?= $(PART_SIGNED)/6_final.odb
NOTE_TOP_ODB  ?= $(TOP_SIGNED)/6_final.odb
NOTE_TOP_DEF  ?= $(TOP_SIGNED)/6_final.def

.PHONY: floorplan-note
floorplan-note:
	mkdir -p $(NOTE_DIR)
	rm -rf $(NOTE_DIR)/flat/spef
	for corner in SS FF; do \
	  NOTE_STEP=timing NOTE_DIR=$(NOTE_DIR) FLAT_CORNER=$$corner FLAT_DIR=$(NOTE_DIR)/flat \
	  FLAT_PART_OUT=$(FLAT_PART_OUT) FLAT_TOP_OUT=$(FLAT_TOP_OUT) \
	    sta -threads $(FLAT_THREADS) -no_init -no_splash -exit scripts/floorplan_note.tcl \
	    > $(NOTE_DIR)/timing_$$corner.log 2>&1 || { tail -5 $(NOTE_DIR)/timing_$$corner.log; exit 1; }; \
	  grep "^note:" $(NOTE_DIR)/timing_$$corner.log; \
	done
	NOTE_STEP=part NOTE_DIR=$(NOTE_DIR) NOTE_ODB=$(NOTE_PART_ODB) \
	  openroad -exit -no_init -no_splash scripts/floorplan_note.tcl > $(NOTE_DIR)/part.log 2>&1 || { tail -5 $(NOTE_DIR)/part.log; exit 1; }
	NOTE_STEP=top NOTE_DIR=$(NOTE_DIR) NOTE_ODB=$(NOTE_TOP_ODB) \
	  openroad -exit -no_init -no_splash scripts/floorplan_note.tcl > $(NOTE_DIR)/top.log 2>&1 || { tail -5 $(NOTE_DIR)/top.log; exit 1; }
	grep "^note:" $(NOTE_DIR)/top.log
	$(PYTHON) scripts/leg_layers.py $(NOTE_DIR)/legs_SS.txt $(NOTE_TOP_DEF) $(NOTE_DIR)/leg_layers.csv

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------
# Insertion, skew, partition clock pins and port registers against the
# clock targets, one session for each of SS and FF. The clock tree database
# with placement parasitics by default; CLOCK_SPEF gives extracted ones.
CLOCK_DIR      ?= build/clock
CLOCK_TOP_ODB  ?= $(TOP_RESULTS)/4_cts.odb
CLOCK_PART_ODB ?= $(PART_RESULTS)/4_cts.odb
CLOCK_SPEF     ?=
CLOCK_THREADS  ?= 4

# level, flow command, database, SDC, interfaces
define clock_report
	mkdir -p $(CLOCK_DIR)
	status=0; \
	for corner in slow fast; do \
	  libs=$$($(2) print-$${corner^^}_LIB_FILES | sed -n 's/^[A-Z_]*: //p'); \
	  CLOCK_ODB=$(3) CLOCK_SDC=$(4) CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" \
	  CLOCK_INTERFACES="$(5)" CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_WIRE_LAYER=M5 \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_init -no_splash -threads $(CLOCK_THREADS) scripts/clock_report.tcl \
	    > $(CLOCK_DIR)/$(1)_$$corner.log 2>&1 || status=1; \
	  echo "== $(1) $$corner"; grep -E "^(corner|PASS|FAIL|CLOCK)" $(CLOCK_DIR)/$(1)_$$corner.log; \
	done; \
	exit $$status
endef

.PHONY: clock-report-top clock-report-part
clock-report-top:
	$(call clock_report,top,$(TOP_ORFS),$(CLOCK_TOP_ODB),constraints/sft_top.func.sdc,grid_in src_in rpt_out res_out s_axi)

clock-report-part:
	$(call clock_report,part,$(PART_ORFS),$(CLOCK_PART_ODB),constraints/sft_part.func.sdc,lane_req lane_rsp bank_req bank_rsp grid src ctl sts)

# ------------------------------------------------------------------------------
# IR drop feed points
# ------------------------------------------------------------------------------
# The partition is fed at the top's M7 crossings and the top at its bumps,
# both read from the top's floorplan.
.PHONY: ir-sources
ir-sources: top-floorplan
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb openroad -exit -no_init -no_splash scripts/ir_sources.tcl

# ------------------------------------------------------------------------------
# Routed pictures
# ------------------------------------------------------------------------------
# Both levels from their final GDS and DEF, with the partitions, SRAMs, port
# band, spine and the top's M6 bands drawn over faint metals. PYTHON_EXE is
# the Python that holds KLayout's module.
PYTHON_EXE   ?= python3
PICTURE_DIR  ?= runs
PICTURE_PART ?= $(PART_SIGNED)/6_final
PICTURE_TOP  ?= $(TOP_SIGNED)/6_final

.PHONY: routed-pictures
routed-pictures:
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_PART).gds $(PICTURE_DIR)/sft_part_routed.png \
	  --def $(PICTURE_PART).def --part-def $(PICTURE_PART).def --width 500
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_TOP).gds $(PICTURE_DIR)/sft_top_routed.png \
	  --def $(PICTURE_TOP).def --part-def $(PICTURE_PART).def --width 1000

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in one folder, with a
# manifest and checksums, from the final databases, the partition's views and
# each level's sign-off extraction. Nothing here runs the flow, so a missing
# input stops the target.
HANDOFF_DIR          ?= build/handoff
HANDOFF_PART_FINAL   ?= $(PART_SIGNED)/6_final
HANDOFF_TOP_FINAL    ?= $(TOP_SIGNED)/6_final
HANDOFF_PART_VIEWS   ?= $(PART_VIEWS)
HANDOFF_PART_SIGNOFF ?= build/signoff/sft_part
HANDOFF_TOP_SIGNOFF  ?= build/signoff/sft_top
HANDOFF_THREADS      ?= 2

# The manifest names the run and commit that made each input. Both default to
# this checkout, as after make signoff. Give the recorded runs when handing
# off databases built earlier.
HANDOFF_COMMIT              := $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- || echo -modified)
HANDOFF_PART_RUN            ?= part-eco
HANDOFF_PART_COMMIT         ?= $(HANDOFF_COMMIT)
HANDOFF_TOP_RUN             ?= top-retrim
HANDOFF_TOP_COMMIT          ?= $(HANDOFF_COMMIT)
HANDOFF_PART_SIGNOFF_RUN    ?= signoff-part
HANDOFF_PART_SIGNOFF_COMMIT ?= $(HANDOFF_COMMIT)
HANDOFF_TOP_SIGNOFF_RUN     ?= signoff-top
HANDOFF_TOP_SIGNOFF_COMMIT  ?= $(HANDOFF_COMMIT)

# Manifest columns: file, level, view, mode, corner, run, commit, source
handoff_entry = printf '%-20s %-8s %-7s %-5s %-6s %-14s %-16s %s\n' $(1) $(2) $(3) $(4) $(5) $(6) $(7) $(8) \
                >> $(HANDOFF_DIR)/manifest.txt
handoff_copy  = cp $(8) $(HANDOFF_DIR)/$(1) && $(call handoff_entry,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8))
handoff_views = HANDOFF_LEVEL=$(1) HANDOFF_ODB=$(2).odb HANDOFF_OUT=$(HANDOFF_DIR) \
                openroad -threads $(HANDOFF_THREADS) -exit -no_init -no_splash scripts/handoff_views.tcl

# The top's timing views are written one corner a session, each on the
# partition's view of the same corner. The constraints of each mode are
# written with their port delays resolved at SS.
.PHONY: handoff handoff-check handoff-fault
handoff:
	@grep -qx 6_final $(HANDOFF_PART_VIEWS)/source.txt || \
	  { echo "The partition's views in $(HANDOFF_PART_VIEWS) are not from its final database"; exit 1; }
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/logs
	echo "# Written by make handoff at $(HANDOFF_COMMIT); see scripts/check_handoff.py" > $(HANDOFF_DIR)/manifest.txt
	$(call handoff_entry,'# file',level,view,mode,corner,run,commit,source)

	$(call handoff_copy,sft_part.gds,sft_part,gds,-,-,$(HANDOFF_PART_RUN),$(HANDOFF_PART_COMMIT),$(HANDOFF_PART_FINAL).gds)
	$(call handoff_copy,sft_part.v,sft_part,netlist,-,-,$(HANDOFF_PART_RUN),$(HANDOFF_PART_COMMIT),$(HANDOFF_PART_FINAL).v)
	$(call handoff_copy,sft_part.lef,sft_part,lef,-,-,$(HANDOFF_PART_RUN),$(HANDOFF_PART_COMMIT),$(HANDOFF_PART_VIEWS)/sft_part.lef)
	$(call handoff_copy,sft_part_SS.lib,sft_part,liberty,-,SS,$(HANDOFF_PART_RUN),$(HANDOFF_PART_COMMIT),$(HANDOFF_PART_VIEWS)/sft_part_slow_clkslew.lib)
	$(call handoff_copy,sft_part_TT.lib,sft_part,liberty,-,TT,$(HANDOFF_PART_RUN),$(HANDOFF_PART_COMMIT),$(HANDOFF_PART_VIEWS)/sft_part_typical_clkslew.lib)
	$(call handoff_copy,sft_part_FF.lib,sft_part,liberty,-,FF,$(HANDOFF_PART_RUN),$(HANDOFF_PART_COMMIT),$(HANDOFF_PART_VIEWS)/sft_part_fast_clkslew.lib)
	$(call handoff_copy,sft_top.gds,sft_top,gds,-,-,$(HANDOFF_TOP_RUN),$(HANDOFF_TOP_COMMIT),$(HANDOFF_TOP_FINAL).gds)
	$(call handoff_copy,sft_top.v,sft_top,netlist,-,-,$(HANDOFF_TOP_RUN),$(HANDOFF_TOP_COMMIT),$(HANDOFF_TOP_FINAL).v)

	for corner in SS TT FF; do \
	  $(call handoff_copy,sft_part_$$corner.spef,sft_part,spef,-,$$corner,$(HANDOFF_PART_SIGNOFF_RUN),$(HANDOFF_PART_SIGNOFF_COMMIT),$(HANDOFF_PART_SIGNOFF)/parasitics/$$corner.spef) || exit 1; \
	  $(call handoff_copy,sft_top_$$corner.spef,sft_top,spef,-,$$corner,$(HANDOFF_TOP_SIGNOFF_RUN),$(HANDOFF_TOP_SIGNOFF_COMMIT),$(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef) || exit 1; \
	done

	for entry in SS:slow TT:typical FF:fast; do \
	  corner=$${entry%:*}; \
	  HANDOFF_TASK=timing HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef \
	  HANDOFF_PART_LIB=$(HANDOFF_PART_VIEWS)/sft_part_$${entry#*:}_clkslew.lib \
	    $(call handoff_views,sft_top,$(HANDOFF_TOP_FINAL)) > $(HANDOFF_DIR)/logs/sft_top_$$corner.log 2>&1 || \
	    { tail -5 $(HANDOFF_DIR)/logs/sft_top_$$corner.log; exit 1; }; \
	  $(call handoff_entry,sft_top_$$corner.lib,sft_top,liberty,-,$$corner,handoff,$(HANDOFF_COMMIT),$(HANDOFF_TOP_FINAL).odb); \
	done
	$(call handoff_entry,sft_top.lef,sft_top,lef,-,-,handoff,$(HANDOFF_COMMIT),$(HANDOFF_TOP_FINAL).odb)

	for level in sft_part sft_top; do \
	  if [ $$level = sft_part ]; then final=$(HANDOFF_PART_FINAL); signoff=$(HANDOFF_PART_SIGNOFF); \
	  else final=$(HANDOFF_TOP_FINAL); signoff=$(HANDOFF_TOP_SIGNOFF); fi; \
	  for mode in func shift; do \
	    HANDOFF_TASK=sdc HANDOFF_MODE=$$mode HANDOFF_CORNER=SS HANDOFF_SDC=constraints/$$level.$$mode.sdc \
	    HANDOFF_SPEF=$$signoff/parasitics/SS.spef HANDOFF_PART_LIB=$(HANDOFF_PART_VIEWS)/sft_part_slow_clkslew.lib \
	      $(call handoff_views,$$level,$$final) > $(HANDOFF_DIR)/logs/$${level}_$$mode.log 2>&1 || \
	      { tail -5 $(HANDOFF_DIR)/logs/$${level}_$$mode.log; exit 1; }; \
	    $(call handoff_entry,$${level}_$$mode.sdc,$$level,sdc,$$mode,SS,handoff,$(HANDOFF_COMMIT),constraints/$$level.$$mode.sdc); \
	  done; \
	done

	cd $(HANDOFF_DIR) && sha256sum $$(awk '!/^#/ {print $$1}' manifest.txt) > SHA256SUMS
	$(MAKE) --no-print-directory handoff-check

handoff-check:
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR)

# The check must fail on a copy of the folder with an emptied SPEF, a deleted
# netlist, a port renamed in the top's LEF and a Liberty cut short.
handoff-fault:
	bash tests/handoff/run.sh $(HANDOFF_DIR) build/handoff_fault

# ------------------------------------------------------------------------------
# Full build and sign-off
# ------------------------------------------------------------------------------
# Both levels to GDS from a clean checkout, the partition's views, the sign-off
# command at each level and the project's own checks. It takes hours.
SIGNOFF_RECORD ?= --record
SIGNOFF_LOGS   := build/signoff_logs
SIGNOFF_PART_RUN = $(SIGNOFF) run signoff/sft_part.toml -j $(CHECK_THREADS) $(SIGNOFF_RECORD)
SIGNOFF_TOP_RUN  = $(SIGNOFF) run signoff/sft_top.toml -j $(CHECK_THREADS) $(SIGNOFF_RECORD)

.PHONY: flow signoff signoff-part signoff-top own-checks
flow: part-eco
	$(MAKE) part-views
	$(MAKE) top-retrim

signoff-part: part-eco
	$(SIGNOFF_PART_RUN)

signoff-top: flow
	$(SIGNOFF_TOP_RUN)

own-checks: flow
	$(MAKE) part-layout-check top-layout-check scan-test port-budgets flat-timing

# Every step runs that its inputs allow, and the target fails at the end if
# any step failed or could not run. Steps that share no files run side by
# side, each with its log and exit status in build/signoff_logs: the top's
# synthesis beside the partition's flow, the partition's sign-off beside the
# top's flow, and the layout checks and the scan test beside the top's
# sign-off. The top's sign-off reads the partition's verdict, the port
# budgets read the top's sign-off run, and flat timing reads both sign-off
# runs, so each waits for what it reads.
signoff:
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	beside() { step=$$1; shift; "$$@" > $(SIGNOFF_LOGS)/$$step.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$step.status; }; \
	beside top-synth $(MAKE) top-synth & synth=$$!; \
	$(MAKE) part-eco part-views; echo $$? > $(SIGNOFF_LOGS)/part-flow.status; \
	wait $$synth; \
	if [ "$$(cat $(SIGNOFF_LOGS)/part-flow.status)" = 0 ]; then \
	  beside signoff-part $(SIGNOFF_PART_RUN) & part=$$!; \
	  $(MAKE) top-retrim; echo $$? > $(SIGNOFF_LOGS)/top-flow.status; \
	  wait $$part; \
	fi; \
	if [ "$$(cat $(SIGNOFF_LOGS)/top-flow.status 2>/dev/null)" = 0 ]; then \
	  beside layout-scan $(MAKE) part-layout-check top-layout-check scan-test & checks=$$!; \
	  $(SIGNOFF_TOP_RUN); echo $$? > $(SIGNOFF_LOGS)/signoff-top.status; \
	  wait $$checks; \
	  beside port-budgets $(MAKE) port-budgets; \
	  $(MAKE) flat-timing; echo $$? > $(SIGNOFF_LOGS)/flat-timing.status; \
	fi; \
	status=0; \
	for step in top-synth part-flow signoff-part top-flow signoff-top layout-scan port-budgets flat-timing; do \
	  result=$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null || echo "not run"); \
	  echo "$$step: exit $$result"; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status
