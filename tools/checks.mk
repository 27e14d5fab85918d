# Project checks of the SRAM bus and the pads on the final layout

CHECK_PNR := LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_DIR)/chepstow.v SDC_FILE=sdc/func.sdc laypnr -threads $(LAYOUT_THREADS) -exit

.PHONY: dead-time dead-time-run edge-times ssn ssn-unlisted scan-shift scan-shift-gates-closed contention

# Dead time on the SRAM bus at both corners, one gap cycle a visit
DEAD_TIME_GAP_CYCLES ?= 1

dead-time: $(LAYOUT_DIR)/final.odb
	@$(MAKE) --no-print-directory dead-time-run

dead-time-run:
	@for corner in slow fast; do \
	  DEAD_TIME_CORNER=$$corner DEAD_TIME_GAP_CYCLES=$(DEAD_TIME_GAP_CYCLES) $(CHECK_PNR) scripts/dead_time.tcl \
	    > $(LAYOUT_DIR)/dead_time_$$corner.log 2>&1 || { tail -20 $(LAYOUT_DIR)/dead_time_$$corner.log; exit 1; }; \
	done
	python3 scripts/dead_time.py --gap-cycles $(DEAD_TIME_GAP_CYCLES) $(LAYOUT_DIR)/dead_time_slow.txt $(LAYOUT_DIR)/dead_time_fast.txt

# Switching times in every mode and the bounce of each class of edge
edge-times: $(LAYOUT_DIR)/final.odb
	@for mode in func mbist capture shift; do \
	  EDGE_TIMES_MODE=$$mode $(CHECK_PNR) scripts/edge_times.tcl \
	    > $(LAYOUT_DIR)/edge_times_$$mode.log 2>&1 || { tail -20 $(LAYOUT_DIR)/edge_times_$$mode.log; exit 1; }; \
	done

ssn: edge-times
	python3 scripts/ssn_estimate.py --classes scripts/ssn_classes.toml --edge-times $(LAYOUT_DIR)

# The same estimate without the class that signoff/pending lists
ssn-unlisted:
	python3 scripts/ssn_estimate.py --classes scripts/ssn_classes.toml --edge-times $(LAYOUT_DIR) \
	  --except "capture edge"

# Checks on the files as they stand
# These take no make prerequisite, so that the sign-off command's faults,
# planted in a copy of the project and its build, are judged on that copy.
scan-shift:
	$(MAKE) --no-print-directory scan-sim LAYOUT_STAGE=final

# The same shift with the gates' test enables low as well must break chains
scan-shift-gates-closed:
	scripts/expect_failure.sh scan_gates_closed "pattern never comes out: FAIL" $(NETLIST_BUILD)/scan_gates_closed.log \
	  $(MAKE) --no-print-directory scan-sim LAYOUT_STAGE=final SCAN_OPTIONS=--gates-closed \
	  NETLIST_BUILD=$(abspath $(NETLIST_BUILD))/gates_closed

contention:
	tools/bench_4state.sh $(abspath build)/contention sustained
