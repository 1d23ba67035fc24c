TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_BUILD ?= $(TILE_ROOT)/build/abe_tile

export PLATFORM = asap7
export DESIGN_NAME = abe_tile
export DESIGN_NICKNAME = abe_tile

# sources, package first, as listed by flow/common/rtl_files.tcl
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(TILE_ROOT)/,$(shell cat $(TILE_BUILD)/rtl_files.txt))
export SDC_FILE = $(TILE_ROOT)/constraints/abe_tile.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176.4

# libraries
# LVT comes first, so flops and clock buffers are LVT. SLVT is left out of synthesis
# because ABC gave it to 34% of the cells, above the cap of 32%. Placement repair
# still has SLVT and takes it only on the paths that need it.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# synthesis
# Adders go through ABC with the rest of the logic rather than the stock map of FAx1
# and HAxp5 cells. Every module keeps its hierarchy, so that cells keep their module's
# path, by which the accumulate-loop report finds its registers.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SKIP_REPORT_METRICS = 1
