TILE_BUILD := $(BUILD)/abe_tile
TILE_LOGS := $(TILE_BUILD)/logs
TILE_FLOW := flow/abe_tile
TILE_SETTINGS := $(TILE_FLOW)/settings.tcl
TILE_COMMON := flow/common/libs.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/report.tcl
TILE_TIME := /usr/bin/time -f 'run time %e s, peak memory %M kB'
TILE_OPENROAD := $(TILE_TIME) openroad -no_init -threads 4 -exit
# the back end runs on eight threads, pinned so that runs repeat
TILE_THREADS ?= 8
TILE_OPENROAD_BACK := TILE_THREADS=$(TILE_THREADS) $(TILE_TIME) openroad -no_init -threads $(TILE_THREADS) -exit
TILE_ORFS_RESULTS := $(TILE_BUILD)/orfs/results/asap7/abe_tile/base

# run a step with its log, and show the end of the log if it fails
tile_step = $(1) > $(TILE_LOGS)/$(2).log 2>&1 || { tail -20 $(TILE_LOGS)/$(2).log; exit 1; }

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line.
# DFFHQx4 is barred because it has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: tile-views-early tile-views-placed tile-synth tile-floorplan tile-place tile-cts tile-global-route tile-route tile-eco tile-final tile-gds tile-abstract tile-ci tile-check tile-early

tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/2_3_scan.odb
tile-place: $(TILE_BUILD)/3_place.odb
tile-cts: $(TILE_BUILD)/4_cts.odb
tile-global-route: $(TILE_BUILD)/5_1_global_route.odb
tile-route: $(TILE_BUILD)/5_route.odb
tile-eco: $(TILE_BUILD)/5_3_eco.odb
tile-final: $(TILE_BUILD)/6_final.odb
tile-gds: $(TILE_BUILD)/6_final.gds
tile-abstract: $(TILE_BUILD)/abstract/abe_tile.lef $(TILE_BUILD)/abstract/abe_tile_ss.lib $(TILE_BUILD)/abstract/abe_tile_tt.lib $(TILE_BUILD)/abstract/abe_tile_ff.lib

