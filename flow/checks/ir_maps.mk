# IR MAPS
# Static drop of VDD and VSS over the cluster in functional and shift mode, with the tile's drop
# added to the top's at every cell. The shift runs are the shift check's own script.
IR_MAPS_OUT ?= build/ir_maps
IR_MAPS_TILE_DB ?= build/rs_tile/final.odb
IR_MAPS_CLUSTER_DB ?= build/rs_cluster/final.odb
IR_MAPS_TILE_SPEF ?= build/rs_tile/final.spef
IR_MAPS_CLUSTER_SPEF ?= build/rs_cluster/final.spef
IR_MAPS_TILE_NETLIST ?= build/rs_tile/final.v
IR_MAPS_CLUSTER_NETLIST ?= build/rs_cluster/final.v
IR_MAPS_RUN ?= final databases of build/
IR_MAPS_WORKLOAD ?= +test=workload +seed=1
IR_MAPS_BUMPS ?= flow/cluster/bump_sources.toml
IR_MAPS_TILE_PIN_LAYER := M6
IR_MAPS_PYTHON := $(or $(PYTHON_EXE),python3)

# The grid's heat map, which gives the top's drop at the tile pins, is only filled while the GUI
# runs, here off screen
IR_MAPS_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit -threads 2
IR_MAPS_SHIFT_TILE := $(IR_MAPS_OUT)/shift/tile
IR_MAPS_SHIFT_CLUSTER := $(IR_MAPS_OUT)/shift/cluster
IR_MAPS_FUNC_TILE := $(IR_MAPS_OUT)/func/tile
IR_MAPS_FUNC_CLUSTER := $(IR_MAPS_OUT)/func/cluster
IR_MAPS_ACTIVITY := $(IR_MAPS_OUT)/activity

.PHONY: ir-maps ir-maps-activity ir-maps-shift-tile ir-maps-shift-cluster ir-maps-func-tile ir-maps-func-cluster ir-maps-bad

# WORKLOAD ACTIVITY
# The workload run on the RTL, sampled over its power window, gives the rates of each level's flops
# and input ports in the final netlists
ir-maps-activity:
	@$(IR_MAPS_PYTHON) scripts/ir_map.py activity --netlist $(IR_MAPS_CLUSTER_NETLIST) --netlist $(IR_MAPS_TILE_NETLIST) \
	  --plusargs "$(IR_MAPS_WORKLOAD)" --work $(IR_MAPS_ACTIVITY)

# SHIFT MODE
# Each step waits for the one before, so that one OpenROAD run goes at a time
ir-maps-shift-tile: ir-maps-activity
	@$(MAKE) --no-print-directory check-ir-shift-tile SHIFT_IR_TILE_DB=$(IR_MAPS_TILE_DB) \
	  SHIFT_IR_TILE_SPEF=$(IR_MAPS_TILE_SPEF) SHIFT_IR_TILE_OUT=$(IR_MAPS_SHIFT_TILE)

