# Power budget: register loads, clock gating trial, tables

POWER_DIR ?= build/signoff/chepstow/power
POWER_RECORD ?= runs/unrecorded-power
POWER_TRIAL_DIR := build/power-trial

.PHONY: power-activity power-trial power-budget

# Register loads of the power workload on the RTL
power-activity:
	tools/power_activity.sh build/power-activity $(POWER_RECORD)/register_loads.txt

# Trial synthesis with inferred clock gates, beside the release's own
power-trial:
	@mkdir -p $(POWER_TRIAL_DIR)
	PDK_ROOT=$(PDK_ROOT) TMPDIR=/tmp gatesyn $(CURDIR)/tools/clock_gating_trial.tcl $(POST_WIDTH) \
	  $(shell readlink -f build)/power-trial $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  > $(shell readlink -f build)/power-trial/synth.log 2>&1 || { tail -20 $(POWER_TRIAL_DIR)/synth.log; exit 1; }
	@cat $(POWER_TRIAL_DIR)/counts.txt

# Tables of the record from a sign-off power folder
power-budget:
	python3 scripts/power_budget.py report --power $(POWER_DIR) --netlist $(LAYOUT_DIR)/final.v \
	  --activity $(POWER_RECORD)/register_loads.txt --out $(POWER_RECORD) \
	  $(if $(wildcard $(POWER_TRIAL_DIR)/chepstow.v),--trial-netlist $(POWER_TRIAL_DIR)/chepstow.v)
