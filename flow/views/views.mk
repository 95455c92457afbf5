# HAND-OFF VIEWS
# Both levels' views are written from their final layouts. VIEWS_TILE and VIEWS_CLUSTER may name
# other final builds, which are then taken as they stand; the default builds are made first.
VIEWS_TILE ?= build/rs_tile
VIEWS_CLUSTER ?= build/rs_cluster
VIEWS_TILE_ABSTRACT ?= $(VIEWS_TILE)/abstract
VIEWS_DIR ?= build/views
VIEWS_STAMPS := $(VIEWS_DIR)/stamps
VIEWS_STAGE := scripts/stage.sh
VIEWS_THREADS ?= 2
VIEWS_OPENROAD := openroad -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_CHECK := tclsh flow/views/check.tcl
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_BUILT := $(if $(filter build/rs_tile,$(VIEWS_TILE)),build/rs_tile/stamps/gds.stamp build/rs_tile/stamps/abstract.stamp) \
               $(if $(filter build/rs_cluster,$(VIEWS_CLUSTER)),build/rs_cluster/stamps/gds.stamp)
views_file = $(VIEWS_DIR)/$(1)/$(2)
views_stamp = $(VIEWS_STAMPS)/$(1).stamp

# COPIES
# Level, source, view
define views_copy
$(call views_stamp,$(3)): $(VIEWS_BUILT) FORCE
	@mkdir -p $(VIEWS_DIR)/$(1)
	@$(VIEWS_STAGE) $$@ -i $(2) -i flow/views/check.tcl -o $(call views_file,$(1),$(3)) \
	  -- sh -c "install -m 644 $(2) $(call views_file,$(1),$(3)) && $(VIEWS_CHECK) $(call views_file,$(1),$(3))"
endef

# OPENROAD RUNS
# Level, view, script, settings, inputs. Each view is checked as soon as it is written.
define views_run
$(call views_stamp,$(2)): $(VIEWS_BUILT) $(foreach view,$(filter $(VIEWS_DIR)/%,$(5)),$(call views_stamp,$(notdir $(view)))) FORCE
	@mkdir -p $(VIEWS_DIR)/$(1)
	@$(VIEWS_STAGE) $$@ $(addprefix -i ,$(5) flow/views/$(3) flow/views/check.tcl) \
	  -s VIEWS_DIR=$(VIEWS_DIR) -s VIEWS_THREADS=$(VIEWS_THREADS) -s VIEWS_LEVEL=$(1) $(addprefix -s ,$(4)) \
	  -o $(call views_file,$(1),$(2)) \
	  -- sh -c "$(VIEWS_OPENROAD) flow/views/$(3) && $(VIEWS_CHECK) $(call views_file,$(1),$(2))"
endef

# TILE
# The LEF is the abstract from which the top's routing view was made. The Liberty views are those
# that the top was built and signed off with, each written with one corner loaded
# (flow/tile/abstract_lib.tcl).
$(eval $(call views_copy,rs_tile,$(VIEWS_TILE)/final.gds,rs_tile.gds))
$(eval $(call views_copy,rs_tile,$(VIEWS_TILE_ABSTRACT)/rs_tile.lef,rs_tile.lef))
$(eval $(call views_copy,rs_tile,$(VIEWS_TILE)/final.v,rs_tile.v))
$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_copy,rs_tile,$(VIEWS_TILE_ABSTRACT)/rs_tile_$(corner).lib,rs_tile_$(corner).lib)) \
  $(eval $(call views_run,rs_tile,rs_tile_$(corner).spef,spef.tcl,VIEWS_DB=$(VIEWS_TILE)/final.odb VIEWS_CORNER=$(corner),\
    $(VIEWS_TILE)/final.odb)))
$(foreach mode,$(VIEWS_MODES),\
  $(eval $(call views_run,rs_tile,rs_tile_$(mode).sdc,sdc.tcl,VIEWS_DB=$(VIEWS_TILE)/final.odb VIEWS_MODE=$(mode),\
    $(VIEWS_TILE)/final.odb flow/views/load.tcl constraints/rs_tile_$(mode).sdc constraints/rs_tile_scan.sdc \
    $(call views_file,rs_tile,rs_tile_SS.spef) $(call views_file,rs_tile,rs_tile_FF.spef))))

