TOP_BUILD := $(BUILD)/abe_top
TOP_LOGS := $(TOP_BUILD)/logs
TOP_FLOW := flow/abe_top
TOP_TIME := /usr/bin/time -f 'run time %e s, peak memory %M kB'
TOP_ORFS_RESULTS := $(TOP_BUILD)/orfs/results/asap7/abe_top/base

# the tile's abstract from its own flow
TOP_TILE_ABSTRACT ?= $(BUILD)/abe_tile/abstract
TOP_TILE_LEF ?= $(TOP_TILE_ABSTRACT)/abe_tile.lef
TOP_TILE_LIB_SS ?= $(TOP_TILE_ABSTRACT)/abe_tile_ss.lib
TOP_TILE_LIB_FF ?= $(TOP_TILE_ABSTRACT)/abe_tile_ff.lib

TOP_ENV := TOP_ROOT=$(CURDIR) TOP_FLOW=$(CURDIR)/$(TOP_FLOW) TOP_BUILD=$(abspath $(TOP_BUILD)) \
	TOP_NETLIST=$(abspath $(TOP_BUILD))/synth/abe_top.v TOP_SDC=$(CURDIR)/constraints/abe_top.func.sdc \
	TILE_LEF=$(abspath $(TOP_TILE_LEF)) TILE_LIB_SS=$(abspath $(TOP_TILE_LIB_SS)) TILE_LIB_FF=$(abspath $(TOP_TILE_LIB_FF))
TOP_OPENROAD := $(TOP_ENV) $(TOP_TIME) openroad -no_init -threads 4 -exit
# The tile's views are read as they stand and are no prerequisites here, so that a top
# run never starts the tile's flow. make tile-abstract builds them.
TOP_VIEWS := $(TOP_FLOW)/libraries.tcl flow/common/libs.tcl flow/common/checks.tcl

# run a step with its log, and show the end of the log if it fails
top_step = $(1) > $(TOP_LOGS)/$(2).log 2>&1 || { tail -20 $(TOP_LOGS)/$(2).log; exit 1; }

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line.
# DFFHQx4 is barred because it has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: top-synth top-floorplan top-place

top-synth: $(TOP_BUILD)/synth/abe_top.v
top-floorplan: $(TOP_BUILD)/2_scan.odb
top-place: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/reports/place.png

# Synthesis in ORFS, from scratch every time so that a changed setting is never skipped.
# The netlist keeps the tile's parameter override, which the timer's Verilog reader
# refuses on a black box, so it is stripped.
$(TOP_BUILD)/synth/abe_top.v: $(wildcard rtl/*.sv) $(TOP_FLOW)/config.mk constraints/abe_top.func.sdc
	rm -rf $(TOP_BUILD)/orfs
	mkdir -p $(TOP_LOGS) $(TOP_BUILD)/synth
	$(call top_step,MAKEFLAGS= TMPDIR=/tmp $(TOP_TIME) \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
	  WORK_HOME=$(abspath $(TOP_BUILD)/orfs) NUM_CORES=4 DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  $(abspath $(TOP_ORFS_RESULTS))/1_2_yosys.v,1_synth)
	perl -0777 -pe 's/\babe_tile\s*#\((?:[^()]|\([^()]*\))*\)/abe_tile/g' $(TOP_ORFS_RESULTS)/1_2_yosys.v > $@
	cp $(TOP_BUILD)/orfs/reports/asap7/abe_top/base/synth_stat.txt $(TOP_BUILD)/synth/synth_stat.txt

# floorplan, power grid and scan flops
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/synth/abe_top.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/query.tcl $(TOP_VIEWS) constraints/abe_top.func.sdc
	$(call top_step,$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl,2_floorplan)

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl
	$(call top_step,$(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl,2_pdn)

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/2_pdn.odb $(TOP_FLOW)/scan.tcl
	$(call top_step,$(TOP_OPENROAD) $(TOP_FLOW)/scan.tcl,2_scan)

# global placement and scan stitching, then repair and legal placement at the slow corner
$(TOP_BUILD)/3_2_scan_stitch.odb: $(TOP_BUILD)/2_scan.odb $(TOP_FLOW)/place_global.tcl $(TOP_FLOW)/stitch.tcl flow/common/scan.tcl
	$(call top_step,$(TOP_OPENROAD) $(TOP_FLOW)/place_global.tcl,3_1_place_global)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_2_scan_stitch.odb $(TOP_FLOW)/place_detail.tcl
	$(call top_step,$(TOP_OPENROAD) $(TOP_FLOW)/place_detail.tcl,3_3_place_detail)

# placed timing, area, threshold mix and a global-route trial
$(TOP_BUILD)/reports/place.png: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/report.tcl flow/common/picture.py
	mkdir -p $(TOP_BUILD)/reports
	$(call top_step,$(TOP_OPENROAD) $(TOP_FLOW)/report.tcl,3_4_report)
	$(call top_step,$(PYTHON) flow/common/picture.py $(TOP_BUILD)/reports/3_place.def $@ --size 1600 $(TOP_PICTURE_LEFS),3_5_picture)

TOP_PICTURE_LEFS = --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach name,fakeram_256x128 fakeram7_64x256 fakeram7_256x256,--lef $(FLOW_HOME)/platforms/asap7/lef/$(name).lef) \
	--lef $(TOP_TILE_LEF)
