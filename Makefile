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
	  --only lock,design,bench,mutants --out build/ci/function-top

top-early-synth: top-synth
	$(SIGNOFF) run signoff/sft_top.toml -j $(CHECK_THREADS) \
	  --early $(TOP_SYNTH_NETLIST) --out build/ci/early-top

clean:
	rm -rf build/*
