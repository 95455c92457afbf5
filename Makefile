FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci signoff
all: tile-gds tile-abstract cluster-gds

# The CI run, which .ci/run calls
ci:
	scripts/ci.sh

# Both levels to GDS, the sign-off command on each, and our own checks
signoff:
	scripts/signoff.sh

# The tile stage whose layout gives the final abstract: the top's flow and the views read it
TILE_ABSTRACT_FROM ?= fill

-include flow/cluster/cluster.mk
-include flow/checks/*.mk
-include flow/views/*.mk

# TILE BUILD
TILE := build/rs_tile
STAMPS := $(TILE)/stamps
STAGE := scripts/stage.sh
OPENROAD := openroad -no_init -exit -threads 6
export TILE_BUILD := $(TILE)

# An estimate of the cell area stands in for the netlist's own only where it is given here
TILE_CELL_AREA ?=

# SYNTHESIS
# The platform's own list is repeated, because a list on the command line replaces it. DFFHQx4
# has no scan twin, so flops map to DFFHQN, whose twins are SDFH.
ORFS_WORK := $(CURDIR)/$(TILE)/orfs
export ORFS_RESULTS := $(ORFS_WORK)/results/asap7/rs_tile/base
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
        WORK_HOME=$(ORFS_WORK) DONT_USE_CELLS='$(TILE_DONT_USE)'
TILE_RTL := $(sort $(wildcard rtl/tile/*.sv rtl/lib/*.sv))

$(STAMPS)/synth.stamp: FORCE
	@$(STAGE) $@ $(addprefix -i ,$(TILE_RTL) flow/tile/config.mk constraints/rs_tile_func.sdc) \
	  -s "TILE_DONT_USE=$(TILE_DONT_USE)" -o $(ORFS_RESULTS)/1_synth.odb \
	  -- sh -c "$(ORFS) clean_synth && $(ORFS) synth"

.PHONY: tile-synth
tile-synth: $(STAMPS)/synth.stamp
	@grep -E "cells$$|Chip area" $(ORFS_WORK)/reports/asap7/rs_tile/base/synth_stat.txt | tail -n 2

# PLACEMENT STAGES
# Each stage reads the database of the stage before it and writes its own.
TILE_COMMON := -i flow/tile/load.tcl -i constraints/rs_tile_func.sdc -i constraints/rs_tile_scan.sdc

define tile_stage
$(STAMPS)/$(1).stamp: $(STAMPS)/$(2).stamp FORCE
	@$(STAGE) $$@ -i $(STAMPS)/$(2).stamp -i flow/tile/$(1).tcl $(TILE_COMMON) $(3) \
	  -o $(TILE)/$(1).odb -- $(OPENROAD) flow/tile/$(1).tcl
endef

$(eval $(call tile_stage,floorplan,synth,-s TILE_CELL_AREA=$(TILE_CELL_AREA)))
$(eval $(call tile_stage,pins,floorplan))
$(eval $(call tile_stage,grid,pins))
$(eval $(call tile_stage,scan,grid))
$(eval $(call tile_stage,taps,scan))
$(eval $(call tile_stage,global_place,taps))
$(eval $(call tile_stage,stitch,global_place,-i flow/tile/clock_port.tcl))
$(eval $(call tile_stage,repair,stitch))
$(eval $(call tile_stage,detail_place,repair))
-include flow/tile/route.mk

$(STAMPS)/report.stamp: $(STAMPS)/detail_place.stamp FORCE
	@$(STAGE) $@ -i $< -i flow/tile/report.tcl -i flow/tile/image.py $(TILE_COMMON) \
	  -o $(TILE)/reports/timing.rpt -o $(TILE)/reports/rs_tile.png -- $(OPENROAD) flow/tile/report.tcl

.PHONY: tile-place
tile-place: $(STAMPS)/report.stamp
	@cat $(TILE)/reports/summary.txt

# ABSTRACT
# From the routed tile by default (TILE_ABSTRACT_FROM, set above). CI takes it from the stitched
# placement, and the first abstract came from the power grid stage.
TILE_ABSTRACT := $(TILE)/abstract
export TILE_ABSTRACT_DB := $(TILE)/$(call stage_db,$(TILE_ABSTRACT_FROM))

$(STAMPS)/abstract.stamp: $(STAMPS)/$(TILE_ABSTRACT_FROM).stamp FORCE
	@$(STAGE) $@ -i $< -i flow/tile/abstract_lef.tcl -i flow/tile/abstract_lib.tcl -i flow/common/model_checks.tcl -i flow/tile/clock_port.tcl $(TILE_COMMON) \
	  -s TILE_ABSTRACT_FROM=$(TILE_ABSTRACT_FROM) \
	  -o $(TILE_ABSTRACT)/rs_tile.lef -o $(TILE_ABSTRACT)/rs_tile_SS.lib -o $(TILE_ABSTRACT)/rs_tile_TT.lib -o $(TILE_ABSTRACT)/rs_tile_FF.lib \
	  -o $(TILE_ABSTRACT)/rs_tile_tree_SS.txt -o $(TILE_ABSTRACT)/rs_tile_tree_FF.txt \
	  -- sh -c "$(OPENROAD) flow/tile/abstract_lef.tcl && \
	            TILE_CORNER=SS $(OPENROAD) flow/tile/abstract_lib.tcl && \
	            TILE_CORNER=TT $(OPENROAD) flow/tile/abstract_lib.tcl && \
	            TILE_CORNER=FF $(OPENROAD) flow/tile/abstract_lib.tcl"

.PHONY: tile-abstract tile-abstract-early
tile-abstract: $(STAMPS)/abstract.stamp

tile-abstract-early:
	@$(MAKE) --no-print-directory tile-abstract TILE_ABSTRACT_FROM=grid

# ABSTRACT OF THE FIRST REPAIR STAGE
# The top's stages up to its detailed route are built on the views of the tile's first repair
# stage (its routed layout with its threshold swaps), and the top's repair stage, fill, views and
# sign-off on the final views (flow/cluster/cluster.mk). The top then waits for the tile's routed
# layout and no longer for its slew and setup stages, about three hours on this project's
# machines, which change the tile's pins and obstructions in nothing (the LEF is written from the
# floorplan's pins, straps and reserved bands, and the repair stage checks that both LEFs are the
# same) and its timing by a few picoseconds. The same scripts write it, into a folder of its own.
TILE_EARLY_FROM ?= eco
TILE_EARLY := $(TILE)/early
$(STAMPS)/abstract_early.stamp: $(STAMPS)/$(TILE_EARLY_FROM).stamp FORCE
	@mkdir -p $(TILE_EARLY)/reports
	@$(STAGE) $@ -i $< -i flow/tile/abstract_lef.tcl -i flow/tile/abstract_lib.tcl -i flow/common/model_checks.tcl -i flow/tile/clock_port.tcl $(TILE_COMMON) \
	  -s TILE_EARLY_FROM=$(TILE_EARLY_FROM) \
	  -o $(TILE_EARLY)/abstract/rs_tile.lef -o $(TILE_EARLY)/abstract/rs_tile_SS.lib -o $(TILE_EARLY)/abstract/rs_tile_TT.lib -o $(TILE_EARLY)/abstract/rs_tile_FF.lib \
	  -o $(TILE_EARLY)/abstract/rs_tile_tree_SS.txt -o $(TILE_EARLY)/abstract/rs_tile_tree_FF.txt \
	  -- env TILE_BUILD=$(TILE_EARLY) TILE_ABSTRACT_DB=$(TILE)/$(call stage_db,$(TILE_EARLY_FROM)) sh -c "$(OPENROAD) flow/tile/abstract_lef.tcl && \
	            TILE_CORNER=SS $(OPENROAD) flow/tile/abstract_lib.tcl && \
	            TILE_CORNER=TT $(OPENROAD) flow/tile/abstract_lib.tcl && \
	            TILE_CORNER=FF $(OPENROAD) flow/tile/abstract_lib.tcl"

# CI
# Synthesis and the tile flow through global placement and scan stitching, then the setup checks
$(STAMPS)/ci_checks.stamp: $(STAMPS)/stitch.stamp FORCE
	@$(STAGE) $@ -i $< -i flow/tile/ci_checks.tcl -i constraints/rs_tile_shift.sdc $(TILE_COMMON) \
	  -o $(TILE)/reports/ci_checks_func.rpt -o $(TILE)/reports/ci_checks_shift.rpt \
	  -- sh -c "TILE_MODE=func $(OPENROAD) flow/tile/ci_checks.tcl && \
	            TILE_MODE=shift $(OPENROAD) flow/tile/ci_checks.tcl"

.PHONY: ci-tile
ci-tile: $(STAMPS)/ci_checks.stamp
	@cat $(TILE)/reports/ci_checks_func.rpt $(TILE)/reports/ci_checks_shift.rpt

.PHONY: FORCE
FORCE:
