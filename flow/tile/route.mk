# CLOCK TREE AND ROUTING STAGES
# These follow the placement stages of the Makefile and use its tile_stage pattern.
$(eval $(call tile_stage,cts,detail_place,-i flow/tile/clock_port.tcl))

# Hold and setup repair in shift mode, then again in func mode, on one database
$(STAMPS)/hold.stamp: $(STAMPS)/cts.stamp FORCE
	@$(STAGE) $@ -i $< -i flow/tile/hold.tcl -i constraints/rs_tile_shift.sdc $(TILE_COMMON) \
	  -o $(TILE)/hold.odb -o $(TILE)/reports/hold_func.txt -o $(TILE)/reports/hold_shift.txt \
	  -- sh -c "cp $(TILE)/cts.odb $(TILE)/hold.odb && \
	            TILE_MODE=shift $(OPENROAD) flow/tile/hold.tcl && \
	            TILE_MODE=func $(OPENROAD) flow/tile/hold.tcl"

.PHONY: tile-cts
tile-cts: $(STAMPS)/hold.stamp
	@cat $(TILE)/reports/cts_tree.txt $(TILE)/reports/hold_shift.txt $(TILE)/reports/hold_func.txt

$(eval $(call tile_stage,global_route,hold))
$(STAMPS)/detail_route.stamp: $(STAMPS)/global_route.stamp FORCE
	@$(STAGE) $@ -i $< -i flow/common/detail_route.tcl $(TILE_COMMON) -o $(TILE)/detail_route.odb \
	  -- env FLOW_LEVEL=tile FLOW_BUILD=$(TILE) $(OPENROAD) flow/common/detail_route.tcl

# Repair of slew and setup on the routed wires, with the changed nets routed again
$(STAMPS)/eco.stamp: $(STAMPS)/detail_route.stamp FORCE
	@$(STAGE) $@ -i $< -i flow/tile/eco.tcl -i flow/tile/eco_apply.tcl $(TILE_COMMON) \
	  -o $(TILE)/eco.odb -o $(TILE)/reports/eco.txt -o $(TILE)/eco_swaps.txt \
	  -- sh -c "$(OPENROAD) flow/tile/eco.tcl && $(OPENROAD) flow/tile/eco_apply.tcl"

# Nets whose pins see more than the slew limit are split by a buffer on the routed database, and
# only their nets are routed again
$(STAMPS)/eco_slew.stamp: $(STAMPS)/eco.stamp FORCE
	@$(STAGE) $@ -i $< -i flow/tile/eco_slew.tcl $(TILE_COMMON) \
	  -o $(TILE)/eco_slew.odb -o $(TILE)/reports/eco_slew.txt \
	  -- $(OPENROAD) flow/tile/eco_slew.tcl

# The last setup misses of the grant loop and the wake inputs, repaired by moved loads, a clone, a
# scan buffer, a pin swap, two resizes and one threshold swap on the routed database, with only
# their nets routed again. The database is timed before in func mode, and after in func and shift
# mode, and the router's checker runs over the routed area in strips. Two threads, pinned, for
# memory and so that the route repeats. Fill reads this stage's database since T13.
ECO_OPENROAD := openroad -no_init -exit -threads 2
$(STAMPS)/eco_setup.stamp: $(STAMPS)/eco_slew.stamp FORCE
	@$(STAGE) $@ -i $< -i flow/tile/eco_setup.tcl -i constraints/rs_tile_shift.sdc $(TILE_COMMON) \
	  -o $(TILE)/eco_setup.odb -o $(TILE)/eco_setup.spef -o $(TILE)/reports/eco_setup.txt \
	  -- sh -c "ECO_CHECK=before $(ECO_OPENROAD) flow/tile/eco_setup.tcl && \
	            $(ECO_OPENROAD) flow/tile/eco_setup.tcl && \
	            ECO_CHECK=func $(ECO_OPENROAD) flow/tile/eco_setup.tcl && \
	            ECO_CHECK=shift $(ECO_OPENROAD) flow/tile/eco_setup.tcl"

# Fill, then the final database, DEF and netlist
$(STAMPS)/fill.stamp: $(STAMPS)/eco_setup.stamp FORCE
	@$(STAGE) $@ -i $< -i flow/common/fill.tcl $(TILE_COMMON) \
	  -o $(TILE)/final.odb -o $(TILE)/final.def -o $(TILE)/final.v -o $(TILE)/final.spef \
	  -- env FLOW_LEVEL=tile FLOW_BUILD=$(TILE) FLOW_FILL_FROM=eco_setup $(OPENROAD) flow/common/fill.tcl

.PHONY: tile-route
tile-route: $(STAMPS)/fill.stamp
	@cat $(TILE)/reports/global_route.txt $(TILE)/reports/detail_route.txt $(TILE)/reports/final_func.txt

# GDS
# Streamed by KLayout from the final DEF, with the kit's cell layouts as instances
$(STAMPS)/gds.stamp: $(STAMPS)/fill.stamp FORCE
	@$(STAGE) $@ -i $< -i flow/tile/gds.py -o $(TILE)/final.gds \
	  -- $(PYTHON_EXE) flow/tile/gds.py $(TILE)/final.def $(TILE)/final.gds

.PHONY: tile-gds
tile-gds: $(STAMPS)/gds.stamp
	@ls -l $(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v $(TILE)/final.gds
