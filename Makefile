# Chepstow-FEC build

SHELL := /bin/bash
POST_WIDTH ?= 7
export POST_WIDTH
LAYOUT_DIR ?= build/layout
SIGNOFF_CORES ?= 6
CI_CORES ?= 12
# --record for a run whose figures go into runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: release area-table all tables vectors model-test units bench test signoff-quick mutants early ci signoff signoff-build signoff-checks signoff-command core-paths antenna-check signal-layers signal-layers-bad handoff integration-docs clean FORCE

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
	tests/lane/run.sh
	tests/pins/run.sh build/pins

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
	$(LISTED) units $(MAKE) units && \
	$(LISTED) signoff_sources signoff run signoff/chepstow.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) --out build/signoff-ci && \
	$(LISTED) synthesis $(MAKE) synth && \
	$(LISTED) placement $(MAKE) layout-ci && \
	$(LISTED) placed_constraints $(MAKE) early && \
	$(LISTED) floorplan_rules python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/detail_place.def --chains $(LAYOUT_DIR)/chains.txt && \
	$(LISTED) equivalence $(MAKE) equivalence EQ_NETLIST=$(LAYOUT_DIR)/detail_place.v EQ_CONSTANTS='{test_mode: 0}'; \
	status=$$?; scripts/check_summary.sh $(CI_RESULTS) ci && exit $$status

# Whole flow to GDS, the sign-off command and the project's own checks
# Every stage that the checks and the sign-off command need is built
# first, then the checks run beside the sign-off command (make -j3
# signoff), and neither builds anything. Each check runs to its end
# whatever the others give, and the target fails at the end if one failed.
# The checks run through sub-makes, whose lines the target mode of
# --output-sync leaves ungrouped, so each part's output, sub-makes
# included, is printed whole when it ends.
signoff: signoff-build
	$(MAKE) --no-print-directory -k --output-sync=recurse signoff-checks signoff-command

signoff-build: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/chains.txt
	$(MAKE) --no-print-directory eq-core-synth
	$(MAKE) --no-print-directory handoff-views HANDOFF_RUN=$(RUN)

CHECK_RESULTS_FILE := build/signoff-check-results.txt
signoff-checks: export CHECK_RESULTS := $(abspath $(CHECK_RESULTS_FILE))

signoff-checks: $(LAYOUT_DIR)/final.gds
	@rm -f $(CHECK_RESULTS_FILE)
	-$(LISTED) backend_check $(MAKE) --no-print-directory backend-check
	-$(LISTED) equivalence $(MAKE) --no-print-directory equivalence EQ_NETLIST=$(LAYOUT_DIR)/final.v EQ_CONSTANTS='{test_mode: 0}'
	-$(LISTED) scan_shift $(MAKE) --no-print-directory scan-shift
	-$(LISTED) scan_shift_gates_closed $(MAKE) --no-print-directory scan-shift-gates-closed
	-$(LISTED) reset_4state $(MAKE) --no-print-directory reset-sim RESET_NETLISTS='build/synth/chepstow.v $(LAYOUT_DIR)/final.v'
	-$(LISTED) mbist_netlist $(MAKE) --no-print-directory mbist-sim MBIST_NETLIST=$(LAYOUT_DIR)/final.v
	-$(LISTED) shift_ir_drop $(MAKE) --no-print-directory shift-ir LAYOUT_STAGE=final
	-$(LISTED) contention $(MAKE) --no-print-directory contention
	-$(LISTED) dead_time $(MAKE) --no-print-directory dead-time
	-$(LISTED) ssn_estimate $(MAKE) --no-print-directory ssn
	-$(LISTED) ssn_unlisted_classes $(MAKE) --no-print-directory ssn-unlisted
	-$(LISTED) floorplan_rules python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/final.def --chains $(LAYOUT_DIR)/chains.txt
	-$(LISTED) signal_layers $(MAKE) --no-print-directory signal-layers
	-$(LISTED) signal_layers_bad $(MAKE) --no-print-directory signal-layers-bad
	-$(LISTED) fill_rules klayout -b -r scripts/fill_check.py -rd gds=$(LAYOUT_DIR)/final.gds
	-$(LISTED) antenna_strict $(MAKE) --no-print-directory antenna-check
	-$(LISTED) handoff $(MAKE) --no-print-directory handoff-check
	-$(LISTED) handoff_bad $(MAKE) --no-print-directory handoff-check-bad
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
# alone. The pages describe the current release, its layout and its sign-off.
RUN ?= unrecorded
CHECKS_LOG ?= build/signoff.log
# The commit the run was made at, if the checkout has moved on since
RUN_COMMIT ?= $(shell git rev-parse --short HEAD)

