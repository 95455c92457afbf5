CLUSTER_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# DESIGN
export DESIGN_NAME = rs_cluster
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(CLUSTER_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(CLUSTER_ROOT)/rtl/lib/*.sv))
export SDC_FILE = $(CLUSTER_ROOT)/constraints/rs_cluster_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# TILE
# The tile is a hard macro, a black box known by its abstract. Its RTL is left out, because
# read_slang turns the generate index of a black box's body into a parameter of every instance.
export ADDITIONAL_LEFS = $(CLUSTER_TILE_LEF)
export ADDITIONAL_LIBS = $(CLUSTER_TILE_LIB)

# SYNTHESIS
# Slow corner, LVT first so that flops and clock buffers are LVT. ABC maps for speed with its
# default script, since the area script doubles the SLVT share. SLVT stays in the libraries for
# timing repair, and cluster.mk keeps it out of mapping.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
