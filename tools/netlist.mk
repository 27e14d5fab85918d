# Netlist simulation and shift IR drop commands

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
NETLIST_BUILD ?= build/netlist
NETLIST_THREADS ?= 4
NETLIST_SEED ?= 1

# Simulator commands
# Each script fills in {files}, {top}, {seed} and {plusargs}. Gate netlists
# run on the kit's cell models without their specify blocks, so every cell
# is a zero-delay model and the SRAM models take their functional form.
NETLIST_SIM := poppy sim -nospecify --timescale 1ns/1ps +define+FUNCTIONAL \
  --threads $(NETLIST_THREADS) -f {files} --top {top} --seed {seed} {plusargs}
RTL_SIM := poppy sim --timescale 1ns/1ps +define+FUNCTIONAL \
  --threads $(NETLIST_THREADS) -f {files} --top {top} --seed {seed} {plusargs}

# Power grid analysis
POWER_TOOL := openroad -no_init -threads $(NETLIST_THREADS) -exit {script}

NETLIST_ENV := NETLIST_SIM='$(NETLIST_SIM)' RTL_SIM='$(RTL_SIM)' POWER_TOOL='$(POWER_TOOL)' \
  PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)

# Inputs, the placed layout until the routed one exists
LAYOUT_DIR ?= build/layout
LAYOUT_STAGE ?= detail_place
SCAN_NETLIST ?= $(LAYOUT_DIR)/$(LAYOUT_STAGE).v
SCAN_CHAINS ?= $(LAYOUT_DIR)/chains.txt
IR_DEF ?= $(LAYOUT_DIR)/$(LAYOUT_STAGE).def
RESET_NETLISTS ?= build/synth/chepstow.v
MBIST_NETLIST ?= build/synth/chepstow.v

# Options for a deliberate fault in a scratch copy, such as --rising-order 2
SCAN_OPTIONS ?=
RESET_OPTIONS ?=
MBIST_OPTIONS ?=

.PHONY: scan-sim reset-sim mbist-sim shift-ir netlist-checks

# Shift a pattern through every chain
scan-sim:
	@$(NETLIST_ENV) python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --build $(NETLIST_BUILD)/scan --seed $(NETLIST_SEED) $(SCAN_OPTIONS)

# Release the reset from X on the RTL and the netlists
reset-sim:
	@$(NETLIST_ENV) python3 scripts/reset_4state.py --rtl $(foreach netlist,$(RESET_NETLISTS),--netlist $(netlist)) \
	  --build $(NETLIST_BUILD)/reset4 --seed $(NETLIST_SEED) $(RESET_OPTIONS)

# Run the memory test over SPI on a netlist
mbist-sim:
	@$(NETLIST_ENV) python3 scripts/mbist_netlist_sim.py --netlist $(MBIST_NETLIST) \
	  --build $(NETLIST_BUILD)/mbist --seed $(NETLIST_SEED) $(MBIST_OPTIONS)

# Static drop in shift at 1.25 times the simulated activity
shift-ir:
	@$(NETLIST_ENV) python3 scripts/shift_ir_drop.py --def $(IR_DEF) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --build $(NETLIST_BUILD)/shift_ir --seed $(NETLIST_SEED)

# Run them all, and go on past a failure so that every result is printed
netlist-checks:
	@status=0; \
	for target in scan-sim reset-sim mbist-sim shift-ir; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status
