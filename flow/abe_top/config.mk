TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = abe_top
export DESIGN_NICKNAME = abe_top

# sources
# The tile is a hardened block at this level, so its RTL is read for its ports only.
# The SRAMs come in as black boxes from their Liberty in ADDITIONAL_LIBS.
export SYNTH_HDL_FRONTEND = slang
TOP_VERILOG_FILES ?= $(TOP_ROOT)/rtl/abe_pkg.sv $(filter-out %/abe_pkg.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SYNTH_BLACKBOXES = abe_tile
export SDC_FILE = $(TOP_ROOT)/constraints/abe_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176.4

# libraries
# LVT comes first, so flops and clock buffers are LVT and SLVT is only taken where LVT is too slow.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
SRAMS = fakeram_256x128 fakeram7_64x256 fakeram7_256x256
export ADDITIONAL_LEFS = $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# synthesis
# The stock full- and half-adder map (FAx1, HAxp5) is too slow for the tree adder's
# alignment and sum, so adders go through ABC with the rest of the logic.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_MEMORY_MAX_BITS = 4096
export SKIP_REPORT_METRICS = 1
