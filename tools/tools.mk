# Synthesis, simulation and equivalence commands

PDK_ROOT ?= /opt/pdk
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POST_WIDTH ?= 7
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard sdc/*.sdc)

SYNTH_DIR := build/synth
SYNTH := gatesyn tools/synth.tcl

.PHONY: synth synth-widths eqcheck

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
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs in in/ below it. Pads are
# boxes whose pad pin drives the port, and sram_dq is turned into an output
# in both designs, because a reference cannot show a box that drives an
# inout port. The pads' own function is left to LVS.
EQ_NETLIST ?= $(SYNTH_DIR)/chepstow.v
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_CONSTANTS ?= {}
EQ_BUDGET ?= 3600
EQ_GOLDEN_X ?= free
EQ_REGISTERS ?= free
EQ_DIR ?= $(shell readlink -f build)/eqcheck
EQ_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_2P_512x32 RM_IHPSG13_2P_256x32 RM_IHPSG13_1P_512x64 RM_IHPSG13_1P_256x64,$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
PAD_CELLS := In Out4mA Out16mA Out30mA InOut4mA InOut16mA InOut30mA Vdd Vss IOVdd IOVss

eqcheck: $(EQ_NETLIST)
	@echo "equivalence: $(EQ_NETLIST) against the RTL at POST_WIDTH $(POST_WIDTH)"
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	sed 's/\binout\b/output/' $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	sed 's/\binout\b/output/' rtl/chepstow.sv > $(EQ_DIR)/in/chepstow.sv
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	gatesyn ref --top chepstow $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(foreach cell,$(PAD_CELLS),--blackbox sg13g2_IOPad$(cell)) \
	  -G POST_WIDTH=$(POST_WIDTH) -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt \
	  tools/pad_boxes.v $(filter-out rtl/chepstow.sv,$(RTL_FILES)) $(EQ_DIR)/in/chepstow.sv > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'chepstow'"; \
	  echo "verilog_design2_top: 'chepstow'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQ_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "registers: $(EQ_REGISTERS)"; \
	  echo "golden_x: $(EQ_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'sym_clk', 'spi_sclk']"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "control_rule: off"; \
	  echo "constants: $(EQ_CONSTANTS)"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQ_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml

# Four-state simulation
SIM_4STATE := poppy sim
