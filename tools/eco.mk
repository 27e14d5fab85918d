# Release 1.1: functional ECO of release 1.0's routed layout

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_PATCH := eco/release-1.1.patch
ECO_SYNTH := $(ECO_SRC)/build/synth/chepstow.v
ECO_SDC := $(ECO_SRC)/sdc/func.sdc
ECO_PNR := LAYOUT_DIR=$(ECO_LAYOUT_DIR) NETLIST=$(ECO_SYNTH) SDC_FILE=$(ECO_SDC) ECO_START=$(LAYOUT_DIR)/eco.odb \
  ECO_CHAINS=$(LAYOUT_DIR)/chains.txt laypnr -threads $(LAYOUT_THREADS) -exit
ECO_KIT_LIB := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_COPIED := design.json Makefile $(shell find rtl sdc tb tests model tools flow scripts -type f 2>/dev/null)
ECO_CHECK_RESULTS := build/eco-check-results.txt

.PHONY: eco-src eco-synth eco-layout eco-gds eco-bench eco-equivalence eco-backend-check eco-dead-time \
  eco-dead-time-run eco-edge-times eco-ssn eco-ssn-unlisted eco-scan-shift eco-contention eco-signoff-checks \
  eco-signoff-command eco-faults

# Sources of release 1.1
# A copy of release 1.0's sources with the ECO's patch applied. The frozen
# files are never edited, and the copy is a project of its own, so its
# benches and checks run there with its own make.
$(STAMP_DIR)/eco_src.sum: $(ECO_PATCH) $(ECO_COPIED)

$(ECO_SRC)/design.json: $(STAMP_DIR)/eco_src.sum
	@echo "eco: copying the sources into $(ECO_SRC) and applying $(ECO_PATCH)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	python3 -c 'import json, sys; prefix = sys.argv[1] + "/"; design = json.load(open(sys.argv[2])); \
	  design["files"] = [prefix + path for path in design["files"]]; \
	  design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]; \
	  design["flow"]["sdc"] = [prefix + path for path in design["flow"]["sdc"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC) $(ECO_SRC)/design.json $(ECO_DIR)/design.json
	@touch $@

eco-src: $(ECO_SRC)/design.json

# Synthesis of the changed RTL with release 1.0's script
$(ECO_SYNTH): $(ECO_SRC)/design.json
	$(MAKE) -C $(ECO_SRC) --no-print-directory synth

eco-synth: $(ECO_SYNTH)

# Release 1.0's stages write these beside their databases
$(LAYOUT_DIR)/eco.v: $(LAYOUT_DIR)/eco.odb
$(LAYOUT_DIR)/chains.txt: $(LAYOUT_DIR)/scan_stitch.odb

# Functional patch
# The changed registers' cones come from the new netlist, matched to the
# released layout's nets by simulation, and the gates that nothing reads
# any more are listed for removal.
$(STAMP_DIR)/eco_patch.sum: flow/eco_patch.py $(ECO_SYNTH) $(SYNTH_DIR)/chepstow.v $(LAYOUT_DIR)/eco.v

$(ECO_LAYOUT_DIR)/eco_patch.txt: $(STAMP_DIR)/eco_patch.sum
	@mkdir -p $(ECO_LAYOUT_DIR)
	python3 flow/eco_patch.py --old $(SYNTH_DIR)/chepstow.v --new $(ECO_SYNTH) --layout $(LAYOUT_DIR)/eco.v \
	  --liberty $(ECO_KIT_LIB) --hold u_pad_test_mode/p2c=0 --out $@ --frozen $(ECO_LAYOUT_DIR)/frozen.toml \
	  > $(ECO_LAYOUT_DIR)/eco_patch.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/eco_patch.log; exit 1; }
	@tail -1 $(ECO_LAYOUT_DIR)/eco_patch.log
	@cmp -s $(ECO_LAYOUT_DIR)/frozen.toml signoff/chepstow_eco.frozen.toml || \
	  echo "eco: the removed cells differ from signoff/chepstow_eco.frozen.toml; the sign-off's frozen check will fail until it is copied from $(ECO_LAYOUT_DIR)/frozen.toml"

