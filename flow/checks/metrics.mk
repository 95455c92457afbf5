# FOUR-STATE RESET RUN
RESET_X_BUILD ?= build/reset_x

.PHONY: check-reset-x check-reset-x-bad
check-reset-x:
	RESET_X_BUILD=$(RESET_X_BUILD) scripts/reset_x.sh

# Each fault must be caught as a miss (exit 1). A run that cannot be made (exit 2) fails the target.
check-reset-x-bad:
	@failed=0; \
	for fault in tests/cases/reset_x_bad/*.sv; do \
	  RESET_X_BUILD=$(RESET_X_BUILD)_bad scripts/reset_x.sh $$fault > $(RESET_X_BUILD)_bad.log 2>&1; status=$$?; \
	  grep -E '^reset_x: (FAIL|CANNOT)' $(RESET_X_BUILD)_bad.log | head -n 3; \
	  if [ $$status -eq 1 ]; then echo "check-reset-x-bad: $$fault caught"; \
	  else echo "check-reset-x-bad: $$fault gave exit $$status, expected 1"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]

# LAYOUT METRICS
# Hold-buffer and SLVT shares are the specification's targets. The tile's utilization band is the
# plan's 52% start and the floorplan check's placed ceiling. The plan's grant-loop margin counts on
# about 30 ps of skew and about 300 ps of tree, which stand here as the top's skew limit and the
# tile's insertion limit. The tile's own skew limit, 45 ps, is derived in the plan (Timing budget)
# from flat timing of the grant loop with both levels' trees and derate.
# The plan gives no utilization or insertion delay for the top, so those are reported, not judged.
# The top's skew is judged within each of its clock groups. Its synchronizers and shift phase
# counter stand outside the groups and have no skew limit, so they are reported only.
METRICS_TILE_DB ?= build/rs_tile/final.odb
METRICS_CLUSTER_DB ?= build/rs_cluster/final.odb
METRICS_TILE_VIEWS ?= build/rs_tile/abstract
METRICS_BUILD ?= build/metrics
METRICS_OPENROAD := openroad -no_init -exit -threads 2
METRICS_LIMITS := METRICS_HOLD_SHARE_MAX=8 METRICS_SLVT_SHARE_MAX=35 METRICS_SKEW_MAX_PS=30
METRICS_TILE_LIMITS := $(METRICS_LIMITS) METRICS_UTILIZATION_MIN=50 METRICS_UTILIZATION_MAX=62 METRICS_INSERTION_MAX_PS=300 \
                       METRICS_SKEW_MAX_PS=45
METRICS_CLUSTER_VIEWS := CLUSTER_TILE_LIB=$(abspath $(METRICS_TILE_VIEWS))/rs_tile_SS.lib \
                         CLUSTER_TILE_LIB_FF=$(abspath $(METRICS_TILE_VIEWS))/rs_tile_FF.lib

# One run for each mode and corner: level, database, settings
define metrics_runs
	@mkdir -p $(METRICS_BUILD); failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(METRICS_BUILD)/rs_$(1)_$${mode}_$${corner}.log; \
	    env $(3) METRICS_LEVEL=$(1) METRICS_DB=$(2) METRICS_MODE=$$mode METRICS_CORNER=$$corner METRICS_WORK=$(METRICS_BUILD) \
	      $(METRICS_OPENROAD) scripts/layout_metrics.tcl > $$log 2>&1; status=$$?; \
	    grep '^layout_metrics: ' $$log; \
	    if [ $$status -ne 0 ]; then echo "layout metrics rs_$(1) $$mode $$corner: exit $$status, log in $$log"; failed=1; fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ]
endef

.PHONY: check-metrics-tile check-metrics-cluster check-metrics-bad
check-metrics-tile:
	$(call metrics_runs,tile,$(METRICS_TILE_DB),$(METRICS_TILE_LIMITS))

check-metrics-cluster:
	$(call metrics_runs,cluster,$(METRICS_CLUSTER_DB),$(METRICS_LIMITS) $(METRICS_CLUSTER_VIEWS))

# The real tile against limits that it cannot meet must miss on every figure (exit 1), and a
# missing database must stop the script (exit 2). The real top with one clock buffer ten times
# slower must miss on the skew within that buffer's clock group and on nothing else. Its skew limit
# is raised to 200 ps, above the routed top's own groups (98.4 ps at most on C27), so that only the
# slow buffer can make the miss.
METRICS_BAD_DB ?= $(METRICS_TILE_DB)
METRICS_BAD_CLUSTER_DB ?= $(METRICS_CLUSTER_DB)
METRICS_BAD_CASE := tests/cases/layout_metrics_bad
METRICS_BAD_MISSES := 'hold buffer share' 'SLVT share' 'utilization' 'skew' 'insertion delay' 'over their slew limit'

check-metrics-bad:
	@mkdir -p $(METRICS_BUILD); log=$(METRICS_BUILD)/bad.log; failed=0; \
	env $$(cat $(METRICS_BAD_CASE)/limits.env) METRICS_LEVEL=tile METRICS_DB=$(METRICS_BAD_DB) METRICS_MODE=func \
	  METRICS_CORNER=SS METRICS_SDC="constraints/rs_tile_func.sdc constraints/rs_tile_scan.sdc $(METRICS_BAD_CASE)/clock_slew.sdc" \
	  $(METRICS_OPENROAD) scripts/layout_metrics.tcl > $$log 2>&1; status=$$?; \
	grep '^layout_metrics: ' $$log | grep -v 'MISS clock slew'; \
	if [ $$status -ne 1 ]; then echo "check-metrics-bad: exit $$status, expected 1, log in $$log"; failed=1; fi; \
	for figure in $(METRICS_BAD_MISSES); do \
	  grep -q "^layout_metrics: MISS .*$$figure" $$log || { echo "check-metrics-bad: no miss on $$figure"; failed=1; }; \
	done; \
	METRICS_LEVEL=tile METRICS_DB=$(METRICS_BUILD)/missing.odb $(METRICS_OPENROAD) scripts/layout_metrics.tcl \
	  > $(METRICS_BUILD)/bad_missing.log 2>&1; status=$$?; \
	grep '^layout_metrics: CANNOT' $(METRICS_BUILD)/bad_missing.log; \
	if [ $$status -ne 2 ]; then echo "check-metrics-bad: missing database gave exit $$status, expected 2"; failed=1; fi; \
	log=$(METRICS_BUILD)/bad_cluster.log; \
	env $$(cat $(METRICS_BAD_CASE)/cluster_limits.env) $(METRICS_CLUSTER_VIEWS) METRICS_LEVEL=cluster \
	  METRICS_DB=$(METRICS_BAD_CLUSTER_DB) METRICS_MODE=func METRICS_CORNER=SS METRICS_WORK=$(METRICS_BUILD) \
	  METRICS_SDC="constraints/rs_cluster_func.sdc constraints/rs_cluster_scan.sdc $(METRICS_BAD_CASE)/cluster_late_flop.sdc" \
	  $(METRICS_OPENROAD) scripts/layout_metrics.tcl > $$log 2>&1; status=$$?; \
	grep '^layout_metrics: ' $$log | grep -v 'tile clock pin'; \
	if [ $$status -ne 1 ]; then echo "check-metrics-bad: cluster case gave exit $$status, expected 1, log in $$log"; failed=1; fi; \
	if [ "$$(grep -c '^layout_metrics: MISS' $$log)" -ne 1 ] || ! grep -q '^layout_metrics: MISS .*skew within a clock group' $$log; then \
	  echo "check-metrics-bad: cluster case did not miss on the group skew alone"; failed=1; fi; \
	[ $$failed -eq 0 ] && echo "check-metrics-bad: every figure missed, the slow clock buffer made its group miss and the missing database stopped the script"