# sources that the tile elaborates, package first
$(TILE_BUILD)/rtl_files.txt: $(call content,tile-rtl,$(wildcard rtl/*.sv) flow/common/rtl_files.tcl)
	mkdir -p $(TILE_LOGS)
	$(call tile_step,RTL_TOP=abe_tile RTL_DIR=rtl RTL_LIST=$@ TMPDIR=/tmp yosys -c flow/common/rtl_files.tcl,0_rtl_files)

# synthesis in ORFS, from scratch every time so that a changed setting is never skipped
$(TILE_BUILD)/synth.v: $(TILE_BUILD)/rtl_files.txt $(call content,tile-synth,$(TILE_FLOW)/config.mk)
	rm -rf $(TILE_BUILD)/orfs
	$(call tile_step,MAKEFLAGS= $(TILE_TIME) \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TILE_FLOW)/config.mk) \
	  WORK_HOME=$(abspath $(TILE_BUILD)/orfs) TILE_BUILD=$(abspath $(TILE_BUILD)) NUM_CORES=4 \
	  DONT_USE_CELLS="$(TILE_DONT_USE)" synth,1_synth)
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TILE_BUILD)/orfs/reports/asap7/abe_tile/base/synth_stat.txt $(TILE_BUILD)/synth_stat.txt

# floorplan, power grid and scan flops
$(TILE_BUILD)/2_1_floorplan.odb: $(TILE_BUILD)/synth.v $(call content,tile-floorplan,$(TILE_FLOW)/floorplan.tcl $(TILE_SETTINGS) $(TILE_COMMON))
	$(call tile_step,$(TILE_OPENROAD) $(TILE_FLOW)/floorplan.tcl,2_1_floorplan)

$(TILE_BUILD)/2_2_pdn.odb: $(TILE_BUILD)/2_1_floorplan.odb $(call content,tile-pdn,$(TILE_FLOW)/pdn.tcl)
	$(call tile_step,$(TILE_OPENROAD) $(TILE_FLOW)/pdn.tcl,2_2_pdn)

$(TILE_BUILD)/2_3_scan.odb: $(TILE_BUILD)/2_2_pdn.odb $(call content,tile-scan,$(TILE_FLOW)/scan.tcl)
	$(call tile_step,$(TILE_OPENROAD) $(TILE_FLOW)/scan.tcl,2_3_scan)

# global placement and scan stitching, which is also where the flow check ends
$(TILE_BUILD)/3_place_global.odb: $(TILE_BUILD)/2_3_scan.odb $(call content,tile-global,$(TILE_FLOW)/global.tcl constraints/abe_tile.func.sdc)
	$(call tile_step,$(TILE_OPENROAD) $(TILE_FLOW)/global.tcl,3_1_place_global)

# repair and legal placement
$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/3_place_global.odb $(call content,tile-place,$(TILE_FLOW)/place.tcl flow/common/picture.py constraints/abe_tile.func.sdc)
	$(call tile_step,$(TILE_OPENROAD) $(TILE_FLOW)/place.tcl,3_2_place)
	$(call tile_step,$(PYTHON_EXE) flow/common/picture.py $(TILE_BUILD)/3_place.def $(TILE_BUILD)/reports/place.png $(TILE_PICTURE_LEFS),3_3_picture)
	$(call tile_step,$(TILE_CHECK_FLOORPLAN) $@,3_4_check_floorplan)

TILE_PICTURE_LEFS = --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

TILE_CHECK_FLOORPLAN = openroad -python scripts/check_floorplan.py tile \
	--settings $(TILE_SETTINGS) --record $(TILE_BUILD)/floorplan.json --chains $(TILE_BUILD)/scan_chains.txt

# clock tree, routing and the final database
$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/3_place.odb $(call content,tile-cts,$(TILE_FLOW)/cts.tcl $(TILE_FLOW)/route_settings.tcl constraints/abe_tile.func.sdc)
	$(call tile_step,$(TILE_OPENROAD_BACK) $(TILE_FLOW)/cts.tcl,4_cts)

$(TILE_BUILD)/5_1_global_route.odb: $(TILE_BUILD)/4_cts.odb $(call content,tile-global-route,$(TILE_FLOW)/global_route.tcl $(TILE_FLOW)/route_settings.tcl constraints/abe_tile.func.sdc)
	$(call tile_step,$(TILE_OPENROAD_BACK) $(TILE_FLOW)/global_route.tcl,5_1_global_route)

$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/5_1_global_route.odb $(call content,tile-detail-route,$(TILE_FLOW)/detail_route.tcl $(TILE_FLOW)/route_settings.tcl)
	$(call tile_step,$(TILE_OPENROAD_BACK) $(TILE_FLOW)/detail_route.tcl,5_2_detail_route)

# slew and hold repair on extracted wires, and a new route for the nets that changed
$(TILE_BUILD)/5_3_eco.odb: $(TILE_BUILD)/5_route.odb $(call content,tile-eco,$(TILE_FLOW)/eco.tcl $(TILE_FLOW)/extract.tcl $(TILE_FLOW)/route_settings.tcl constraints/abe_tile.func.sdc)
	mkdir -p $(TILE_BUILD)/eco
	$(call tile_step,TILE_EXTRACT_DB=$< TILE_EXTRACT_SPEF=$(TILE_BUILD)/eco/routed.spef $(TILE_OPENROAD_BACK) $(TILE_FLOW)/extract.tcl,5_3_extract)
	$(call tile_step,$(TILE_OPENROAD_BACK) $(TILE_FLOW)/eco.tcl,5_3_eco)

$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/5_3_eco.odb $(call content,tile-final,$(TILE_FLOW)/final.tcl $(TILE_FLOW)/route_settings.tcl constraints/abe_tile.func.sdc)
	$(call tile_step,$(TILE_OPENROAD_BACK) $(TILE_FLOW)/final.tcl,6_final)
	$(call tile_step,$(PYTHON_EXE) flow/common/picture.py $(TILE_BUILD)/6_final.def $(TILE_BUILD)/reports/final.png $(TILE_PICTURE_LEFS),6_picture)

# stream out, with the LEF paths of the layer file counted from the DEF's folder
$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.odb
	$(call tile_step,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_LYT) \
	  --output $(TILE_BUILD)/klayout.lyt --lef-files $(ASAP7_LEFS) --reference-dir $(TILE_BUILD),6_klayout_tech)
	$(call tile_step,klayout -zz -rd design_name=abe_tile -rd in_def=$(TILE_BUILD)/6_final.def \
	  -rd in_files="$(ASAP7_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(TILE_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py,6_gds)

# hand-off views from the routed tile, one corner a session
TILE_VIEWS_STAMP := $(call content,tile-views,$(TILE_FLOW)/views.tcl $(TILE_FLOW)/route_settings.tcl constraints/abe_tile.func.sdc)

$(TILE_BUILD)/abstract/abe_tile.lef $(TILE_BUILD)/abstract/abe_tile_ss.lib &: $(TILE_BUILD)/6_final.odb $(TILE_VIEWS_STAMP)
	$(call tile_step,TILE_CORNER=ss $(TILE_OPENROAD_BACK) $(TILE_FLOW)/views.tcl,7_views_ss)

$(TILE_BUILD)/abstract/abe_tile_tt.lib: $(TILE_BUILD)/6_final.odb $(TILE_VIEWS_STAMP)
	$(call tile_step,TILE_CORNER=tt $(TILE_OPENROAD_BACK) $(TILE_FLOW)/views.tcl,7_views_tt)

$(TILE_BUILD)/abstract/abe_tile_ff.lib: $(TILE_BUILD)/6_final.odb $(TILE_VIEWS_STAMP)
	$(call tile_step,TILE_CORNER=ff $(TILE_OPENROAD_BACK) $(TILE_FLOW)/views.tcl,7_views_ff)

# early views from the global route, which the top's floorplan, placement, tree and first
# global route read, and placed views with ideal clocks, for the top's early check in CI
tile-views-early: $(TILE_BUILD)/abstract_early/abe_tile.lef $(TILE_BUILD)/abstract_early/abe_tile_ss.lib \
	$(TILE_BUILD)/abstract_early/abe_tile_tt.lib $(TILE_BUILD)/abstract_early/abe_tile_ff.lib

$(TILE_BUILD)/abstract_early/abe_tile.lef $(TILE_BUILD)/abstract_early/abe_tile_ss.lib &: $(TILE_BUILD)/5_1_global_route.odb $(TILE_VIEWS_STAMP)
	$(call tile_step,TILE_VIEWS_SOURCE=early TILE_CORNER=ss $(TILE_OPENROAD_BACK) $(TILE_FLOW)/views.tcl,7_views_early_ss)

$(TILE_BUILD)/abstract_early/abe_tile_tt.lib: $(TILE_BUILD)/5_1_global_route.odb $(TILE_VIEWS_STAMP)
	$(call tile_step,TILE_VIEWS_SOURCE=early TILE_CORNER=tt $(TILE_OPENROAD_BACK) $(TILE_FLOW)/views.tcl,7_views_early_tt)

$(TILE_BUILD)/abstract_early/abe_tile_ff.lib: $(TILE_BUILD)/5_1_global_route.odb $(TILE_VIEWS_STAMP)
	$(call tile_step,TILE_VIEWS_SOURCE=early TILE_CORNER=ff $(TILE_OPENROAD_BACK) $(TILE_FLOW)/views.tcl,7_views_early_ff)

tile-views-placed: $(TILE_BUILD)/3_place.odb $(TILE_VIEWS_STAMP)
	$(foreach corner,ss tt ff,$(call tile_step,TILE_VIEWS_SOURCE=placed TILE_CORNER=$(corner) $(TILE_OPENROAD_BACK) $(TILE_FLOW)/views.tcl,7_views_placed_$(corner));)

# The flow through global placement, whose stages stop on a constraint that matches
# nothing, an unconstrained endpoint, an illegal macro or an open supply, and then the
# floorplan and scan targets. signoff's early checks run on the same database.
tile-ci: $(TILE_BUILD)/3_place_global.odb tile-check

tile-check: $(TILE_BUILD)/3_place_global.odb
	$(call tile_step,$(TILE_CHECK_FLOORPLAN) $<,ci_check_floorplan)

tile-early: $(TILE_BUILD)/3_place_global.odb
	$(call tile_step,signoff run signoff/abe_tile.toml --early $<,ci_early)
