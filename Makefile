SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
NUM_CORES ?= 4
export NUM_CORES

.PHONY: all rom cases model-test lint bench four-state scan-shift ci top-early flat-timing check-targets views signoff clean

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

# shift through every scan chain of both final netlists
scan-shift:
	scripts/scan_shift.sh tile
	scripts/scan_shift.sh top

# Content stamps: a stage depends on the stamp of its scripts, which gets a new date only
# when their content changes, so a fresh checkout over an old build rebuilds nothing.
STAMPS := $(BUILD)/stamps
define content_rule
$(STAMPS)/$(1).md5: FORCE
	@mkdir -p $(STAMPS)
	@md5sum $(2) | cut -d " " -f 1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
content = $(eval $(call content_rule,$(1),$(2)))$(STAMPS)/$(1).md5

.PHONY: FORCE
FORCE:

# platform files for streaming out
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LYT := $(ASAP7)/KLayout/asap7.lyt
ASAP7_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

include flow/tile.mk
include flow/top.mk

# the checks that run on every landing
ci:
	scripts/ci.sh

top-early: top-synth tile-views-placed
	signoff run signoff/abe_top.toml --early $(BUILD)/abe_top/synth/abe_top.v -D tile_views=$(BUILD)/abe_tile/abstract_placed

# flat timing from both levels' signoff runs; FLAT_TIMING_FLAGS=--dev times the databases without parasitics
flat-timing:
	scripts/flat_timing.sh $(FLAT_TIMING_FLAGS)

# targets that signoff does not judge, on both final layouts
# The committed pin table must be the one written from the top's final abstract, and the
# floorplan check compares it with the layout and with the specification's pin order.
# The tile's drop sources must still match the top's landings on its final straps.
check-targets:
	$(TILE_CHECK_FLOORPLAN) --final $(TILE_BUILD)/6_final.odb
	mkdir -p $(BUILD)/targets
	openroad -python scripts/pin_table.py --tech $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(TOP_BUILD)/views/abe_top.lef $(BUILD)/targets/pin_table.txt
	grep -v '^#' doc/pin_table.txt > $(BUILD)/targets/pin_table.committed
	grep -v '^#' $(BUILD)/targets/pin_table.txt > $(BUILD)/targets/pin_table.built
	cmp $(BUILD)/targets/pin_table.committed $(BUILD)/targets/pin_table.built
	openroad -python scripts/check_floorplan.py top --final $(TOP_BUILD)/6_final.odb --chains $(TOP_BUILD)/scan_chains.txt --pin-table doc/pin_table.txt \
	  --drop $(BUILD)/signoff/abe_tile/report.json $(BUILD)/signoff/abe_top/report.json
	mkdir -p $(BUILD)/targets
	openroad -python scripts/tile_power_sources.py $(TOP_BUILD)/reports/tile_landings.txt $(TILE_BUILD)/6_final.odb $(BUILD)/targets/abe_tile.sources.toml
	cmp signoff/abe_tile.sources.toml $(BUILD)/targets/abe_tile.sources.toml

# hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC, with a note
# of the run and commit that made them
VIEWS_RUN ?= unnamed
views: tile-gds tile-abstract top-gds top-views
	rm -rf $(BUILD)/views
	mkdir -p $(BUILD)/views
	$(foreach ext,gds v spef,cp $(TILE_BUILD)/6_final.$(ext) $(BUILD)/views/abe_tile.$(ext);)
	cp $(TILE_BUILD)/abstract/* $(BUILD)/views/
	$(foreach ext,gds v spef,cp $(TOP_BUILD)/6_final.$(ext) $(BUILD)/views/abe_top.$(ext);)
	cp $(TOP_BUILD)/views/* $(BUILD)/views/
	cp constraints/*.sdc $(BUILD)/views/
	{ echo "Paros-ABE hand-off views, written by make views"; \
	  echo "run $(VIEWS_RUN), commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl flow constraints || echo ', with uncommitted changes')"; \
	  echo "abe_tile: 6_final.odb of its build, Liberty at SS, TT and FF each written in a session of its own"; \
	  echo "abe_top: 6_final.odb of its build, its GDS with the tiles' GDS merged in, Liberty at SS and FF each written in a session of its own"; \
	  echo "the memories are the platform's abstracts, without layout, and their timing views are typical only,"; \
	  echo "so every timing figure on a memory path is an estimate"; } > $(BUILD)/views/NOTE.txt

# Every level from a clean checkout to GDS, then the sign-off of each level and the
# project's own scripts. The views are built by three jobs, so that the top's floorplan,
# placement, tree and first global route run beside the tile's build (on the tile's early
# views). The tile's sign-off runs before the top's, whose levels check reads the tile's
# verdict when it starts (top-signoff-4, run beside it, failed levels for that reason).
# Each part runs to its end, and the target fails if any failed. Every part's wall time
# goes to build/signoff_times.txt.
SIGNOFF_TIME = /usr/bin/time -a -o $(BUILD)/signoff_times.txt -f "%e s $(1)"
signoff:
	mkdir -p $(BUILD)
	date -u +"start %FT%TZ" > $(BUILD)/signoff_times.txt
	status=0; \
	$(call SIGNOFF_TIME,views) $(MAKE) -j 3 views || status=1; \
	$(call SIGNOFF_TIME,signoff abe_tile) signoff run signoff/abe_tile.toml --out $(BUILD)/signoff/abe_tile -j 14 --record || status=1; \
	$(call SIGNOFF_TIME,signoff abe_top) signoff run signoff/abe_top.toml --out $(BUILD)/signoff/abe_top -j 14 --record || status=1; \
	$(call SIGNOFF_TIME,scan-shift) $(MAKE) scan-shift || status=1; \
	$(call SIGNOFF_TIME,flat-timing) $(MAKE) flat-timing || status=1; \
	$(call SIGNOFF_TIME,check-targets) $(MAKE) check-targets || status=1; \
	$(call SIGNOFF_TIME,four-state) $(MAKE) four-state || status=1; \
	date -u +"end %FT%TZ" >> $(BUILD)/signoff_times.txt; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
