# DERATED MODEL CHECKS
# The test of flow/common/model_checks.tcl, which gives the tile's and the top's timing models the
# derate of their setup and hold arcs: a small block's model must time the block's input in a top
# as the block's netlist does. The bad case is the model as write_timing_model leaves it, which
# must differ; and a model with an arc on an input that has no measured offset must stop the step.
MODEL_CHECKS_OUT := build/model_checks
MODEL_CHECKS_STA := sta -no_init -exit

.PHONY: check-model-checks check-model-checks-bad

$(MODEL_CHECKS_OUT)/flat.txt: scripts/model_checks_case.tcl $(wildcard tests/cases/model_checks/*)
	@mkdir -p $(MODEL_CHECKS_OUT)
	@MODEL_OUT=$(MODEL_CHECKS_OUT) MODEL_STEP=flat $(MODEL_CHECKS_STA) scripts/model_checks_case.tcl \
	  > $(MODEL_CHECKS_OUT)/flat.log 2>&1 || { cat $(MODEL_CHECKS_OUT)/flat.log; exit 1; }

check-model-checks: $(MODEL_CHECKS_OUT)/flat.txt
	@MODEL_OUT=$(MODEL_CHECKS_OUT) MODEL_STEP=model $(MODEL_CHECKS_STA) scripts/model_checks_case.tcl \
	  > $(MODEL_CHECKS_OUT)/model.log 2>&1 || { cat $(MODEL_CHECKS_OUT)/model.log; exit 1; }
	@grep "^model checks" $(MODEL_CHECKS_OUT)/model.log
	@MODEL_OUT=$(MODEL_CHECKS_OUT) MODEL_STEP=hier MODEL_LIB=$(MODEL_CHECKS_OUT)/block.lib $(MODEL_CHECKS_STA) \
	  scripts/model_checks_case.tcl > $(MODEL_CHECKS_OUT)/hier.log 2>&1; status=$$?; \
	  grep "model checks case" $(MODEL_CHECKS_OUT)/hier.log; test $$status -eq 0 && ! grep -q "Error" $(MODEL_CHECKS_OUT)/hier.log

check-model-checks-bad: $(MODEL_CHECKS_OUT)/flat.txt
	@MODEL_OUT=$(MODEL_CHECKS_OUT) MODEL_STEP=plain $(MODEL_CHECKS_STA) scripts/model_checks_case.tcl \
	  > $(MODEL_CHECKS_OUT)/plain.log 2>&1 || { cat $(MODEL_CHECKS_OUT)/plain.log; exit 1; }
	@MODEL_OUT=$(MODEL_CHECKS_OUT) MODEL_STEP=hier MODEL_LIB=$(MODEL_CHECKS_OUT)/block_plain.lib $(MODEL_CHECKS_STA) \
	  scripts/model_checks_case.tcl > $(MODEL_CHECKS_OUT)/hier_bad.log 2>&1; \
	  grep "model checks case" $(MODEL_CHECKS_OUT)/hier_bad.log; \
	  grep -q "the model's checks differ from flat timing" $(MODEL_CHECKS_OUT)/hier_bad.log
	@sed 's/pin("a")/pin("b")/' $(MODEL_CHECKS_OUT)/block_plain.lib > $(MODEL_CHECKS_OUT)/block_other_pin.lib
	@echo 'source flow/common/model_checks.tcl; model_apply_offsets $(MODEL_CHECKS_OUT)/block_other_pin.lib {a {setup_rise 1 setup_fall 1 hold_rise 1 hold_fall 1}}' \
	  > $(MODEL_CHECKS_OUT)/other_pin.tcl
	@tclsh $(MODEL_CHECKS_OUT)/other_pin.tcl > $(MODEL_CHECKS_OUT)/other_pin.log 2>&1; status=$$?; \
	  grep -m1 -o "model checks: .*no measured offset" $(MODEL_CHECKS_OUT)/other_pin.log; test $$status -ne 0
	@echo "check-model-checks-bad: both bad cases fail as they should"
