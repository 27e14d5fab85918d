# Hand-off views from the final layout

HANDOFF_DIR ?= build/handoff
HANDOFF_LAYOUT_DIR ?= $(LAYOUT_DIR)
HANDOFF_SDC ?= sdc/func.sdc
HANDOFF_RUN ?= unrecorded
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_PNR := SDC_FILE=$(HANDOFF_SDC) LAYOUT_DIR=$(HANDOFF_LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) laypnr -threads $(HANDOFF_THREADS) -exit
HANDOFF_BAD_CASES ?= $(sort $(wildcard tests/cases/handoff_*))

.PHONY: handoff-views handoff-check handoff-check-bad

# The views are always written afresh from the layout folder as it stands.
# They take no make prerequisite on the layout, so that a hand-off from a
# recorded run never starts the flow again in that run's folder.
handoff:
	$(MAKE) handoff-views
	$(MAKE) handoff-check

handoff-views:
	@test -f $(HANDOFF_LAYOUT_DIR)/final.odb -a -f $(HANDOFF_LAYOUT_DIR)/final.gds || { echo "handoff: no final.odb and final.gds in $(HANDOFF_LAYOUT_DIR)"; exit 1; }
	@rm -rf $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/rules $(HANDOFF_DIR)/check $(HANDOFF_DIR)/bad
	@rm -f $(HANDOFF_DIR)/chepstow.* $(HANDOFF_DIR)/chepstow_*.* $(HANDOFF_DIR)/manifest.json
	@mkdir -p $(HANDOFF_DIR)/logs

	@echo "handoff: abstract, netlists and constraints, log in $(HANDOFF_DIR)/logs/views.log"
	$(HANDOFF_PNR) flow/handoff_views.tcl > $(HANDOFF_DIR)/logs/views.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/views.log; exit 1; }

	@# One session a corner, with only that corner's libraries loaded
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: model and parasitics at $$corner, log in $(HANDOFF_DIR)/logs/model_$$corner.log"; \
	  HANDOFF_CORNER=$$corner $(HANDOFF_PNR) flow/handoff_model.tcl > $(HANDOFF_DIR)/logs/model_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/model_$$corner.log; exit 1; }; \
	  grep -e "^Scaled" -e "^$$corner setup" $(HANDOFF_DIR)/logs/model_$$corner.log; \
	done

	@echo "handoff: GDS"
	cp $(HANDOFF_LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/chepstow.gds
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --layout-dir $(HANDOFF_LAYOUT_DIR) --run $(HANDOFF_RUN)

handoff-check:
	python3 scripts/check_handoff.py --dir $(HANDOFF_DIR) --sdc $(HANDOFF_SDC)

# Show the check failing on each bad hand-off
# Each case names views of a good hand-off to stand in for others; they
# are linked into a copy of the hand-off, which gets a manifest of its
# own, and the check must fail on it.
handoff-check-bad:
	@test -f $(HANDOFF_DIR)/manifest.json || { echo "handoff: run make handoff first"; exit 1; }
	@test -n "$(HANDOFF_BAD_CASES)" || { echo "handoff: no bad cases in tests/cases"; exit 1; }
	@rm -rf $(HANDOFF_DIR)/bad
	@for case in $(HANDOFF_BAD_CASES); do \
	  name=$$(basename $$case); \
	  bad_dir=$(HANDOFF_DIR)/bad/$$name; \
	  echo "handoff-check-bad: case $$name, log in $$bad_dir.log"; \
	  mkdir -p $$bad_dir; \
	  for view in $$(python3 -c 'import json,sys; print(" ".join(f["file"] for f in json.load(open(sys.argv[1]))["files"]))' $(HANDOFF_DIR)/manifest.json); do \
	    ln $(HANDOFF_DIR)/$$view $$bad_dir/$$view || exit 1; \
	  done; \
	  grep -v '^#' $$case/swap.txt | while read target source; do \
	    [ -n "$$target" ] || continue; \
	    echo "handoff: $$source stands in for $$target"; \
	    rm $$bad_dir/$$target && ln $(HANDOFF_DIR)/$$source $$bad_dir/$$target || exit 1; \
	  done || exit 1; \
	  python3 scripts/handoff_manifest.py --dir $$bad_dir --layout-dir $(HANDOFF_LAYOUT_DIR) --run $(HANDOFF_RUN)-$$name > $$bad_dir.log 2>&1 || { cat $$bad_dir.log; exit 1; }; \
	  if python3 scripts/check_handoff.py --dir $$bad_dir --sdc $(HANDOFF_SDC) >> $$bad_dir.log 2>&1; then \
	    tail -5 $$bad_dir.log; echo "handoff-check-bad: the check passed the bad hand-off $$name"; exit 1; \
	  fi; \
	  sed -n '/^check_handoff: FAILED/,$$p' $$bad_dir.log; \
	  echo "handoff-check-bad: the check failed on $$name, as it must"; \
	done