ir-maps-shift-cluster: ir-maps-shift-tile
	@mkdir -p $(IR_MAPS_SHIFT_CLUSTER) && rm -f $(IR_MAPS_SHIFT_CLUSTER)/shift_ir.rpt $(IR_MAPS_SHIFT_CLUSTER)/tiles.rpt
	@IR_MAP_MODE=shift IR_MAP_TILE_PIN_LAYER=$(IR_MAPS_TILE_PIN_LAYER) \
	  SHIFT_IR_LEVEL=cluster SHIFT_IR_DB=$(IR_MAPS_CLUSTER_DB) SHIFT_IR_OUT=$(IR_MAPS_SHIFT_CLUSTER) \
	  SHIFT_IR_SDC="constraints/rs_cluster_shift.sdc constraints/rs_cluster_scan.sdc" \
	  SHIFT_IR_SPEF=$(IR_MAPS_CLUSTER_SPEF) SHIFT_IR_FLOPS="SDF*" \
	  SHIFT_IR_TILE_REPORT=$(IR_MAPS_SHIFT_TILE)/shift_ir.rpt SHIFT_IR_BUMPS=$(IR_MAPS_BUMPS) \
	  $(IR_MAPS_OPENROAD) scripts/ir_map.tcl > $(IR_MAPS_SHIFT_CLUSTER)/ir_map.log 2>&1 \
	  || { grep -E "Error|ERROR" $(IR_MAPS_SHIFT_CLUSTER)/ir_map.log; exit 1; }
	@test -s $(IR_MAPS_SHIFT_CLUSTER)/tiles.rpt || { echo "ir_map.tcl wrote no tile maps, see $(IR_MAPS_SHIFT_CLUSTER)/ir_map.log"; exit 1; }
	@$(IR_MAPS_PYTHON) scripts/shift_ir_total.py $(IR_MAPS_SHIFT_TILE)/shift_ir.rpt $(IR_MAPS_SHIFT_CLUSTER)/shift_ir.rpt \
	  --out $(IR_MAPS_SHIFT_CLUSTER)/shift_ir_total.rpt

# FUNCTIONAL MODE
# Fed at the source points that the shift runs wrote for the same databases
ir-maps-func-tile: ir-maps-shift-cluster
	@mkdir -p $(IR_MAPS_FUNC_TILE) && rm -f $(IR_MAPS_FUNC_TILE)/ir_map.rpt
	@IR_MAP_MODE=func IR_MAP_LEVEL=tile IR_MAP_DB=$(IR_MAPS_TILE_DB) IR_MAP_SPEF=$(IR_MAPS_TILE_SPEF) \
	  IR_MAP_SDC="constraints/rs_tile_func.sdc constraints/rs_tile_scan.sdc" \
	  IR_MAP_RATES="$(sort $(wildcard $(IR_MAPS_ACTIVITY)/u_tile_*.act))" \
	  IR_MAP_SOURCES=$(IR_MAPS_SHIFT_TILE) IR_MAP_OUT=$(IR_MAPS_FUNC_TILE) \
	  $(IR_MAPS_OPENROAD) scripts/ir_map.tcl > $(IR_MAPS_FUNC_TILE)/ir_map.log 2>&1 \
	  || { grep -E "Error|ERROR" $(IR_MAPS_FUNC_TILE)/ir_map.log; exit 1; }
	@cat $(IR_MAPS_FUNC_TILE)/tile_power.rpt $(IR_MAPS_FUNC_TILE)/ir_map.rpt

ir-maps-func-cluster: ir-maps-func-tile
	@mkdir -p $(IR_MAPS_FUNC_CLUSTER) && rm -f $(IR_MAPS_FUNC_CLUSTER)/ir_map.rpt $(IR_MAPS_FUNC_CLUSTER)/tiles.rpt
	@IR_MAP_MODE=func IR_MAP_LEVEL=cluster IR_MAP_DB=$(IR_MAPS_CLUSTER_DB) IR_MAP_SPEF=$(IR_MAPS_CLUSTER_SPEF) \
	  IR_MAP_SDC="constraints/rs_cluster_func.sdc constraints/rs_cluster_scan.sdc" \
	  IR_MAP_RATES=$(IR_MAPS_ACTIVITY)/cluster.act IR_MAP_TILE_POWER=$(IR_MAPS_FUNC_TILE)/tile_power.rpt \
	  IR_MAP_TILE_PIN_LAYER=$(IR_MAPS_TILE_PIN_LAYER) IR_MAP_SOURCES=$(IR_MAPS_SHIFT_CLUSTER) IR_MAP_OUT=$(IR_MAPS_FUNC_CLUSTER) \
	  $(IR_MAPS_OPENROAD) scripts/ir_map.tcl > $(IR_MAPS_FUNC_CLUSTER)/ir_map.log 2>&1 \
	  || { grep -E "Error|ERROR" $(IR_MAPS_FUNC_CLUSTER)/ir_map.log; exit 1; }
	@cat $(IR_MAPS_FUNC_CLUSTER)/ir_map.rpt

