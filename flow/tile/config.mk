TILE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# DESIGN
export DESIGN_NAME = rs_tile
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(TILE_ROOT)/rtl/tile/*.sv)) \
                       $(sort $(wildcard $(TILE_ROOT)/rtl/lib/*.sv))
export SDC_FILE = $(TILE_ROOT)/constraints/rs_tile_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# SYNTHESIS
# The slow corner, LVT first so that flops and clock buffers are LVT, SLVT only where ABC needs it.
# The stock adder map and ABC's own pass inside synth gave slow arithmetic at 800 MHz.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flat: kept modules cost 30% more cells and 21% more area on the first netlist
export SYNTH_HIERARCHICAL = 0
