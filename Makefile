SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
NUM_CORES ?= 4
export NUM_CORES

.PHONY: all rom cases model-test lint bench four-state ci top-early clean

all: lint bench

# generated sources
rom:
	$(PYTHON) model/gen_exp2_rom.py

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model/test_numerics.py

# elaboration at every size
lint:
	scripts/lint.sh

bench:
	scripts/run_bench.sh

# no control output unknown after reset
four-state:
	scripts/four_state.sh

include flow/tile.mk
include flow/top.mk

# the checks that run on every landing
ci:
	scripts/ci.sh

top-early: top-synth
	signoff run signoff/abe_top.toml --early $(BUILD)/abe_top/synth/abe_top.v

clean:
	rm -rf $(BUILD)/*
