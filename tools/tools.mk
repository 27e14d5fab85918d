# Synthesis, simulation and equivalence commands

PDK_ROOT ?= /opt/pdk
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POST_WIDTH ?= 7
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard sdc/*.sdc)

SYNTH_DIR := build/synth
SYNTH := gatesyn tools/synth.tcl

.PHONY: synth synth-widths eq-core-synth equivalence

# Synthesis at the chosen width
synth: $(SYNTH_DIR)/chepstow.v

$(STAMP_DIR)/synth.sum: tools/synth.tcl $(RTL_FILES) $(SDC_FILES) design.json

$(SYNTH_DIR)/chepstow.v: $(STAMP_DIR)/synth.sum
	@echo "synthesis: POST_WIDTH $(POST_WIDTH), log in $(SYNTH_DIR)/synth.log"
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(POST_WIDTH) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/counts.txt

# Synthesis at every accepted width
WIDTHS := 6 7 8

synth-widths: $(foreach width,$(WIDTHS),$(SYNTH_DIR)/width$(width)/chepstow.v)
	@for width in $(WIDTHS); do echo "== POST_WIDTH $$width"; cat $(SYNTH_DIR)/width$$width/counts.txt; done

$(SYNTH_DIR)/width%/chepstow.v: $(STAMP_DIR)/synth.sum
	@echo "synthesis: POST_WIDTH $*, log in $(SYNTH_DIR)/width$*/synth.log"
	@mkdir -p $(SYNTH_DIR)/width$*
	$(SYNTH) $* $(SYNTH_DIR)/width$* $(RTL_FILES) > $(SYNTH_DIR)/width$*/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/width$*/synth.log; exit 1; }

# Equivalence of a netlist with the RTL
# The chip is proved in two units, the core against chepstow_core and the
# pad ring against the RTL top with the core as a box. tools/eq_cut.py cuts
# the flat netlist at the core ports. The checker refuses paths through links
# and inputs in its own folder, so each unit runs in a real folder with its
# inputs in in/ below it.
EQ_NETLIST ?= $(SYNTH_DIR)/chepstow.v
EQ_CONSTANTS ?= {}
EQ_CORE_BUDGET ?= 600
EQ_RING_BUDGET ?= 120
EQ_THREADS ?= 6
EQ_CUT_OPTIONS ?=
EQ_DIR ?= $(shell readlink -f build)/equivalence
EQ_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_2P_512x32 RM_IHPSG13_2P_256x32 RM_IHPSG13_1P_512x64 RM_IHPSG13_1P_256x64,$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
EQ_INOUT_PADS := sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA
EQ_CORE_FILES := $(filter-out rtl/chepstow.sv,$(RTL_FILES))

# Core outputs that the chip leaves open
# The scan outputs are replaced by the chain ends in the layout, and scan
# enable is read only inside the core.
EQ_OPEN_PORTS := scan_en scan_out

# Core synthesis for the hints
# Synthesis writes no stages while a pad drives an inout port, so the stages
# come from the core alone, synthesized with the settings of tools/synth.tcl.
# The cut reads its netlist to find the register behind each core output.
EQ_CORE_SYNTH_DIR := $(SYNTH_DIR)/core

$(EQ_CORE_SYNTH_DIR)/stages/ladder.txt: $(STAMP_DIR)/synth.sum tools/eq_core_synth.tcl
	@echo "core synthesis: POST_WIDTH $(POST_WIDTH), log in $(EQ_CORE_SYNTH_DIR)/synth.log"
	@rm -rf $(EQ_CORE_SYNTH_DIR)
	@mkdir -p $(EQ_CORE_SYNTH_DIR)
	gatesyn tools/eq_core_synth.tcl $(POST_WIDTH) $(EQ_CORE_SYNTH_DIR) $(EQ_CORE_FILES) \
	  > $(EQ_CORE_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(EQ_CORE_SYNTH_DIR)/synth.log; exit 1; }
	@test -f $@ || { echo "core synthesis: no stages written"; tail -30 $(EQ_CORE_SYNTH_DIR)/synth.log; exit 1; }

eq-core-synth: $(EQ_CORE_SYNTH_DIR)/stages/ladder.txt

equivalence: $(EQ_NETLIST) $(EQ_CORE_SYNTH_DIR)/stages/ladder.txt
	@echo "equivalence: $(EQ_NETLIST) against the RTL at POST_WIDTH $(POST_WIDTH), constants $(EQ_CONSTANTS)"
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/core/in $(EQ_DIR)/ring/in

	@echo "equivalence: cutting the netlist into core and pad ring"
	python3 tools/eq_cut.py --netlist $(EQ_NETLIST) --core-netlist $(EQ_CORE_SYNTH_DIR)/chepstow_core.v \
	  $(foreach port,$(EQ_OPEN_PORTS),--remove-port $(port)) --core $(EQ_DIR)/core/in/net.v --ring $(EQ_DIR)/ring/in/net.v $(EQ_CUT_OPTIONS)

	@echo "equivalence: core reference and hints"
	gatesyn ref --top chepstow_core $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(foreach port,$(EQ_OPEN_PORTS),--remove-port $(port)) \
	  -G POST_WIDTH=$(POST_WIDTH) -o $(EQ_DIR)/core/in/ref.v --findings $(EQ_DIR)/core/in/findings.txt \
	  $(EQ_CORE_FILES) > $(EQ_DIR)/core/ref.log 2>&1 || { tail -20 $(EQ_DIR)/core/ref.log; exit 1; }
	cp -r $(EQ_CORE_SYNTH_DIR)/stages $(EQ_DIR)/core/in/stages

	@echo "equivalence: pad ring reference"
	sed 's/\binout\b/output/' rtl/chepstow.sv > $(EQ_DIR)/ring/in/chepstow.sv
	sed '/^(\* blackbox \*)$$/,/^endmodule/d' tools/pad_boxes.v > $(EQ_DIR)/ring/in/pad_cells.v
	gatesyn ref --top chepstow $(foreach lib,$(EQ_LIBS),--lib $(lib)) --blackbox chepstow_core $(foreach cell,$(EQ_INOUT_PADS),--blackbox $(cell)) \
	  -G POST_WIDTH=$(POST_WIDTH) -o $(EQ_DIR)/ring/in/ref.v --findings $(EQ_DIR)/ring/in/findings.txt \
	  tools/pad_boxes.v $(EQ_CORE_FILES) $(EQ_DIR)/ring/in/chepstow.sv > $(EQ_DIR)/ring/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ring/ref.log; exit 1; }

	@status=0; \
	tools/eq_unit.sh core $(EQ_DIR)/core chepstow_core '$(EQ_CONSTANTS)' $(EQ_CORE_BUDGET) $(EQ_THREADS) $(EQ_LIBS) || status=1; \
	tools/eq_unit.sh pad_ring $(EQ_DIR)/ring chepstow '{}' $(EQ_RING_BUDGET) $(EQ_THREADS) $(EQ_LIBS) || status=1; \
	if [ $$status -eq 0 ]; then echo "equivalence: PASS, core and pad ring proved"; else echo "equivalence: FAIL, see the units above"; fi; \
	exit $$status

# Four-state simulation
SIM_4STATE := poppy sim
