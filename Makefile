# Chepstow-FEC build

SHELL := /bin/bash
POST_WIDTH ?= 7
export POST_WIDTH
LAYOUT_DIR ?= build/layout
SIGNOFF_CORES ?= 6
CI_CORES ?= 12
# --record for a run whose figures go into runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: all tables vectors model-test units bench test signoff-quick mutants early ci signoff signoff-build signoff-checks signoff-commands signoff-command core-paths antenna-check handoff integration-docs clean FORCE

all: test

# Content stamps
# Each stage depends on the stamp of its inputs, and a stamp is rewritten
# only when the content of those inputs changes, so a checkout or a touched
# file does not redo a stage whose inputs are the same.
STAMP_DIR := build/stamps

# Each writer takes a temporary file of its own and renames it into place,
# so that sub-makes side by side can rewrite one stamp at once.
$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(STAMP_DIR)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(filter-out FORCE,$^) > $$new && \
	  if cmp -s $$new $@; then rm -f $$new; else chmod 644 $$new && mv -f $$new $@; fi

FORCE:

# Code tables and the decoder schedule
tables:
	python3 model/make_codes.py
	python3 model/make_schedule.py

# Bench vectors for the chosen posterior width
vectors:
	python3 model/make_vectors.py --post-width $(POST_WIDTH)

# Model self-checks
model-test:
	python3 model/selftest.py

# Unit testbenches
units:
	tests/units/run.sh build/units
	tests/control/run.sh
	tests/ldpc/run.sh

# Chip testbench, every run
bench:
	tb/run.sh

# Everything that runs without a layout
test: model-test units bench

# Sign-off on the sources alone
signoff-quick:
	signoff run signoff/chepstow.toml --only lock,design,bench --out build/signoff-quick

mutants:
	signoff run signoff/chepstow.toml --only lock,design,bench,mutants --out build/signoff-mutants

# Constraints and taps of the placed design
early: $(LAYOUT_DIR)/detail_place.odb
	signoff run signoff/chepstow.toml --early $(LAYOUT_DIR)/detail_place.def --out build/signoff-early

# The placed netlist and DEF come with the placed database
$(LAYOUT_DIR)/detail_place.v $(LAYOUT_DIR)/detail_place.def: $(LAYOUT_DIR)/detail_place.odb

# A project check that may stand in signoff/pending as a listed miss
LISTED := scripts/listed_miss.sh

# Continuous integration
# Every step notes its result, and the summary names what passed and what
# failed as listed.
CI_RESULTS := build/ci-results.txt

ci:
	@mkdir -p build && rm -f $(CI_RESULTS)
	export CHECK_RESULTS=$(abspath $(CI_RESULTS)); \
	$(LISTED) model_test $(MAKE) model-test && \
	$(LISTED) signoff_sources signoff run signoff/chepstow.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) --out build/signoff-ci && \
	$(LISTED) synthesis $(MAKE) synth && \
	$(LISTED) placement $(MAKE) layout-ci && \
	$(LISTED) placed_constraints $(MAKE) early && \
	$(LISTED) floorplan_rules python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/detail_place.def --chains $(LAYOUT_DIR)/chains.txt && \
	$(LISTED) equivalence $(MAKE) equivalence EQ_NETLIST=$(LAYOUT_DIR)/detail_place.v EQ_CONSTANTS='{test_mode: 0}' && \
	$(LISTED) eco_sources $(MAKE) eco-src && \
	$(LISTED) eco_units $(MAKE) -C $(ECO_SRC) --no-print-directory units && \
	$(LISTED) eco_signoff_sources signoff run signoff/chepstow_eco.toml --only lock,design,bench -j $(CI_CORES) --out build/signoff-eco-ci; \
	status=$$?; scripts/check_summary.sh $(CI_RESULTS) ci && exit $$status

# Whole flow to GDS, the sign-off command and the project's own checks
# Release 1.0 and its ECO, release 1.1, are judged alike. Every stage that
# both need is built first, then the project's checks of both run beside
# the sign-off commands (make -j3 signoff), and no two of them build
# anything. Each check runs to its end whatever the others give, and the
# target fails at the end if one failed. The two sign-off commands run one
# after the other: side by side they took more than the machine's 48 GB in
# run 018.
# The three parts run their checks through sub-makes, whose lines the
# target mode of --output-sync leaves ungrouped, so that in run 019 the two
# releases' check output was interleaved in the log. Each part's output,
# sub-makes included, is printed whole when it ends.
signoff: signoff-build
	$(MAKE) --no-print-directory -k --output-sync=recurse signoff-checks eco-signoff-checks signoff-commands

signoff-build: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/chains.txt eco-gds
	$(MAKE) --no-print-directory -C $(ECO_SRC) eq-core-synth
	$(MAKE) --no-print-directory handoff-views HANDOFF_RUN=$(RUN)

CHECK_RESULTS_FILE := build/signoff-check-results.txt
signoff-checks: export CHECK_RESULTS := $(abspath $(CHECK_RESULTS_FILE))