# Signal wiring of the routed layout, Metal1 to Metal5 only
signal-layers:
	python3 scripts/check_signal_layers.py --def $(LAYOUT_DIR)/final.def

# The same check must fail on a copy with one signal wire on TopMetal1
signal-layers-bad:
	python3 scripts/add_top_metal_wire.py --def $(LAYOUT_DIR)/final.def --out $(LAYOUT_DIR)/top_metal_wire.def
	scripts/expect_failure.sh signal_layers_bad "signal nets routed above Metal5" $(LAYOUT_DIR)/top_metal_wire.log \
	  python3 scripts/check_signal_layers.py --def $(LAYOUT_DIR)/top_metal_wire.def
	@rm -f $(LAYOUT_DIR)/top_metal_wire.def

integration-docs:
	python3 scripts/bond_pads.py --def $(LAYOUT_DIR)/final_pads.def --run $(RUN) --out doc/bond_pads.rst
	python3 scripts/handover_report.py --release 2.2 --report build/signoff/chepstow/report.json \
	  --checks $(CHECKS_LOG) --run $(RUN) --commit $(RUN_COMMIT) --out doc/handover.rst \
	  $(if $(CHECKS_FROM),--checks-from '$(CHECKS_FROM)')

# Earlier releases
# Each is built in a work tree of its own commit under build/releases, with
# that commit's make and its own build folder inside the work tree, so that
# nothing of the current sources reaches it. JUDGE=1 also runs the release's
# own sign-off command and project checks there. Release 1.1 is release 1.0's
# layout with a functional ECO, so its work tree builds both. SYNTH_ONLY=1
# stops after the release's synthesis.
RELEASE_COMMIT_1.0 := e733037
RELEASE_COMMIT_1.1 := ec21b10
RELEASE_BUILD_1.0 := build/layout/final.gds
RELEASE_BUILD_1.1 := eco-gds
RELEASE_SYNTH_1.0 := synth
RELEASE_SYNTH_1.1 := eco-synth
RELEASE_JUDGE_1.0 := signoff
RELEASE_JUDGE_1.1 := eco-signoff-checks eco-signoff-command
RELEASE_TREE = build/releases/$(RELEASE)
comma := ,
RELEASE_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_TREE)

release:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "release: name RELEASE=1.0 or RELEASE=1.1"; exit 1; }
	@if [ -d $(RELEASE_TREE) ]; then \
	  test "$$(git -C $(RELEASE_TREE) rev-parse --short=7 HEAD)" = $(RELEASE_COMMIT_$(RELEASE)) || \
	    { echo "release: $(RELEASE_TREE) is not at $(RELEASE_COMMIT_$(RELEASE))"; exit 1; }; \
	else \
	  mkdir -p build/releases && git worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT_$(RELEASE)); \
	fi
	@echo "release $(RELEASE): building at $(RELEASE_COMMIT_$(RELEASE)) in $(RELEASE_TREE)"
	$(RELEASE_MAKE) $(if $(SYNTH_ONLY),$(RELEASE_SYNTH_$(RELEASE)),$(RELEASE_BUILD_$(RELEASE)))
	$(if $(JUDGE),$(RELEASE_MAKE) -k $(RELEASE_JUDGE_$(RELEASE)) SIGNOFF_CORES=$(SIGNOFF_CORES))
	$(if $(SYNTH_ONLY),,@cd $(RELEASE_TREE) && sha256sum $(if $(filter 1.1,$(RELEASE)),build/eco/layout,build/layout)/final.{def$(comma)gds})

# Cell area by unit at synthesis against release 1.1's
AREA_BEFORE := build/releases/1.1/build/eco/src/build/synth/chepstow.v
AREA_RECORD ?= build/area_by_unit.rst

$(AREA_BEFORE):
	$(MAKE) --no-print-directory release RELEASE=1.1 SYNTH_ONLY=1

area-table: build/synth/chepstow.v $(AREA_BEFORE)
	python3 scripts/area_by_unit.py --before $(AREA_BEFORE) --after build/synth/chepstow.v \
	  --liberty $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --out $(AREA_RECORD)

clean:
	rm -rf build/*

include tools/tools.mk
include tools/layout.mk
include tools/backend.mk
include tools/netlist.mk
include tools/handoff.mk
include tools/checks.mk
include tools/power.mk
