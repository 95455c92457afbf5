# CLUSTER BUILD
CLUSTER := build/rs_cluster
CLUSTER_STAMPS := $(CLUSTER)/stamps
CLUSTER_STAGE := scripts/stage.sh
CLUSTER_OPENROAD := openroad -no_init -exit -threads 4
export CLUSTER_BUILD := $(CLUSTER)

# Tile views from the tile's own build: up to the detailed route those of the tile's first repair
# stage (Makefile, ABSTRACT OF THE FIRST REPAIR STAGE), where the final abstract comes from the
# routed tile; from the repair stage on the final views (CLUSTER_ECO_TILE_VIEWS). Where the final
# abstract comes from an earlier stage, as in CI, every stage reads it.
CLUSTER_TILE_VIEWS ?= $(if $(filter fill,$(TILE_ABSTRACT_FROM)),build/rs_tile/early/abstract,build/rs_tile/abstract)
CLUSTER_TILE_VIEWS_STAMP := build/rs_tile/stamps/$(if $(filter fill,$(TILE_ABSTRACT_FROM)),abstract_early,abstract).stamp
export CLUSTER_TILE_ABSTRACT := $(CURDIR)/$(CLUSTER_TILE_VIEWS)/rs_tile.lef
export CLUSTER_TILE_LIB := $(CURDIR)/$(CLUSTER_TILE_VIEWS)/rs_tile_SS.lib
export CLUSTER_TILE_LIB_FF := $(CURDIR)/$(CLUSTER_TILE_VIEWS)/rs_tile_FF.lib
export CLUSTER_TILE_TREE := $(CURDIR)/$(CLUSTER_TILE_VIEWS)/rs_tile_tree

# The cluster's flow reads the tile's routing view: the abstract without its M6 obstructions,
# which the floorplan stage puts back over each tile as the cluster's own (route_view.py says why)
export CLUSTER_TILE_LEF := $(CURDIR)/$(CLUSTER)/views/rs_tile_route.lef
export CLUSTER_TILE_M6_OBS := $(CURDIR)/$(CLUSTER)/views/rs_tile_m6_obs.txt
CLUSTER_TILE_INPUTS := -i $(CLUSTER_TILE_LEF) -i $(CLUSTER_TILE_M6_OBS) -i $(CLUSTER_TILE_LIB) -i $(CLUSTER_TILE_LIB_FF)

$(CLUSTER_STAMPS)/route_view.stamp: $(CLUSTER_TILE_VIEWS_STAMP) FORCE
	@mkdir -p $(CLUSTER)/views
	@$(CLUSTER_STAGE) $@ -i $(CLUSTER_TILE_ABSTRACT) -i flow/cluster/route_view.py \
	  -o $(CLUSTER_TILE_LEF) -o $(CLUSTER_TILE_M6_OBS) \
	  -- python3 flow/cluster/route_view.py $(CLUSTER_TILE_ABSTRACT) $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_M6_OBS)

# SYNTHESIS
# The platform's list is repeated, because a list on the command line replaces it. DFFHQx4 has no
# scan twin, so flops map to DFFHQN, whose twins are SDFH. SLVT is left to timing repair: ABC took
# it for 31% of the top's cells, and without it gave the same cell count and area.
CLUSTER_ORFS_WORK := $(CURDIR)/$(CLUSTER)/orfs
CLUSTER_ORFS_RESULTS := $(CLUSTER_ORFS_WORK)/results/asap7/rs_cluster/base
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL
CLUSTER_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/cluster/config.mk \
                WORK_HOME=$(CLUSTER_ORFS_WORK) DONT_USE_CELLS='$(CLUSTER_DONT_USE)'