# CLUSTER
# The LEF is OpenROAD's abstract of the final top, and the Liberty views are written on the tile's.
$(eval $(call views_copy,rs_cluster,$(VIEWS_CLUSTER)/final.gds,rs_cluster.gds))
$(eval $(call views_copy,rs_cluster,$(VIEWS_CLUSTER)/final.v,rs_cluster.v))
$(eval $(call views_run,rs_cluster,rs_cluster.lef,lef.tcl,VIEWS_DB=$(VIEWS_CLUSTER)/final.odb,$(VIEWS_CLUSTER)/final.odb))
$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_run,rs_cluster,rs_cluster_$(corner).spef,spef.tcl,VIEWS_DB=$(VIEWS_CLUSTER)/final.odb VIEWS_CORNER=$(corner),\
    $(VIEWS_CLUSTER)/final.odb)) \
  $(eval $(call views_run,rs_cluster,rs_cluster_$(corner).lib,liberty.tcl,VIEWS_DB=$(VIEWS_CLUSTER)/final.odb VIEWS_CORNER=$(corner),\
    $(VIEWS_CLUSTER)/final.odb flow/views/load.tcl flow/common/model_checks.tcl $(call views_file,rs_cluster,rs_cluster_$(corner).spef) \
    $(call views_file,rs_cluster,rs_cluster_func.sdc) $(call views_file,rs_tile,rs_tile_$(corner).lib))))
$(foreach mode,$(VIEWS_MODES),\
  $(eval $(call views_run,rs_cluster,rs_cluster_$(mode).sdc,sdc.tcl,VIEWS_DB=$(VIEWS_CLUSTER)/final.odb VIEWS_MODE=$(mode),\
    $(VIEWS_CLUSTER)/final.odb flow/views/load.tcl constraints/rs_cluster_$(mode).sdc constraints/rs_cluster_scan.sdc \
    $(call views_file,rs_cluster,rs_cluster_SS.spef) $(call views_file,rs_cluster,rs_cluster_FF.spef) \
    $(call views_file,rs_tile,rs_tile_SS.lib) $(call views_file,rs_tile,rs_tile_FF.lib))))

# Every view is checked again, and the list printed with its sizes
VIEWS_FILES := $(foreach level,rs_tile rs_cluster,$(addprefix $(VIEWS_DIR)/$(level)/$(level),.gds .lef .v \
                 $(VIEWS_CORNERS:%=_%.lib) $(VIEWS_CORNERS:%=_%.spef) $(VIEWS_MODES:%=_%.sdc)))

.PHONY: views views-bad
views: $(foreach file,$(VIEWS_FILES),$(call views_stamp,$(notdir $(file))))
	@$(if $(filter build/rs_tile,$(VIEWS_TILE)),test "$(TILE_ABSTRACT_FROM)" = fill || \
	  { echo "views: the tile's abstract must come from its final layout and not from $(TILE_ABSTRACT_FROM)"; exit 1; })
	@$(VIEWS_CHECK) $(VIEWS_FILES)

# A views folder with no GDS, an empty SPEF, a cut LEF and constraints that still source the
# sign-off helper. The check must fail on it, so this target passes only when the check fails.
VIEWS_BAD := tests/cases/views_bad
views-bad:
	@mkdir -p $(VIEWS_DIR); \
	$(VIEWS_CHECK) $(addprefix $(VIEWS_BAD)/rs_cluster,.gds .lef _SS.spef _func.sdc) > $(VIEWS_DIR)/views_bad.log 2>&1; \
	status=$$?; cat $(VIEWS_DIR)/views_bad.log; \
	test $$status -ne 0 && grep -q "rs_cluster.gds is missing" $(VIEWS_DIR)/views_bad.log && \
	grep -q "rs_cluster.lef is not a whole lef file" $(VIEWS_DIR)/views_bad.log && \
	grep -q "rs_cluster_SS.spef is empty" $(VIEWS_DIR)/views_bad.log && \
	grep -q "rs_cluster_func.sdc sources" $(VIEWS_DIR)/views_bad.log && \
	grep -q "rs_cluster_func.sdc calls at_mean_arrival" $(VIEWS_DIR)/views_bad.log
