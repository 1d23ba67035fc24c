TOP_BUILD := $(BUILD)/abe_top
TOP_LOGS := $(TOP_BUILD)/logs
TOP_FLOW := flow/abe_top
TOP_TIME := /usr/bin/time -f 'run time %e s, peak memory %M kB'
TOP_ORFS_RESULTS := $(TOP_BUILD)/orfs/results/asap7/abe_top/base

# The tile's views. Floorplan, placement, tree and the first global route read its early
# views, written from the tile's global route with estimated wires, so that the top's
# build runs beside the tile's detailed route and ECO instead of after them (finding 7
# of the closure work: the whole rebuild in one six-hour session). They differ from the
# routed tile's in clock insertion by 3 to 10 ps (top-route-7), so the balance, repair,
# broadcast, route, ECO, final and view stages read the final views, and the detailed
# route swaps the routed tile's abstract in under every tile instance.
TOP_TILE_EARLY ?= $(BUILD)/abe_tile/abstract_early
TOP_TILE_ABSTRACT ?= $(BUILD)/abe_tile/abstract
TOP_TILE_LEF ?= $(TOP_TILE_EARLY)/abe_tile.lef
TOP_TILE_EARLY_LIB_SS ?= $(TOP_TILE_EARLY)/abe_tile_ss.lib
TOP_TILE_EARLY_LIB_FF ?= $(TOP_TILE_EARLY)/abe_tile_ff.lib
TOP_TILE_LIB_SS ?= $(TOP_TILE_ABSTRACT)/abe_tile_ss.lib
TOP_TILE_LIB_FF ?= $(TOP_TILE_ABSTRACT)/abe_tile_ff.lib

top_env = TOP_ROOT=$(CURDIR) TOP_FLOW=$(CURDIR)/$(TOP_FLOW) TOP_BUILD=$(abspath $(TOP_BUILD)) \
	TOP_NETLIST=$(abspath $(TOP_BUILD))/synth/abe_top.v TOP_SDC=$(CURDIR)/constraints/abe_top.func.sdc \
	TILE_LEF=$(abspath $(TOP_TILE_LEF)) TILE_LIB_SS=$(abspath $(1)) TILE_LIB_FF=$(abspath $(2))
TOP_ENV_EARLY := $(call top_env,$(TOP_TILE_EARLY_LIB_SS),$(TOP_TILE_EARLY_LIB_FF))
TOP_ENV := $(call top_env,$(TOP_TILE_LIB_SS),$(TOP_TILE_LIB_FF))
TOP_OPENROAD := $(TOP_ENV_EARLY) $(TOP_TIME) openroad -no_init -threads 4 -exit
# The back end's thread counts are pinned so that runs repeat. The tree and the first
# global route run beside the tile's build (its eight threads and these six fit the
# machine's 15 cores); every later stage waits for the tile's final views and takes
# the machine alone.
TOP_EARLY_THREADS ?= 6
TOP_THREADS ?= 14
TOP_OPENROAD_EARLY := $(TOP_ENV_EARLY) TOP_THREADS=$(TOP_EARLY_THREADS) \
	$(TOP_TIME) openroad -no_init -threads $(TOP_EARLY_THREADS) -exit
TOP_OPENROAD_BACK := $(TOP_ENV) TOP_THREADS=$(TOP_THREADS) TILE_LIB_TT=$(abspath $(TOP_TILE_ABSTRACT))/abe_tile_tt.lib \
	$(TOP_TIME) openroad -no_init -threads $(TOP_THREADS) -exit
TOP_VIEWS := $(TOP_FLOW)/libraries.tcl flow/common/libs.tcl flow/common/checks.tcl

# Content stamps of the tile's views restart the top from the stage that first reads
# each one. Each stamp depends on its view, so that the tile's flow builds a view that is
# missing or out of date before the top reads it.
TOP_TILE_LEF_STAMP := $(call content,top-tile-lef,$(TOP_TILE_LEF))
TOP_TILE_EARLY_LIB_STAMP := $(call content,top-tile-early-lib,$(TOP_TILE_EARLY_LIB_SS) $(TOP_TILE_EARLY_LIB_FF))
TOP_TILE_LIB_STAMP := $(call content,top-tile-lib,$(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF))
TOP_TILE_GDS_STAMP := $(call content,top-tile-gds,$(BUILD)/abe_tile/6_final.gds)
# The detailed route always reads the routed tile's abstract, whose blockages come from
# the tile's own wires; placement and the tree need only its outline, pins and timing.
TOP_TILE_ROUTE_LEF ?= $(TOP_TILE_ABSTRACT)/abe_tile.lef
TOP_TILE_ROUTE_LEF_STAMP := $(call content,top-tile-route-lef,$(TOP_TILE_ROUTE_LEF))
$(STAMPS)/top-tile-lef.md5: $(TOP_TILE_LEF)
$(STAMPS)/top-tile-early-lib.md5: $(TOP_TILE_EARLY_LIB_SS) $(TOP_TILE_EARLY_LIB_FF)
$(STAMPS)/top-tile-lib.md5: $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF)
$(STAMPS)/top-tile-gds.md5: $(BUILD)/abe_tile/6_final.gds
$(STAMPS)/top-tile-route-lef.md5: $(TOP_TILE_ROUTE_LEF)

