# Power budget of release 1.1: register loads, clock gating trial, tables

POWER_DIR ?= build/signoff/chepstow_eco/power
POWER_RECORD ?= runs/019-power
POWER_TRIAL_DIR := build/power-trial

.PHONY: power-activity power-trial power-budget

# Register loads of the power workload on release 1.1's RTL
power-activity: $(ECO_SRC)/design.json
	tools/power_activity.sh build/power-activity $(POWER_RECORD)/register_loads.txt

# Trial synthesis with inferred clock gates, beside the release's own
power-trial: $(ECO_SRC)/design.json
	@mkdir -p $(POWER_TRIAL_DIR)
	cd $(ECO_SRC) && PDK_ROOT=$(PDK_ROOT) TMPDIR=/tmp gatesyn $(CURDIR)/tools/clock_gating_trial.tcl $(POST_WIDTH) \
	  $(shell readlink -f build)/power-trial $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  > $(shell readlink -f build)/power-trial/synth.log 2>&1 || { tail -20 $(POWER_TRIAL_DIR)/synth.log; exit 1; }
	@cat $(POWER_TRIAL_DIR)/counts.txt

# Tables of the record from a sign-off power folder
power-budget:
	python3 scripts/power_budget.py report --power $(POWER_DIR) --netlist $(ECO_LAYOUT_DIR)/final.v \
	  --activity $(POWER_RECORD)/register_loads.txt --out $(POWER_RECORD) \
	  $(if $(wildcard $(POWER_TRIAL_DIR)/chepstow.v),--trial-netlist $(POWER_TRIAL_DIR)/chepstow.v)
