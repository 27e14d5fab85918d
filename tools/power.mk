# Power budget: register loads, clock gating trial, tables

POWER_DIR ?= build/signoff/chepstow/power
POWER_RECORD ?= runs/unrecorded-power
POWER_NETLIST ?= $(LAYOUT_DIR)/final.v
POWER_ACTIVITY_DIR ?= build/power-activity
POWER_TRIAL_DIR := build/power-trial
POWER_TRIAL ?= $(wildcard $(POWER_TRIAL_DIR)/chepstow.v)
POWER_BEFORE ?=
POWER_BEFORE_LABEL ?= Before
POWER_LABEL ?= After

.PHONY: power-activity power-trial power-budget

# Register loads and gate enables of the power workload on the RTL
power-activity:
	POWER_NETLIST=$(POWER_NETLIST) tools/power_activity.sh $(POWER_ACTIVITY_DIR) $(POWER_RECORD)/register_loads.txt

# Trial synthesis with inferred clock gates, beside the release's own
power-trial:
	@mkdir -p $(POWER_TRIAL_DIR)
	PDK_ROOT=$(PDK_ROOT) TMPDIR=/tmp gatesyn $(CURDIR)/tools/clock_gating_trial.tcl $(POST_WIDTH) \
	  $(shell readlink -f build)/power-trial $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  > $(shell readlink -f build)/power-trial/synth.log 2>&1 || { tail -20 $(POWER_TRIAL_DIR)/synth.log; exit 1; }
	@cat $(POWER_TRIAL_DIR)/counts.txt

# Tables of the record from a sign-off power folder
power-budget:
	python3 scripts/power_budget.py report --power $(POWER_DIR) --netlist $(POWER_NETLIST) \
	  --activity $(POWER_RECORD)/register_loads.txt --out $(POWER_RECORD) \
	  $(if $(POWER_TRIAL),--trial-netlist $(POWER_TRIAL)) \
	  $(if $(POWER_BEFORE),--before $(POWER_BEFORE) --before-label '$(POWER_BEFORE_LABEL)' --label '$(POWER_LABEL)')