# run a step with its log, and show the end of the log if it fails
top_step = $(1) > $(TOP_LOGS)/$(2).log 2>&1 || { tail -20 $(TOP_LOGS)/$(2).log; exit 1; }

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line.
# DFFHQx4 is barred because it has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: top-synth top-floorplan top-place top-cts top-global-route top-route top-eco top-final top-gds top-views

top-synth: $(TOP_BUILD)/synth/abe_top.v
top-floorplan: $(TOP_BUILD)/2_scan.odb
top-place: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/reports/place.png
top-cts: $(TOP_BUILD)/4_cts.odb
top-global-route: $(TOP_BUILD)/5_2_broadcast.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/5_3_eco.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds
top-views: $(TOP_BUILD)/views/abe_top.lef $(TOP_BUILD)/views/abe_top_ss.lib $(TOP_BUILD)/views/abe_top_ff.lib

# Synthesis in ORFS, from scratch every time so that a changed setting is never skipped.
# The netlist keeps the tile's parameter override, which the timer's Verilog reader
# refuses on a black box, so it is stripped.
$(TOP_BUILD)/synth/abe_top.v: $(call content,top-synth,$(wildcard rtl/*.sv) $(TOP_FLOW)/config.mk)
	rm -rf $(TOP_BUILD)/orfs
	mkdir -p $(TOP_LOGS) $(TOP_BUILD)/synth
	$(call top_step,MAKEFLAGS= TMPDIR=/tmp $(TOP_TIME) \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
	  WORK_HOME=$(abspath $(TOP_BUILD)/orfs) NUM_CORES=4 DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  $(abspath $(TOP_ORFS_RESULTS))/1_2_yosys.v,1_synth)
	perl -0777 -pe 's/\babe_tile\s*#\((?:[^()]|\([^()]*\))*\)/abe_tile/g' $(TOP_ORFS_RESULTS)/1_2_yosys.v > $@
	cp $(TOP_BUILD)/orfs/reports/asap7/abe_top/base/synth_stat.txt $(TOP_BUILD)/synth/synth_stat.txt

# floorplan, power grid and scan flops
# Every stage reads the tile's timing views too; their content counts from placement on.
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/synth/abe_top.v $(call content,top-floorplan,$(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/query.tcl $(TOP_VIEWS)) $(TOP_TILE_LEF_STAMP) \
	| $(TOP_TILE_EARLY_LIB_SS) $(TOP_TILE_EARLY_LIB_FF)
	$(call top_step,$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl,2_floorplan)

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(call content,top-pdn,$(TOP_FLOW)/pdn.tcl)
	$(call top_step,$(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl,2_pdn)

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/2_pdn.odb $(call content,top-scan,$(TOP_FLOW)/scan.tcl)
	$(call top_step,$(TOP_OPENROAD) $(TOP_FLOW)/scan.tcl,2_scan)

# global placement and scan stitching, then repair and legal placement at the slow corner
$(TOP_BUILD)/3_2_scan_stitch.odb: $(TOP_BUILD)/2_scan.odb $(call content,top-place-global,$(TOP_FLOW)/place_global.tcl $(TOP_FLOW)/stitch.tcl constraints/abe_top.func.sdc)
	$(call top_step,$(TOP_OPENROAD) $(TOP_FLOW)/place_global.tcl,3_1_place_global)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_2_scan_stitch.odb $(call content,top-place,$(TOP_FLOW)/place_detail.tcl) $(TOP_TILE_EARLY_LIB_STAMP)
	$(call top_step,$(TOP_OPENROAD) $(TOP_FLOW)/place_detail.tcl,3_3_place_detail)

# placed timing, area, threshold mix and a global-route trial
$(TOP_BUILD)/reports/place.png: $(TOP_BUILD)/3_place.odb $(call content,top-report,$(TOP_FLOW)/report.tcl flow/common/picture.py)
	mkdir -p $(TOP_BUILD)/reports
	$(call top_step,$(TOP_OPENROAD) $(TOP_FLOW)/report.tcl,3_4_report)
	$(call top_step,$(PYTHON) flow/common/picture.py $(TOP_BUILD)/reports/3_place.def $@ --size 1600 $(TOP_PICTURE_LEFS),3_5_picture)

TOP_PICTURE_LEFS = --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach name,fakeram_256x128 fakeram7_64x256 fakeram7_256x256,--lef $(FLOW_HOME)/platforms/asap7/lef/$(name).lef) \
	--lef $(TOP_TILE_LEF)

# clock tree, routing and the final database
TOP_ROUTE_SETTINGS := $(TOP_FLOW)/route_settings.tcl $(TOP_VIEWS) $(TOP_FLOW)/query.tcl constraints/abe_top.func.sdc

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(call content,top-cts,$(TOP_FLOW)/cts.tcl $(TOP_ROUTE_SETTINGS))
	$(call top_step,$(TOP_OPENROAD_EARLY) $(TOP_FLOW)/cts.tcl,4_cts)

$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/4_cts.odb $(call content,top-global-route,$(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/layer_rc.tcl $(TOP_ROUTE_SETTINGS))
	$(call top_step,$(TOP_OPENROAD_EARLY) $(TOP_FLOW)/global_route.tcl,5_1_global_route)

# chains of the tree moved to land on the register mean with the routed wires
$(TOP_BUILD)/5_1_clock_balance.odb: $(TOP_BUILD)/5_1_global_route.odb $(call content,top-clock-balance,$(TOP_FLOW)/clock_balance.tcl $(TOP_ROUTE_SETTINGS)) $(TOP_TILE_LIB_STAMP)
	$(call top_step,$(TOP_OPENROAD_BACK) $(TOP_FLOW)/clock_balance.tcl,5_1_clock_balance)

$(TOP_BUILD)/5_2_global_repair.odb: $(TOP_BUILD)/5_1_clock_balance.odb $(call content,top-global-repair,$(TOP_FLOW)/global_repair.tcl $(TOP_FLOW)/layer_rc.tcl $(TOP_ROUTE_SETTINGS))
	$(call top_step,$(TOP_OPENROAD_BACK) $(TOP_FLOW)/global_repair.tcl,5_2_global_repair)

# the broadcast bits buffered again as planned trees, equal in depth to every tile
$(TOP_BUILD)/5_2_broadcast.odb: $(TOP_BUILD)/5_2_global_repair.odb $(call content,top-broadcast,$(TOP_FLOW)/broadcast_tree.tcl $(TOP_FLOW)/broadcast_report.tcl $(TOP_FLOW)/layer_rc.tcl $(TOP_ROUTE_SETTINGS))
	$(call top_step,$(TOP_OPENROAD_BACK) $(TOP_FLOW)/broadcast_tree.tcl,5_2_broadcast)
	$(call top_step,$(TOP_OPENROAD_BACK) $(TOP_FLOW)/broadcast_report.tcl,5_2_broadcast_report)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_2_broadcast.odb $(call content,top-detail-route,$(TOP_FLOW)/detail_route.tcl $(TOP_ROUTE_SETTINGS)) $(TOP_TILE_ROUTE_LEF_STAMP)
	$(call top_step,TILE_ROUTE_LEF=$(abspath $(TOP_TILE_ROUTE_LEF)) $(TOP_OPENROAD_BACK) $(TOP_FLOW)/detail_route.tcl,5_3_detail_route)

# repair on the extracted wires of the routed top, and routing of what it changed
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_route.odb $(call content,top-eco,$(TOP_FLOW)/eco.tcl $(TOP_FLOW)/extract.tcl $(TOP_ROUTE_SETTINGS))
	mkdir -p $(TOP_BUILD)/eco
	$(call top_step,TOP_EXTRACT_DB=$(abspath $<) TOP_EXTRACT_SPEF=$(abspath $(TOP_BUILD))/eco/routed.spef $(TOP_OPENROAD_BACK) $(TOP_FLOW)/extract.tcl,5_4_extract)
	$(call top_step,$(TOP_OPENROAD_BACK) $(TOP_FLOW)/eco.tcl,5_4_eco)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_3_eco.odb $(call content,top-final,$(TOP_FLOW)/final.tcl $(TOP_ROUTE_SETTINGS))
	$(call top_step,$(TOP_OPENROAD_BACK) $(TOP_FLOW)/final.tcl,6_final)
	$(call top_step,$(PYTHON_EXE) flow/common/picture.py $(TOP_BUILD)/6_final.def $(TOP_BUILD)/reports/final.png --size 1600 $(TOP_PICTURE_LEFS),6_picture)

# stream out with the tile's GDS; the fakeram views have no layout
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_TILE_GDS_STAMP)
	$(call top_step,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_LYT) \
	  --output $(TOP_BUILD)/klayout.lyt --reference-dir $(TOP_BUILD) --lef-files $(ASAP7_LEFS) \
	  $(foreach name,fakeram_256x128 fakeram7_64x256 fakeram7_256x256,$(ASAP7)/lef/$(name).lef) $(abspath $(TOP_TILE_LEF)),6_klayout_tech)
	$(call top_step,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=abe_top -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(ASAP7_GDS) $(BUILD)/abe_tile/6_final.gds" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py,6_gds)

# hand-off views of the top, one corner a session
TOP_VIEWS_STAMP := $(call content,top-views,$(TOP_FLOW)/views.tcl constraints/abe_top.func.sdc)

$(TOP_BUILD)/views/abe_top.lef $(TOP_BUILD)/views/abe_top_ss.lib &: $(TOP_BUILD)/6_final.odb $(TOP_VIEWS_STAMP)
	$(call top_step,TOP_CORNER=ss $(TOP_OPENROAD_BACK) $(TOP_FLOW)/views.tcl,7_views_ss)

$(TOP_BUILD)/views/abe_top_ff.lib: $(TOP_BUILD)/6_final.odb $(TOP_VIEWS_STAMP)
	$(call top_step,TOP_CORNER=ff $(TOP_OPENROAD_BACK) $(TOP_FLOW)/views.tcl,7_views_ff)
