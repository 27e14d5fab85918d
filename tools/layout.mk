# Layout commands through detailed placement

LAYOUT_DIR ?= build/layout
LAYOUT_THREADS ?= 8
LAYOUT_NETLIST ?= build/synth/chepstow.v
LAYOUT_SDC ?= sdc/func.sdc
LAYPNR := LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) laypnr -threads $(LAYOUT_THREADS) -exit
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
LAYOUT_STAGES := floorplan pads macros pdn scan_swap place scan_stitch detail_place
LAYOUT_SETTINGS := flow/settings.tcl

.PHONY: layout layout-ci layout-check layout-picture $(addprefix layout-,$(LAYOUT_STAGES))

# Run each stage on the database of the one before
$(LAYOUT_DIR)/floorplan.odb: flow/floorplan.tcl $(LAYOUT_SETTINGS) $(LAYOUT_NETLIST) $(wildcard sdc/*.sdc)
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: floorplan, log in $(LAYOUT_DIR)/floorplan.log"
	$(LAYPNR) flow/floorplan.tcl > $(LAYOUT_DIR)/floorplan.log 2>&1 || { tail -20 $(LAYOUT_DIR)/floorplan.log; exit 1; }

$(LAYOUT_DIR)/pads.odb: flow/pads.tcl $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/macros.odb: flow/macros.tcl $(LAYOUT_DIR)/pads.odb
$(LAYOUT_DIR)/pdn.odb: flow/pdn.tcl $(LAYOUT_DIR)/macros.odb
$(LAYOUT_DIR)/scan_swap.odb: flow/scan_swap.tcl $(LAYOUT_DIR)/pdn.odb
$(LAYOUT_DIR)/place.odb: flow/place.tcl $(LAYOUT_DIR)/scan_swap.odb
$(LAYOUT_DIR)/scan_stitch.odb: flow/scan_stitch.tcl $(LAYOUT_DIR)/place.odb
$(LAYOUT_DIR)/detail_place.odb: flow/detail_place.tcl $(LAYOUT_DIR)/scan_stitch.odb

$(addprefix $(LAYOUT_DIR)/,$(addsuffix .odb,$(filter-out floorplan,$(LAYOUT_STAGES)))): $(LAYOUT_SETTINGS)
	@echo "layout: $(basename $(notdir $@)), log in $(basename $@).log"
	$(LAYPNR) flow/$(basename $(notdir $@)).tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

$(foreach stage,$(LAYOUT_STAGES),$(eval layout-$(stage): $(LAYOUT_DIR)/$(stage).odb))

# Run the whole flow, or the part that CI runs
layout: $(LAYOUT_DIR)/detail_place.odb layout-check layout-picture

layout-ci: $(LAYOUT_DIR)/place.odb

# Check the floorplan and scan rules
layout-check: $(LAYOUT_DIR)/detail_place.odb
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/detail_place.def --chains $(LAYOUT_DIR)/chains.txt

# Draw the layout and a small copy for the README
layout-picture: $(LAYOUT_DIR)/detail_place.odb
	PICTURE_DEF=$(LAYOUT_DIR)/detail_place.def PICTURE_PNG=$(LAYOUT_DIR)/placed.png $(PICTURE)
	magick $(LAYOUT_DIR)/placed.png -resize 560x560 -colors 128 doc/layout_placed.png