signoff-checks: $(LAYOUT_DIR)/final.gds
	@rm -f $(CHECK_RESULTS_FILE)
	-$(LISTED) backend_check $(MAKE) backend-check
	-$(LISTED) scan_shift $(MAKE) scan-sim LAYOUT_STAGE=final
	-$(LISTED) reset_4state $(MAKE) reset-sim RESET_NETLISTS='build/synth/chepstow.v $(LAYOUT_DIR)/final.v'
	-$(LISTED) mbist_netlist $(MAKE) mbist-sim MBIST_NETLIST=$(LAYOUT_DIR)/final.v
	-$(LISTED) shift_ir_drop $(MAKE) shift-ir LAYOUT_STAGE=final
	-$(LISTED) ssn_estimate python3 scripts/ssn_estimate.py --times $(LAYOUT_DIR)/output_times.txt
	-$(LISTED) floorplan_rules python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/final.def --chains $(LAYOUT_DIR)/chains.txt
	-$(LISTED) fill_rules klayout -b -r scripts/fill_check.py -rd gds=$(LAYOUT_DIR)/final.gds
	-$(LISTED) antenna_strict $(MAKE) antenna-check
	@scripts/check_summary.sh $(CHECK_RESULTS_FILE) signoff-checks

signoff-command: $(LAYOUT_DIR)/final.gds
	signoff run signoff/chepstow.toml -j $(SIGNOFF_CORES) -D synth_dir=build/synth -D layout_dir=$(LAYOUT_DIR) $(SIGNOFF_FLAGS) --out build/signoff/chepstow; \
	  status=$$?; $(MAKE) --no-print-directory core-paths || status=1; exit $$status

# Worst core setup path in each mode and corner
# The sign-off command reports the worst path of each group, which the port
# paths can hide, so the worst register-to-register path is read from its
# own layout, parasitics and libraries, four sessions side by side.
SIGNOFF_OUT ?= build/signoff/chepstow
CORE_PATHS := $(SIGNOFF_OUT)/core_paths.txt
CORE_CORNERS := slow_1p08V_125C:slow typ_1p20V_25C:typical fast_1p32V_m40C:fast

core-paths:
	@test -f $(SIGNOFF_OUT)/layout/final.odb || { echo "core-paths: no sign-off layout in $(SIGNOFF_OUT)"; exit 1; }
	@rm -f $(CORE_PATHS) && mkdir -p $(SIGNOFF_OUT)/core_paths
	@for mode in func mbist capture shift; do for entry in $(CORE_CORNERS); do echo $$mode $${entry%%:*} $${entry##*:}; done; done | \
	  xargs -P 4 -n 3 sh -c 'SIGNOFF_OUT=$(SIGNOFF_OUT) CORE_MODE=$$0 CORE_CORNER=$$1 CORE_ROLE=$$2 CORE_RESULT=$(abspath $(CORE_PATHS)) \
	    openroad -no_init -threads 2 -exit scripts/core_paths.tcl > $(SIGNOFF_OUT)/core_paths/$$0_$$1.log 2>&1 \
	    || { echo "core-paths: $$0 $$1 failed, log in $(SIGNOFF_OUT)/core_paths/$$0_$$1.log"; exit 255; }'
	@test $$(wc -l < $(CORE_PATHS)) -eq 12 || { echo "core-paths: $$(wc -l < $(CORE_PATHS)) of 12 results"; exit 1; }
	@sort $(CORE_PATHS) | awk '{ printf "core setup %-8s %-16s %8.3f ns  %s -> %s\n", $$1, $$2, $$3, $$4, $$5 }'

# Antenna rules on the GDS, diodes counted from the layer that joins them
antenna-check: $(LAYOUT_DIR)/final.gds
	scripts/antenna_check.sh $(LAYOUT_DIR)/final.gds chepstow build/antenna 4

# Generated pages of a recorded run
# RUN names the run, and CHECKS_LOG is the saved output of its make signoff.
# CHECKS_FROM says where else the log was printed, for a log of the checks
# alone. The pages describe release 1.1, the ECO's layout and its sign-off.
RUN ?= unrecorded
CHECKS_LOG ?= build/signoff.log

integration-docs:
	python3 scripts/bond_pads.py --def $(ECO_LAYOUT_DIR)/final_pads.def --run $(RUN) --out doc/bond_pads.rst
	python3 scripts/handover_report.py --release 1.1 --check-prefix eco_ --report build/signoff/chepstow_eco/report.json \
	  --checks $(CHECKS_LOG) --run $(RUN) --commit $$(git rev-parse --short HEAD) --out doc/handover.rst \
	  $(if $(CHECKS_FROM),--checks-from '$(CHECKS_FROM)')

clean:
	rm -rf build/*

include tools/tools.mk
include tools/layout.mk
include tools/backend.mk
include tools/netlist.mk
include tools/handoff.mk
include tools/eco.mk
include tools/power.mk