CLUSTER_RTL := $(sort $(wildcard rtl/top/*.sv rtl/lib/*.sv))

# The tile's views are built first (CLUSTER_TILE_VIEWS)
$(CLUSTER_STAMPS)/synth.stamp: $(CLUSTER_STAMPS)/route_view.stamp FORCE
	@$(CLUSTER_STAGE) $@ $(addprefix -i ,$(CLUSTER_RTL) flow/cluster/config.mk constraints/rs_cluster_func.sdc) \
	  $(CLUSTER_TILE_INPUTS) -s "CLUSTER_DONT_USE=$(CLUSTER_DONT_USE)" -o $(CLUSTER)/1_synth.v \
	  -- sh -c "$(CLUSTER_ORFS) clean_synth && $(CLUSTER_ORFS) synth && \
	            cp $(CLUSTER_ORFS_RESULTS)/1_2_yosys.v $(CLUSTER)/1_synth.v"

.PHONY: cluster-synth
cluster-synth: $(CLUSTER_STAMPS)/synth.stamp
	@grep -E "cells$$|Chip area" $(CLUSTER_ORFS_WORK)/reports/asap7/rs_cluster/base/synth_stat.txt | tail -n 2

# PLACEMENT STAGES
# Each stage reads the database of the stage before it and writes its own.
CLUSTER_COMMON := -i flow/cluster/load.tcl -i constraints/rs_cluster_func.sdc -i constraints/rs_cluster_scan.sdc \
                  $(CLUSTER_TILE_INPUTS)

define cluster_stage
$(CLUSTER_STAMPS)/$(1).stamp: $(CLUSTER_STAMPS)/$(2).stamp FORCE
	@$(CLUSTER_STAGE) $$@ -i $(CLUSTER_STAMPS)/$(2).stamp -i flow/cluster/$(1).tcl $(CLUSTER_COMMON) $(3) \
	  -o $(CLUSTER)/$(1).odb -- $(CLUSTER_OPENROAD) flow/cluster/$(1).tcl
endef

$(eval $(call cluster_stage,floorplan,synth,-i $(CLUSTER)/1_synth.v))
$(eval $(call cluster_stage,grid,floorplan))
$(eval $(call cluster_stage,pins,grid))
$(eval $(call cluster_stage,scan,pins))
$(eval $(call cluster_stage,global_place,scan))
$(eval $(call cluster_stage,grant,global_place))
$(eval $(call cluster_stage,stitch,grant,-i build/rs_tile/stitch.odb))
$(eval $(call cluster_stage,repair,stitch))
$(eval $(call cluster_stage,detail_place,repair))

$(CLUSTER_STAMPS)/report.stamp: $(CLUSTER_STAMPS)/detail_place.stamp FORCE
	@$(CLUSTER_STAGE) $@ -i $< -i flow/cluster/report.tcl $(CLUSTER_COMMON) \
	  -o $(CLUSTER)/reports/summary.txt -o $(CLUSTER)/reports/rs_cluster.png \
	  -- $(CLUSTER_OPENROAD) flow/cluster/report.tcl

.PHONY: cluster-place
cluster-place: $(CLUSTER_STAMPS)/report.stamp
	@cat $(CLUSTER)/reports/summary.txt

# CLOCK TREE AND HOLD
# The tree and func repair, then hold repair in shift mode and again in func mode on one database
$(eval $(call cluster_stage,cts,detail_place,-i $(CLUSTER_TILE_TREE)_SS.txt -i $(CLUSTER_TILE_TREE)_FF.txt -i flow/cluster/clock_groups.tcl))

$(CLUSTER_STAMPS)/hold.stamp: $(CLUSTER_STAMPS)/cts.stamp FORCE
	@$(CLUSTER_STAGE) $@ -i $< -i flow/cluster/hold.tcl -i constraints/rs_cluster_shift.sdc $(CLUSTER_COMMON) \
	  -o $(CLUSTER)/hold.odb -o $(CLUSTER)/reports/hold_func.txt -o $(CLUSTER)/reports/hold_shift.txt \
	  -- sh -c "cp $(CLUSTER)/cts.odb $(CLUSTER)/hold.odb && \
	            CLUSTER_MODE=shift $(CLUSTER_OPENROAD) flow/cluster/hold.tcl && \
	            CLUSTER_MODE=func $(CLUSTER_OPENROAD) flow/cluster/hold.tcl"

.PHONY: cluster-cts
cluster-cts: $(CLUSTER_STAMPS)/hold.stamp
	@cat $(CLUSTER)/reports/cts_func.txt $(CLUSTER)/reports/hold_shift.txt $(CLUSTER)/reports/hold_func.txt

# ROUTING
# CLUSTER_ROUTE_PASS = first keeps a global route that overflows, for a dirty first layout; the
# default, clean, stops on a large overflow. The detailed route stops after CLUSTER_ROUTE_END_ITER
# passes (flow/cluster/detail_route.tcl says why).
CLUSTER_ROUTE_PASS ?= clean
CLUSTER_ROUTE_END_ITER ?= 20
$(CLUSTER_STAMPS)/global_route.stamp: $(CLUSTER_STAMPS)/hold.stamp FORCE
	@$(CLUSTER_STAGE) $@ -i $< -i flow/cluster/global_route.tcl -i flow/cluster/clock_groups.tcl $(CLUSTER_COMMON) -s "CLUSTER_ROUTE_PASS=$(CLUSTER_ROUTE_PASS)" \
	  -o $(CLUSTER)/global_route.odb \
	  -- env CLUSTER_ROUTE_PASS=$(CLUSTER_ROUTE_PASS) $(CLUSTER_OPENROAD) flow/cluster/global_route.tcl
$(CLUSTER_STAMPS)/detail_route.stamp: $(CLUSTER_STAMPS)/global_route.stamp FORCE
	@$(CLUSTER_STAGE) $@ -i $< -i flow/cluster/detail_route.tcl $(CLUSTER_COMMON) \
	  -s "CLUSTER_ROUTE_END_ITER=$(CLUSTER_ROUTE_END_ITER)" -o $(CLUSTER)/detail_route.odb \
	  -- env CLUSTER_ROUTE_END_ITER=$(CLUSTER_ROUTE_END_ITER) $(CLUSTER_OPENROAD) flow/cluster/detail_route.tcl

# ECO
# First a route at the markers that the detailed route left (flow/cluster/eco_start.sh), then the
# clock tree's repeaters and leaf drivers, then its late leaves' delay buffers
# (flow/cluster/eco_tree.tcl), each routed among the frozen wires in a session of its own, then repair on those routed wires in one session, threshold swaps for setup in a session with the slow
# corner alone (flow/cluster/eco_slow.tcl says why), sizing for setup, slew and capacitance at the
# slow corner alone (eco_size.tcl), hold by threshold swaps with one corner and mode loaded each
# (eco_hold.tcl), clock slew at the typical corner alone (eco_clock.tcl), hold
# buffers on the scan hops at the fast corner alone in shift mode (eco_shift.tcl), and a route of
# only the changed nets in the next, with the router's checker over the die before and after, each
# time in a session of its own.
# CLUSTER_ECO_MOVES = swaps repairs setup by threshold swaps, which keep every wire; all adds
# sizing and buffering and routes the nets that they change (flow/cluster/eco.tcl says why swaps
# is the default). The stage times the top against the tile's final views (CLUSTER_ECO_TILE_VIEWS),
# newer than the views that the earlier stages were built with (CLUSTER_TILE_VIEWS, which must
# still name those), and first checks that both abstracts' LEFs are the same file.
CLUSTER_ECO_THREADS ?= 8
CLUSTER_ECO_MOVES ?= swaps
# CLUSTER_ECO_HOLD = 1 adds a hold repair by delay cells, and CLUSTER_ECO_MARKER_NETS = 1 routes again
# the nets that the detailed route's last markers name. Both are off: on run C32 together they left
# 24 markers after ten passes over 31 nets (shorts between the new delay cells' nets and frozen M2
# and M3 wires over them, and the marker nets at the tiles' edges), and the stage stopped.
CLUSTER_ECO_HOLD ?= 0
# CLUSTER_ECO_HOLD_SWAPS = 1 repairs hold at FF by slower threshold swaps, which keep every wire
CLUSTER_ECO_HOLD_SWAPS ?= 1
CLUSTER_ECO_MARKER_NETS ?= 0
# Rounds of the route at the detailed route's last markers and their neighbours, the stage's first
# step (flow/cluster/eco_start.sh)
CLUSTER_ROUTE_MARKER_ROUNDS ?= 3
CLUSTER_ECO_ROUTE_END_ITER ?= 10
# The later sessions, each on or off, all off by default: sizing for setup, slew and capacitance
# (eco_size.tcl), the clock-slew repair (eco_clock.tcl) and hold buffers on the scan hops in shift
# mode (eco_shift.tcl). With all three (run C36) setup after the route read -26.7 ps with -459 ps in
# all and hold -13.5 ps (C35's stage: -30.2 ps, -35.0 ps and +4.9 ps, two corners loaded), the 18
# moved leaf drivers having moved the clock arrivals; without the clock session (run C37) -26.3 ps,
# -383.9 ps in all and +4.9 ps, the 66 nets routed again for their M2 over changed cells among the
# worse. Both left one M3 sliver short at tile 5's pin row and new checker markers (10 and 8), and
# the stage stopped on them.
# Hold by threshold swaps with one corner and one mode loaded, as sign-off times them
# (flow/cluster/eco_hold.tcl says why), a session each, after the setup swaps at the slow corner
# alone; CORNER:MODE pairs, in order. Empty for none.
CLUSTER_ECO_HOLD_SESSIONS ?= FF:func FF:shift TT:func SS:func TT:shift SS:shift
# CLUSTER_ECO_HOLD_CELLS = 1 lets those sessions replace a buffer with ample setup slack on a path
# that the swaps cannot mend by the hold cell of its width, and route its nets again
CLUSTER_ECO_HOLD_CELLS ?= 1
# CLUSTER_ECO_HOLD_INPUTS = 1 lets them give a register input that still misses a hold buffer of
# its own beside the register (flow/cluster/eco_hold.tcl says where)
CLUSTER_ECO_HOLD_INPUTS ?= 1
CLUSTER_ECO_SIZE ?= 0
CLUSTER_ECO_CLOCK ?= 0
CLUSTER_ECO_SHIFT ?= 0
# The checker over the die after the ECO: at new markers the nets on both sides are routed again
# (flow/cluster/eco_marker_route.tcl) and the checker runs again, up to this many checks; new
# markers at the last one stop the stage
CLUSTER_ECO_MARKER_ROUNDS ?= 3
CLUSTER_ECO_TILE_VIEWS ?= build/rs_tile/abstract
CLUSTER_ECO_LIBS := $(CURDIR)/$(CLUSTER_ECO_TILE_VIEWS)/rs_tile_SS.lib $(CURDIR)/$(CLUSTER_ECO_TILE_VIEWS)/rs_tile_FF.lib \
                    $(CURDIR)/$(CLUSTER_ECO_TILE_VIEWS)/rs_tile_TT.lib
CLUSTER_ECO_ENV := env CLUSTER_ECO_THREADS=$(CLUSTER_ECO_THREADS) CLUSTER_ECO_MARKER_ROUNDS=$(CLUSTER_ECO_MARKER_ROUNDS) CLUSTER_ECO_MOVES=$(CLUSTER_ECO_MOVES) CLUSTER_ECO_HOLD=$(CLUSTER_ECO_HOLD) \
                   CLUSTER_ECO_HOLD_CELLS=$(CLUSTER_ECO_HOLD_CELLS) CLUSTER_ECO_HOLD_INPUTS=$(CLUSTER_ECO_HOLD_INPUTS) \
                   CLUSTER_ECO_HOLD_SWAPS=$(CLUSTER_ECO_HOLD_SWAPS) \
                   CLUSTER_ECO_MARKER_NETS=$(CLUSTER_ECO_MARKER_NETS) \
                   CLUSTER_ECO_ROUTE_END_ITER=$(CLUSTER_ECO_ROUTE_END_ITER) \
                   CLUSTER_ECO_SIZE=$(CLUSTER_ECO_SIZE) CLUSTER_ECO_CLOCK=$(CLUSTER_ECO_CLOCK) CLUSTER_ECO_SHIFT=$(CLUSTER_ECO_SHIFT) \
                   CLUSTER_TILE_LIB=$(word 1,$(CLUSTER_ECO_LIBS)) CLUSTER_TILE_LIB_FF=$(word 2,$(CLUSTER_ECO_LIBS)) \
                   CLUSTER_TILE_LIB_TT=$(word 3,$(CLUSTER_ECO_LIBS))
$(CLUSTER_STAMPS)/eco.stamp: $(CLUSTER_STAMPS)/detail_route.stamp build/rs_tile/stamps/abstract.stamp FORCE
	@cmp $(CLUSTER_TILE_ABSTRACT) $(CURDIR)/$(CLUSTER_ECO_TILE_VIEWS)/rs_tile.lef || \
	  { echo "eco: the tile's final LEF differs from the one that the top was built on"; exit 1; }
	@$(CLUSTER_STAGE) $@ -i $(CLUSTER_STAMPS)/detail_route.stamp -i flow/cluster/eco_tree.tcl -i flow/cluster/eco.tcl -i flow/cluster/eco_route.tcl -i flow/cluster/eco_common.tcl \
	  -i flow/cluster/eco_frozen_route.tcl -i flow/cluster/eco_markers.tcl -i flow/cluster/eco_marker_route.tcl -i flow/cluster/eco_start.sh -i flow/cluster/eco_slow.tcl \
	  -i flow/cluster/eco_hold.tcl -i flow/cluster/eco_size.tcl -i flow/cluster/eco_clock.tcl -i flow/cluster/eco_shift.tcl \
	  -i flow/cluster/clock_groups.tcl $(CLUSTER_COMMON) $(addprefix -i ,$(CLUSTER_ECO_LIBS)) \
	  -s "CLUSTER_ECO_MOVES=$(CLUSTER_ECO_MOVES)" -s "CLUSTER_ECO_HOLD_SWAPS=$(CLUSTER_ECO_HOLD_SWAPS)" -s "CLUSTER_ECO_ROUTE_END_ITER=$(CLUSTER_ECO_ROUTE_END_ITER)" -s "CLUSTER_ECO_SIZE=$(CLUSTER_ECO_SIZE) CLUSTER_ECO_CLOCK=$(CLUSTER_ECO_CLOCK) CLUSTER_ECO_SHIFT=$(CLUSTER_ECO_SHIFT)" \
	  -s "CLUSTER_ECO_HOLD_SESSIONS=$(CLUSTER_ECO_HOLD_SESSIONS) CLUSTER_ECO_HOLD_CELLS=$(CLUSTER_ECO_HOLD_CELLS) CLUSTER_ECO_HOLD_INPUTS=$(CLUSTER_ECO_HOLD_INPUTS)" \
	  -s "CLUSTER_ECO_MARKER_ROUNDS=$(CLUSTER_ECO_MARKER_ROUNDS) CLUSTER_ROUTE_MARKER_ROUNDS=$(CLUSTER_ROUTE_MARKER_ROUNDS)" \
	  -o $(CLUSTER)/eco.odb -o $(CLUSTER)/reports/eco.txt \
	  -- sh -c "rm -f $(CLUSTER)/reports/eco.txt && \
	            $(CLUSTER_ECO_ENV) CLUSTER_ROUTE_MARKER_ROUNDS=$(CLUSTER_ROUTE_MARKER_ROUNDS) flow/cluster/eco_start.sh $(CLUSTER_OPENROAD) && \
	            $(CLUSTER_ECO_ENV) CLUSTER_ECO_MARKERS=before $(CLUSTER_OPENROAD) flow/cluster/eco_markers.tcl && \
	            for pass in moves delays; do \
	              $(CLUSTER_ECO_ENV) CLUSTER_ECO_TREE_PASS=\$$pass $(CLUSTER_OPENROAD) flow/cluster/eco_tree.tcl && \
	              $(CLUSTER_ECO_ENV) $(CLUSTER_OPENROAD) flow/cluster/eco_route.tcl && \
	              mv $(CLUSTER)/eco.odb $(CLUSTER)/eco_tree.odb && \
	              { test ! -f $(CLUSTER)/reports/eco_route_drc.rpt || \
	                mv $(CLUSTER)/reports/eco_route_drc.rpt $(CLUSTER)/reports/eco_tree_\$${pass}_route_drc.rpt; } || exit 1; \
	            done && \
	            $(CLUSTER_ECO_ENV) $(CLUSTER_OPENROAD) flow/cluster/eco.tcl && \
	            $(CLUSTER_ECO_ENV) $(CLUSTER_OPENROAD) flow/cluster/eco_slow.tcl && \
	            for session in $(CLUSTER_ECO_HOLD_SESSIONS); do \
	              $(CLUSTER_ECO_ENV) CLUSTER_HOLD_CORNER=\$${session%%:*} CLUSTER_HOLD_MODE=\$${session#*:} \
	                $(CLUSTER_OPENROAD) flow/cluster/eco_hold.tcl || exit 1; \
	            done && \
	            $(CLUSTER_ECO_ENV) $(CLUSTER_OPENROAD) flow/cluster/eco_size.tcl && \
	            $(CLUSTER_ECO_ENV) $(CLUSTER_OPENROAD) flow/cluster/eco_clock.tcl && \
	            $(CLUSTER_ECO_ENV) $(CLUSTER_OPENROAD) flow/cluster/eco_shift.tcl && \
	            $(CLUSTER_ECO_ENV) $(CLUSTER_OPENROAD) flow/cluster/eco_route.tcl && \
	            for round in \$$(seq 1 $(CLUSTER_ECO_MARKER_ROUNDS)); do \
	              $(CLUSTER_ECO_ENV) CLUSTER_ECO_MARKERS=after CLUSTER_ECO_MARKER_ROUND=\$$round \
	                $(CLUSTER_OPENROAD) flow/cluster/eco_markers.tcl || exit 1; \
	              test -s $(CLUSTER)/eco_new_markers.txt || break; \
	              $(CLUSTER_ECO_ENV) CLUSTER_MARKER_FROM=checker $(CLUSTER_OPENROAD) flow/cluster/eco_marker_route.tcl || exit 1; \
	            done"

# The repair stage's marker check on a bad case: the ECO's database with one M3 wire added across
# the spine's wires (tests/cases/eco_markers_bad.tcl) must stop the check with new markers
ECO_MARKERS_BAD := $(CLUSTER)/eco_markers_bad
.PHONY: check-eco-markers-bad
check-eco-markers-bad: $(CLUSTER_STAMPS)/eco.stamp
	rm -rf $(ECO_MARKERS_BAD) && mkdir -p $(ECO_MARKERS_BAD)/reports
	cp $(CLUSTER)/reports/eco_drc_before.rpt $(ECO_MARKERS_BAD)/reports/
	ECO_MARKERS_BAD_IN=$(CLUSTER)/eco.odb ECO_MARKERS_BAD_OUT=$(ECO_MARKERS_BAD)/eco.odb \
	  $(CLUSTER_OPENROAD) tests/cases/eco_markers_bad.tcl
	! env CLUSTER_BUILD=$(ECO_MARKERS_BAD) CLUSTER_ECO_THREADS=$(CLUSTER_ECO_THREADS) CLUSTER_ECO_MARKERS=after \
	  CLUSTER_ECO_MARKER_ROUND=1 CLUSTER_ECO_MARKER_ROUNDS=1 \
	  $(CLUSTER_OPENROAD) flow/cluster/eco_markers.tcl > $(ECO_MARKERS_BAD)/markers.log 2>&1
	grep -E "The ECO left [1-9][0-9]* new markers" $(ECO_MARKERS_BAD)/markers.log
	grep "^Checker markers" $(ECO_MARKERS_BAD)/reports/eco.txt
	@echo "check-eco-markers-bad: the added wire's shorts stop the check, as they must"

# Fill, then the final database, DEF, netlist and parasitics
$(CLUSTER_STAMPS)/fill.stamp: $(CLUSTER_STAMPS)/eco.stamp FORCE
	@$(CLUSTER_STAGE) $@ -i $< -i flow/common/fill.tcl $(CLUSTER_COMMON) $(addprefix -i ,$(CLUSTER_ECO_LIBS)) \
	  -o $(CLUSTER)/final.odb -o $(CLUSTER)/final.def -o $(CLUSTER)/final.v -o $(CLUSTER)/final.spef \
	  -- $(CLUSTER_ECO_ENV) FLOW_LEVEL=cluster FLOW_BUILD=$(CLUSTER) FLOW_FILL_FROM=eco $(CLUSTER_OPENROAD) flow/common/fill.tcl

.PHONY: cluster-route
cluster-route: $(CLUSTER_STAMPS)/fill.stamp
	@cat $(CLUSTER)/reports/global_route.txt $(CLUSTER)/reports/detail_route.txt $(CLUSTER)/reports/eco.txt \
	  $(CLUSTER)/reports/final_func.txt

# GDS
# Streamed by KLayout from the final DEF, with the kit's cell layouts and the tile's own GDS
$(CLUSTER_STAMPS)/gds.stamp: $(CLUSTER_STAMPS)/fill.stamp build/rs_tile/stamps/gds.stamp FORCE
	@$(CLUSTER_STAGE) $@ -i $< -i flow/cluster/gds.py -i build/rs_tile/final.gds -o $(CLUSTER)/final.gds \
	  -- $(PYTHON_EXE) flow/cluster/gds.py $(CLUSTER)/final.def build/rs_tile/final.gds $(CLUSTER)/final.gds

.PHONY: cluster-gds
cluster-gds: $(CLUSTER_STAMPS)/gds.stamp
	@ls -l $(CLUSTER)/final.odb $(CLUSTER)/final.def $(CLUSTER)/final.v $(CLUSTER)/final.gds

# PICTURE
# The routed cluster for runs/, drawn from the final DEF with the tile's abstract
.PHONY: cluster-picture
cluster-picture: $(CLUSTER_STAMPS)/fill.stamp
	$(PYTHON_EXE) flow/cluster/image.py $(CLUSTER)/final.def $(CLUSTER_TILE_ABSTRACT) runs/rs_cluster_routed.png

# CONGESTION PICTURES
# Global-route usage of M3 to M7 and placement density for runs/. The heat maps fill only in a GUI
# session, so OpenROAD runs with its GUI on an offscreen display, and a script error leaves it open
# until the time-out.
CONGESTION_DB ?= $(CLUSTER)/global_route.odb
CONGESTION_RUN ?= run
.PHONY: cluster-congestion-picture
cluster-congestion-picture:
	@test -s $(CONGESTION_DB) || { echo "cluster-congestion-picture: $(CONGESTION_DB) is missing"; exit 1; }
	@rm -rf $(CLUSTER)/congestion
	CONGESTION_DB=$(CONGESTION_DB) CONGESTION_OUT=$(CLUSTER)/congestion QT_QPA_PLATFORM=offscreen \
	  timeout 1800 openroad -gui -no_init -threads 4 flow/cluster/congestion.tcl > $(CLUSTER)/congestion.log 2>&1
	$(PYTHON_EXE) flow/cluster/heatmap.py $(CLUSTER)/congestion $(CONGESTION_RUN) \
	  runs/rs_cluster_congestion.png runs/rs_cluster_density.png

# BUMPS
# The sign-off supply sources are generated from the grid and committed with their generator
.PHONY: cluster-bumps
cluster-bumps: $(CLUSTER_STAMPS)/grid.stamp
	$(CLUSTER_OPENROAD) scripts/cluster_bumps.tcl

# FLAT TIMING
# Both levels' placed netlists, eight tile copies, estimated wire parasitics
$(CLUSTER_STAMPS)/flat_timing.stamp: $(CLUSTER_STAMPS)/detail_place.stamp FORCE
	@$(CLUSTER_STAGE) $@ -i $< -i flow/cluster/flat_views.tcl -i flow/cluster/flat_timing.tcl \
	  -i build/rs_tile/detail_place.odb $(CLUSTER_COMMON) -o $(CLUSTER)/reports/flat_timing.rpt \
	  -- sh -c "FLAT_LEVEL=rs_tile $(CLUSTER_OPENROAD) flow/cluster/flat_views.tcl && \
	            FLAT_LEVEL=rs_cluster $(CLUSTER_OPENROAD) flow/cluster/flat_views.tcl && \
	            mkdir -p $(CLUSTER)/reports && sta -no_init -exit -threads 4 flow/cluster/flat_timing.tcl < /dev/null"

.PHONY: cluster-flat-timing
cluster-flat-timing: $(CLUSTER_STAMPS)/flat_timing.stamp
	@grep -E "^(grant|issue)" $(CLUSTER)/reports/flat_timing.rpt

# CI
# Synthesis and the flow through global placement, the grant trunks and scan stitching, then the
# setup checks
$(CLUSTER_STAMPS)/ci_checks.stamp: $(CLUSTER_STAMPS)/stitch.stamp FORCE
	@$(CLUSTER_STAGE) $@ -i $< -i flow/cluster/ci_checks.tcl -i constraints/rs_cluster_shift.sdc $(CLUSTER_COMMON) \
	  -o $(CLUSTER)/reports/ci_checks_func.rpt -o $(CLUSTER)/reports/ci_checks_shift.rpt \
	  -- sh -c "CLUSTER_MODE=func $(CLUSTER_OPENROAD) flow/cluster/ci_checks.tcl && \
	            CLUSTER_MODE=shift $(CLUSTER_OPENROAD) flow/cluster/ci_checks.tcl"

.PHONY: ci-cluster
ci-cluster: $(CLUSTER_STAMPS)/ci_checks.stamp
	@cat $(CLUSTER)/reports/ci_checks_func.rpt $(CLUSTER)/reports/ci_checks_shift.rpt

# FLOORPLAN TARGETS
# Both levels' placed databases and flow settings against the plan's floorplan and scan targets
.PHONY: check-floorplan check-floorplan-bad
CHECK_STAGE ?= detail_place
stage_db = $(if $(filter fill,$(1)),final,$(1)).odb
CHECK_CLUSTER_STAGE ?= $(CHECK_STAGE)

check-floorplan: $(CLUSTER_STAMPS)/$(CHECK_CLUSTER_STAGE).stamp build/rs_tile/stamps/$(CHECK_STAGE).stamp
	@CHECK_LEVEL=rs_tile CHECK_DB=build/rs_tile/$(call stage_db,$(CHECK_STAGE)) $(CLUSTER_OPENROAD) scripts/check_floorplan.tcl \
	  > $(CLUSTER)/check_floorplan_tile.log 2>&1; tile=$$?; \
	  CHECK_LEVEL=rs_cluster CHECK_DB=$(CLUSTER)/$(call stage_db,$(CHECK_CLUSTER_STAGE)) $(CLUSTER_OPENROAD) scripts/check_floorplan.tcl \
	  > $(CLUSTER)/check_floorplan_cluster.log 2>&1; cluster=$$?; \
	  grep -h "check_floorplan\|Error" $(CLUSTER)/check_floorplan_tile.log $(CLUSTER)/check_floorplan_cluster.log; \
	  test $$tile -eq 0 && test $$cluster -eq 0

# A cluster floorplan with the south row mirrored, a tile moved off its row and a dispatch pin on
# the south edge, and a tile whose logic alone fills 83.5% of its core beside fill, decap and taps,
# with scan chain 3 cut after two flops. The tile's other chains pass through buffers, inverters
# and delay cells beside functional loads, and must be traced whole. The check must fail on both,
# so this target passes only when it does.
check-floorplan-bad:
	@mkdir -p $(CLUSTER); \
	CHECK_LEVEL=rs_cluster CHECK_DB=tests/cases/floorplan_bad/rs_cluster.def \
	  $(CLUSTER_OPENROAD) scripts/check_floorplan.tcl > $(CLUSTER)/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep "check_floorplan" $(CLUSTER)/check_floorplan_bad.log; \
	  test $$status -ne 0 && grep -q "u_tile_4 is MX, planned R0" $(CLUSTER)/check_floorplan_bad.log && \
	  grep -q "u_tile_5 is not in the south row" $(CLUSTER)/check_floorplan_bad.log && \
	  grep -q "disp_valid\[0\] is on south M7" $(CLUSTER)/check_floorplan_bad.log
	@CHECK_LEVEL=rs_tile CHECK_DB=tests/cases/floorplan_bad_tile/rs_tile.def \
	  $(CLUSTER_OPENROAD) scripts/check_floorplan.tcl > $(CLUSTER)/check_floorplan_bad_tile.log 2>&1; \
	  status=$$?; grep "check_floorplan" $(CLUSTER)/check_floorplan_bad_tile.log; \
	  test $$status -ne 0 && grep -q "Placed utilization 83.5%" $(CLUSTER)/check_floorplan_bad_tile.log && \
	  grep -q "chains 0 4 1 4 2 4 3 2$$" $(CLUSTER)/check_floorplan_bad_tile.log && \
	  grep -q "Scan chain 3 stops after 2 flops" $(CLUSTER)/check_floorplan_bad_tile.log && \
	  grep -q "2 scan flops on no chain" $(CLUSTER)/check_floorplan_bad_tile.log

# The CI checks on a broken copy of the placed design: each of the four kinds of failure must show
.PHONY: ci-cluster-bad
ci-cluster-bad: $(CLUSTER_STAMPS)/stitch.stamp
	@CLUSTER_MODE=func CLUSTER_CI_CASE=tests/cases/ci_cluster_bad.tcl $(CLUSTER_OPENROAD) flow/cluster/ci_checks.tcl \
	  > $(CLUSTER)/ci_checks_bad.log 2>&1; status=$$?; cat $(CLUSTER)/reports/ci_checks_func_case.rpt; \
	  test $$status -ne 0 && grep -q "matches nothing" $(CLUSTER)/reports/ci_checks_func_case.rpt && \
	  grep -q "issue_valid\\[0\\] has no output delay" $(CLUSTER)/reports/ci_checks_func_case.rpt && \
	  grep -q "u_tile_5 is off the site grid" $(CLUSTER)/reports/ci_checks_func_case.rpt && \
	  grep -q "VSS is not connected" $(CLUSTER)/reports/ci_checks_func_case.rpt

# FLAT TIMING OF THE FINAL LEVELS
# Both levels' hand-off views, in each mode at each corner, one session each
.PHONY: cluster-flat-final
cluster-flat-final: views
	@mkdir -p $(CLUSTER)/reports; status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  FLAT_VIEWS=$(VIEWS_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_init -exit -threads 2 flow/cluster/flat_final.tcl \
	    < /dev/null > $(CLUSTER)/flat_final_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h "^flat \|Error" $(CLUSTER)/flat_final_$${mode}_$$corner.log || status=1; \
	done; done; \
	grep -h "worst" $(CLUSTER)/reports/flat_final_func_*.rpt; exit $$status

# A gated flop with scan enable held high, as the hand-off constraints hold it in shift mode, and a
# port with no output delay must fail the flat session's checks; the freed session must pass
FLAT_BAD := tests/cases/flat_shift_bad
.PHONY: cluster-flat-final-bad
cluster-flat-final-bad:
	@mkdir -p $(CLUSTER); \
	run_case() { FLAT_CASE_SDC=$$1 FLAT_CASE_FREE=$$2 sta -no_init -exit -threads 1 $(FLAT_BAD)/run.tcl \
	  < /dev/null > $(CLUSTER)/flat_bad_$$3.log 2>&1; }; \
	run_case gated_shift.sdc 0 held; held=$$?; \
	run_case no_output_delay.sdc 1 open; open=$$?; \
	run_case gated_shift.sdc 1 free; free=$$?; \
	grep -h "^flat\|Error" $(CLUSTER)/flat_bad_held.log $(CLUSTER)/flat_bad_open.log $(CLUSTER)/flat_bad_free.log; \
	test $$held -ne 0 && grep -q "1 of 3 registers launch on no clock, first u_gated" $(CLUSTER)/flat_bad_held.log && \
	test $$open -ne 0 && grep -q "1 unconstrained endpoints, first scan_out" $(CLUSTER)/flat_bad_open.log && \
	test $$free -eq 0 && grep -q "flat case clean" $(CLUSTER)/flat_bad_free.log