# PICTURES AND REPORT
ir-maps: ir-maps-func-cluster
	@$(IR_MAPS_PYTHON) scripts/ir_map.py maps --run "$(IR_MAPS_RUN)" --out $(IR_MAPS_OUT) \
	  --func-tile $(IR_MAPS_FUNC_TILE)/ir_map.rpt --func-cluster $(IR_MAPS_FUNC_CLUSTER)/ir_map.rpt \
	  --shift-tile $(IR_MAPS_SHIFT_TILE)/shift_ir.rpt --shift-cluster $(IR_MAPS_SHIFT_CLUSTER)/shift_ir.rpt

# BAD INPUTS
# A small written pair of runs that passes, the same with the top's VDD drop at 20 mV (2.9% as
# simulated, 3.6% at 1.25 times the power), and the same without the top's VSS voltages. The check
# must pass the first and fail the other two, each with its own message.
IR_MAPS_BAD := tests/cases/ir_maps_bad
IR_MAPS_BAD_OUT ?= build/ir_maps_bad
ir_maps_case = $(IR_MAPS_PYTHON) scripts/ir_map.py maps --run "written case $(1)" --out $(IR_MAPS_BAD_OUT)/$(1) \
  --func-tile $(IR_MAPS_BAD_OUT)/$(1)/tile/ir_map.rpt --func-cluster $(IR_MAPS_BAD_OUT)/$(1)/cluster/ir_map.rpt \
  --shift-tile $(IR_MAPS_BAD_OUT)/$(1)/tile/shift_ir.rpt --shift-cluster $(IR_MAPS_BAD_OUT)/$(1)/cluster/shift_ir.rpt \
  > $(IR_MAPS_BAD_OUT)/$(1).log 2>&1; echo $$? > $(IR_MAPS_BAD_OUT)/$(1).status

ir-maps-bad:
	@rm -rf $(IR_MAPS_BAD_OUT) && mkdir -p $(IR_MAPS_BAD_OUT)
	@for case in good over missing; do cp -r $(IR_MAPS_BAD)/good $(IR_MAPS_BAD_OUT)/$$case; done
	@cp $(IR_MAPS_BAD)/over_VDD.voltage.csv $(IR_MAPS_BAD_OUT)/over/cluster/VDD.voltage.csv
	@rm $(IR_MAPS_BAD_OUT)/missing/cluster/VSS.voltage.csv
	@$(call ir_maps_case,good); $(call ir_maps_case,over); $(call ir_maps_case,missing)
	@cat $(IR_MAPS_BAD_OUT)/good.log $(IR_MAPS_BAD_OUT)/over.log $(IR_MAPS_BAD_OUT)/missing.log
	@test "$$(cat $(IR_MAPS_BAD_OUT)/good.status)" = 0 || { echo "good: failed, a pass was expected"; exit 1; }
	@test "$$(cat $(IR_MAPS_BAD_OUT)/over.status)" = 1 && grep -q "^func  VDD .* FAIL$$" $(IR_MAPS_BAD_OUT)/over.log \
	  && grep -q "^shift VDD .* pass$$" $(IR_MAPS_BAD_OUT)/over.log \
	  || { echo "over: no functional VDD failure"; exit 1; }
	@test "$$(cat $(IR_MAPS_BAD_OUT)/missing.status)" = 2 && grep -q "ERROR .*cluster/VSS.voltage.csv: cannot read" $(IR_MAPS_BAD_OUT)/missing.log \
	  || { echo "missing: no error for the missing VSS voltages"; exit 1; }
	@echo "ir-maps-bad: the check passed the good case and failed both bad ones"