# Patch, place, repair and route on release 1.0's routed database
$(STAMP_DIR)/eco_layout.sum: flow/eco_function.tcl flow/settings.tcl $(ECO_LAYOUT_DIR)/eco_patch.txt \
  $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/chains.txt $(wildcard $(ECO_SRC)/sdc/*.sdc)

$(ECO_LAYOUT_DIR)/eco.odb: $(STAMP_DIR)/eco_layout.sum
	@echo "eco: functional ECO, log in $(ECO_LAYOUT_DIR)/eco.log"
	$(ECO_PNR) flow/eco_function.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
	@grep -A9 "Slack after the ECO" $(ECO_LAYOUT_DIR)/eco.log

# Fill, final database and GDS, with release 1.0's scripts
$(STAMP_DIR)/eco_finish.sum: flow/finish.tcl $(ECO_LAYOUT_DIR)/eco.odb

$(ECO_LAYOUT_DIR)/final.odb: $(STAMP_DIR)/eco_finish.sum
	@echo "eco: finish, log in $(ECO_LAYOUT_DIR)/finish.log"
	$(ECO_PNR) flow/finish.tcl > $(ECO_LAYOUT_DIR)/finish.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/finish.log; exit 1; }

$(ECO_LAYOUT_DIR)/final_pads.def $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v: $(ECO_LAYOUT_DIR)/final.odb

$(STAMP_DIR)/eco_gds.sum: flow/gds.py flow/bondpad_70x77.lef flow/settings.tcl $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final_pads.def

$(ECO_LAYOUT_DIR)/final.gds: $(STAMP_DIR)/eco_gds.sum
	@echo "eco: GDS, log in $(ECO_LAYOUT_DIR)/gds.log"
	$(KLAYOUT) -r flow/gds.py -rd layout_dir=$(abspath $(ECO_LAYOUT_DIR)) > $(ECO_LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }
	@tail -3 $(ECO_LAYOUT_DIR)/gds.log

eco-layout: $(ECO_LAYOUT_DIR)/final.odb
eco-gds: $(ECO_LAYOUT_DIR)/final.gds

# Picture of the ECO's layout
eco-picture: $(ECO_LAYOUT_DIR)/final.odb
	PICTURE_DEF=$(ECO_LAYOUT_DIR)/final.def PICTURE_PNG=$(ECO_LAYOUT_DIR)/routed.png $(PICTURE)
	magick $(ECO_LAYOUT_DIR)/routed.png -resize 560x560 -colors 128 doc/layout_eco.png

# Benches and equivalence in the patched copy
eco-bench: $(ECO_SRC)/design.json
	$(MAKE) -C $(ECO_SRC) --no-print-directory test

eco-equivalence: $(ECO_LAYOUT_DIR)/final.odb
	$(MAKE) -C $(ECO_SRC) --no-print-directory equivalence EQ_NETLIST=$(abspath $(ECO_LAYOUT_DIR)/final.v) \
	  EQ_CONSTANTS='{test_mode: 0}' EQ_DIR=$(shell readlink -f build)/eco/equivalence

# Clock offset, switching times, utilization and hold share
# Hold cells are those of release 1.0's repairs that the ECO kept and those
# that the ECO's own repair added.
eco-backend-check: $(ECO_LAYOUT_DIR)/final.odb
	OFFSET_STAGE=final OFFSET_PARASITICS=extracted $(ECO_PNR) scripts/macro_clock_offset.tcl > $(ECO_LAYOUT_DIR)/macro_clock_offset.log 2>&1; \
	  status=$$?; grep -E '^(slow|fast)|PASSED|FAILED|Error' $(ECO_LAYOUT_DIR)/macro_clock_offset.log; test $$status -eq 0
	TIMES_STAGE=final $(ECO_PNR) scripts/output_times.tcl > $(ECO_LAYOUT_DIR)/output_times.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/output_times.log; exit 1; }
	@tail -1 $(ECO_LAYOUT_DIR)/output_times.log
	python3 scripts/utilization.py --def $(ECO_LAYOUT_DIR)/final.def
	python3 scripts/hold_share.py --def $(ECO_LAYOUT_DIR)/final.def \
	  --hold-list $(LAYOUT_DIR)/cts_hold_cells.txt \
	  --hold-list $(LAYOUT_DIR)/hold_cells.txt \
	  --hold-list $(LAYOUT_DIR)/eco_hold_cells.txt \
	  --hold-list $(ECO_LAYOUT_DIR)/eco_hold_cells.txt

# Dead time on the SRAM bus at both corners, one gap cycle a visit
DEAD_TIME_GAP_CYCLES ?= 1

eco-dead-time: $(ECO_LAYOUT_DIR)/final.odb
	@$(MAKE) --no-print-directory eco-dead-time-run

eco-dead-time-run:
	@for corner in slow fast; do \
	  DEAD_TIME_CORNER=$$corner DEAD_TIME_GAP_CYCLES=$(DEAD_TIME_GAP_CYCLES) $(ECO_PNR) scripts/dead_time.tcl \
	    > $(ECO_LAYOUT_DIR)/dead_time_$$corner.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/dead_time_$$corner.log; exit 1; }; \
	done
	python3 scripts/dead_time.py --gap-cycles $(DEAD_TIME_GAP_CYCLES) $(ECO_LAYOUT_DIR)/dead_time_slow.txt $(ECO_LAYOUT_DIR)/dead_time_fast.txt

# Switching times in every mode and the bounce of each class of edge
eco-edge-times: $(ECO_LAYOUT_DIR)/final.odb
	@for mode in func mbist capture shift; do \
	  EDGE_TIMES_MODE=$$mode $(ECO_PNR) scripts/edge_times.tcl \
	    > $(ECO_LAYOUT_DIR)/edge_times_$$mode.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/edge_times_$$mode.log; exit 1; }; \
	done

eco-ssn: eco-edge-times
	python3 scripts/ssn_estimate.py --classes scripts/ssn_classes_1.1.toml --edge-times $(ECO_LAYOUT_DIR)

# The same estimate without the two classes that signoff/pending lists
eco-ssn-unlisted:
	python3 scripts/ssn_estimate.py --classes scripts/ssn_classes_1.1.toml --edge-times $(ECO_LAYOUT_DIR) \
	  --except "datapath reset" --except "capture edge"

# Checks on the files as they stand
# These take no make prerequisite, so that the sign-off command's faults,
# planted in a copy of the project and its build, are judged on that copy.
eco-scan-shift:
	$(MAKE) -C $(ECO_SRC) --no-print-directory scan-sim $(ECO_NETLIST_ARGS)

eco-contention:
	cd $(ECO_SRC) && tools/bench_4state.sh $(abspath $(ECO_DIR))/contention sustained

# Project checks on the ECO's layout
# The netlist checks run in the patched copy, whose benches know the new
# bus cycle, on the ECO's netlist, chains and GDS.
ECO_NETLIST_ARGS := LAYOUT_DIR=$(abspath $(ECO_LAYOUT_DIR)) LAYOUT_STAGE=final NETLIST_BUILD=$(abspath $(ECO_DIR))/netlist

eco-signoff-checks: export CHECK_RESULTS := $(abspath $(ECO_CHECK_RESULTS))

eco-signoff-checks: $(ECO_LAYOUT_DIR)/final.gds
	@rm -f $(ECO_CHECK_RESULTS)
	-$(LISTED) eco_backend_check $(MAKE) --no-print-directory eco-backend-check
	-$(LISTED) eco_equivalence $(MAKE) --no-print-directory eco-equivalence
	-$(LISTED) eco_scan_shift $(MAKE) --no-print-directory eco-scan-shift
	-$(LISTED) eco_reset_4state $(MAKE) -C $(ECO_SRC) --no-print-directory reset-sim $(ECO_NETLIST_ARGS) \
	  RESET_NETLISTS='$(abspath $(ECO_SYNTH)) $(abspath $(ECO_LAYOUT_DIR))/final.v'
	-$(LISTED) eco_mbist_netlist $(MAKE) -C $(ECO_SRC) --no-print-directory mbist-sim $(ECO_NETLIST_ARGS) \
	  MBIST_NETLIST=$(abspath $(ECO_LAYOUT_DIR))/final.v
	-$(LISTED) eco_shift_ir_drop $(MAKE) -C $(ECO_SRC) --no-print-directory shift-ir $(ECO_NETLIST_ARGS)
	-$(LISTED) eco_contention $(MAKE) --no-print-directory eco-contention
	-$(LISTED) eco_dead_time $(MAKE) --no-print-directory eco-dead-time
	-$(LISTED) eco_ssn_estimate $(MAKE) --no-print-directory eco-ssn
	-$(LISTED) eco_ssn_unlisted_classes $(MAKE) --no-print-directory eco-ssn-unlisted
	-$(LISTED) eco_floorplan_rules python3 scripts/check_floorplan.py --def $(ECO_LAYOUT_DIR)/final.def --chains $(ECO_LAYOUT_DIR)/chains.txt
	-$(LISTED) eco_fill_rules klayout -b -r scripts/fill_check.py -rd gds=$(ECO_LAYOUT_DIR)/final.gds
	-$(LISTED) eco_faults_on_release_1_0 $(MAKE) --no-print-directory eco-faults
	-$(LISTED) eco_antenna_strict scripts/antenna_check.sh $(ECO_LAYOUT_DIR)/final.gds chepstow $(ECO_DIR)/antenna 4
	-$(LISTED) eco_handoff $(MAKE) --no-print-directory handoff-check
	-$(LISTED) eco_handoff_bad $(MAKE) --no-print-directory handoff-check-bad
	@scripts/check_summary.sh $(ECO_CHECK_RESULTS) eco-signoff-checks

# The sign-off command on the ECO, with its own configuration
eco-signoff-command: $(ECO_LAYOUT_DIR)/final.gds
	signoff run signoff/chepstow_eco.toml -j $(SIGNOFF_CORES) -D synth_dir=$(ECO_SRC)/build/synth \
	  -D layout_dir=$(ECO_LAYOUT_DIR) $(SIGNOFF_FLAGS) --out build/signoff/chepstow_eco; \
	  status=$$?; $(MAKE) --no-print-directory core-paths SIGNOFF_OUT=build/signoff/chepstow_eco \
	    CORE_SDC_DIR=$(ECO_SRC)/sdc || status=1; exit $$status

# The faults of release 1.0 that the ECO removes, shown on release 1.0
# The patched benches run on the frozen RTL and netlist, and the new layout
# checks on release 1.0's layout with its own constraints and bus cycle, and
# each must fail with its own message.
ECO_FAULTS := $(ECO_DIR)/faults
RELEASE_PNR := LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_DIR)/chepstow.v SDC_FILE=sdc/func.sdc laypnr -threads $(LAYOUT_THREADS) -exit

eco-faults: $(ECO_SRC)/design.json $(LAYOUT_DIR)/final.odb
	@mkdir -p $(ECO_FAULTS)
	cd $(ECO_SRC) && BENCH_BUILD=$(abspath $(ECO_FAULTS))/bench tb/check_release_1_0.sh $(CURDIR) > $(abspath $(ECO_FAULTS))/bench.log 2>&1; \
	  status=$$?; tail -1 $(abspath $(ECO_FAULTS))/bench.log; test $$status -eq 0
	scripts/expect_failure.sh scan_drive "sram_dq: driven by the chip" $(ECO_FAULTS)/scan.log \
	  $(MAKE) -C $(ECO_SRC) --no-print-directory scan-sim LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) LAYOUT_STAGE=final \
	  NETLIST_BUILD=$(abspath $(ECO_FAULTS))/netlist
	@for corner in slow fast; do \
	  DEAD_TIME_CORNER=$$corner DEAD_TIME_GAP_CYCLES=0 DEAD_TIME_FILE=$(ECO_FAULTS)/dead_time_$$corner.txt $(RELEASE_PNR) scripts/dead_time.tcl \
	    > $(ECO_FAULTS)/dead_time_$$corner.log 2>&1 || { tail -20 $(ECO_FAULTS)/dead_time_$$corner.log; exit 1; }; \
	done
	scripts/expect_failure.sh dead_time "dead_time: FAIL" $(ECO_FAULTS)/dead_time.log \
	  python3 scripts/dead_time.py --gap-cycles 0 $(ECO_FAULTS)/dead_time_slow.txt $(ECO_FAULTS)/dead_time_fast.txt
	@grep -E "^(corner|slow|fast) " $(ECO_FAULTS)/dead_time.log
	@for mode in func mbist capture shift; do \
	  EDGE_TIMES_MODE=$$mode EDGE_TIMES_FILE=$(ECO_FAULTS)/edge_times_$$mode.txt $(RELEASE_PNR) scripts/edge_times.tcl \
	    > $(ECO_FAULTS)/edge_times_$$mode.log 2>&1 || { tail -20 $(ECO_FAULTS)/edge_times_$$mode.log; exit 1; }; \
	done
	scripts/expect_failure.sh bounce "ssn: FAIL" $(ECO_FAULTS)/ssn.log \
	  python3 scripts/ssn_estimate.py --classes scripts/ssn_classes_1.0.toml --edge-times $(ECO_FAULTS)

# Both sign-off commands, one after the other, once both layouts exist
signoff-commands: $(LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory eco-signoff-command || status=1; \
	exit $$status
