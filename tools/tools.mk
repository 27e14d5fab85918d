# Synthesis, simulation and equivalence commands

PDK_ROOT ?= /opt/pdk
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POST_WIDTH ?= 7
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard sdc/*.sdc)

SYNTH_DIR := build/synth
SYNTH := gatesyn tools/synth.tcl

.PHONY: synth synth-widths eq-twin equivalence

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
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs in in/ below it. Both designs
# read the pads from tools/pad_boxes.v: signal pads as buffers, so that held
# inputs such as test_mode reach the core, and bidirectional pads as boxes
# whose pad pin drives sram_dq, turned into an output in copies of the RTL top
# and of the netlist. Supply pads are taken out of the netlist copy. The pads'
# own function is left to LVS.
EQ_NETLIST ?= $(SYNTH_DIR)/chepstow.v
EQ_CONSTANTS ?= {}
EQ_BUDGET ?= 900
EQ_THREADS ?= 6

# The demapper reads metric_q past its last entry (rtl/demap.sv, SV-276), which
# the reference shows as x, so an x of the RTL may take any value until that
# read is bounded.
EQ_GOLDEN_X ?= dont_care
EQ_DIR ?= $(shell readlink -f build)/equivalence
EQ_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_2P_512x32 RM_IHPSG13_2P_256x32 RM_IHPSG13_1P_512x64 RM_IHPSG13_1P_256x64,$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
EQ_INOUT_PADS := sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA
EQ_SUPPLY_PADS := sg13g2_IOPad\(Vdd\|Vss\|IOVdd\|IOVss\)

# Twin synthesis for the hints
# Synthesis writes no stages while a pad drives an inout port, so a twin of
# the chip with sram_dq as an output and the bidirectional pads as boxes
# (twin_IOPadInOut*) is synthesized with the same script. Its stages guide the
# search only, so the small differences from the real netlist do no harm.
EQ_TWIN_DIR := $(SYNTH_DIR)/twin

$(EQ_TWIN_DIR)/stages/ladder.txt: $(STAMP_DIR)/synth.sum tools/pad_boxes.v
	@echo "synthesis twin: POST_WIDTH $(POST_WIDTH), log in $(EQ_TWIN_DIR)/synth.log"
	@rm -rf $(EQ_TWIN_DIR)
	@mkdir -p $(EQ_TWIN_DIR)
	sed -e 's/\binout\b/output/' -e 's/\bsg13g2_IOPadInOut/twin_IOPadInOut/' rtl/chepstow.sv > $(EQ_TWIN_DIR)/chepstow.sv
	sed -n '/^(\* blackbox \*)$$/,/^endmodule/p' tools/pad_boxes.v | sed 's/\bsg13g2_IOPadInOut/twin_IOPadInOut/' > $(EQ_TWIN_DIR)/pad_boxes.v
	$(SYNTH) $(POST_WIDTH) $(EQ_TWIN_DIR) $(EQ_TWIN_DIR)/pad_boxes.v $(filter-out rtl/chepstow.sv,$(RTL_FILES)) $(EQ_TWIN_DIR)/chepstow.sv \
	  > $(EQ_TWIN_DIR)/synth.log 2>&1 || { tail -30 $(EQ_TWIN_DIR)/synth.log; exit 1; }
	@test -f $@ || { echo "synthesis twin: no stages written"; grep FLOW-008 $(EQ_TWIN_DIR)/synth.log; exit 1; }

eq-twin: $(EQ_TWIN_DIR)/stages/ladder.txt

equivalence: $(EQ_NETLIST) $(EQ_TWIN_DIR)/stages/ladder.txt
	@echo "equivalence: $(EQ_NETLIST) against the RTL at POST_WIDTH $(POST_WIDTH), constants $(EQ_CONSTANTS)"
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in/stages
	cp tools/pad_boxes.v $(EQ_DIR)/in/pad_boxes.v
	sed -e 's/\binout\b/output/' -e '/^ *$(EQ_SUPPLY_PADS) [^ ]* ();/d' -e '/^ *$(EQ_SUPPLY_PADS) [^ ]* ($$/,/);/d' $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	sed 's/\binout\b/output/' rtl/chepstow.sv > $(EQ_DIR)/in/chepstow.sv

	@echo "equivalence: reference"
	gatesyn ref --top chepstow $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(foreach cell,$(EQ_INOUT_PADS),--blackbox $(cell)) \
	  -G POST_WIDTH=$(POST_WIDTH) -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt \
	  $(EQ_DIR)/in/pad_boxes.v $(filter-out rtl/chepstow.sv,$(RTL_FILES)) $(EQ_DIR)/in/chepstow.sv > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }

	@echo "equivalence: hints from $(EQ_TWIN_DIR)/stages"
	for stage in $(EQ_TWIN_DIR)/stages/*; do \
	  case $$stage in \
	    *.v) sed -e '/^(\* blackbox \*)$$/d' -e '/^module twin_IOPadInOut/,/^endmodule/d' -e 's/\btwin_IOPadInOut/sg13g2_IOPadInOut/g' \
	           -e '/^ *$(EQ_SUPPLY_PADS) [^ ]* ();/d' -e '/^ *$(EQ_SUPPLY_PADS) [^ ]* ($$/,/);/d' $$stage > $(EQ_DIR)/in/stages/$$(basename $$stage); \
	         cat tools/pad_boxes.v >> $(EQ_DIR)/in/stages/$$(basename $$stage) ;; \
	    *) cp $$stage $(EQ_DIR)/in/stages/ ;; \
	  esac; \
	done

	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/pad_boxes.v']"; \
	  echo "verilog_design1_top: 'chepstow'"; \
	  echo "verilog_design2_top: 'chepstow'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQ_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "registers: free"; \
	  echo "golden_x: $(EQ_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'sym_clk', 'spi_sclk']"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "control_rule: off"; \
	  echo "constants: $(EQ_CONSTANTS)"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml

	@echo "equivalence: proof, budget $(EQ_BUDGET) s on $(EQ_THREADS) threads"
	cd $(EQ_DIR) && eqcheck --config job.yaml

# Four-state simulation
SIM_4STATE := poppy sim
