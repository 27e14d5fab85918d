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
$(STAMP_DIR)/floorplan.sum: flow/floorplan.tcl $(LAYOUT_SETTINGS) $(LAYOUT_NETLIST) $(wildcard sdc/*.sdc)

$(LAYOUT_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.sum
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: floorplan, log in $(LAYOUT_DIR)/floorplan.log"
	$(LAYPNR) flow/floorplan.tcl > $(LAYOUT_DIR)/floorplan.log 2>&1 || { tail -20 $(LAYOUT_DIR)/floorplan.log; exit 1; }

$(STAMP_DIR)/pads.sum: flow/pads.tcl $(LAYOUT_DIR)/floorplan.odb
$(STAMP_DIR)/macros.sum: flow/macros.tcl $(LAYOUT_DIR)/pads.odb
$(STAMP_DIR)/pdn.sum: flow/pdn.tcl $(LAYOUT_DIR)/macros.odb
$(STAMP_DIR)/scan_swap.sum: flow/scan_swap.tcl $(LAYOUT_DIR)/pdn.odb
$(STAMP_DIR)/place.sum: flow/place.tcl $(LAYOUT_DIR)/scan_swap.odb
$(STAMP_DIR)/scan_stitch.sum: flow/scan_stitch.tcl $(LAYOUT_DIR)/place.odb
$(STAMP_DIR)/detail_place.sum: flow/detail_place.tcl $(LAYOUT_DIR)/scan_stitch.odb

$(LAYOUT_DIR)/pads.odb: $(STAMP_DIR)/pads.sum
$(LAYOUT_DIR)/macros.odb: $(STAMP_DIR)/macros.sum
$(LAYOUT_DIR)/pdn.odb: $(STAMP_DIR)/pdn.sum
$(LAYOUT_DIR)/scan_swap.odb: $(STAMP_DIR)/scan_swap.sum
$(LAYOUT_DIR)/place.odb: $(STAMP_DIR)/place.sum
$(LAYOUT_DIR)/scan_stitch.odb: $(STAMP_DIR)/scan_stitch.sum
$(LAYOUT_DIR)/detail_place.odb: $(STAMP_DIR)/detail_place.sum

$(addprefix $(STAMP_DIR)/,$(addsuffix .sum,$(filter-out floorplan,$(LAYOUT_STAGES)))): $(LAYOUT_SETTINGS)

$(addprefix $(LAYOUT_DIR)/,$(addsuffix .odb,$(filter-out floorplan,$(LAYOUT_STAGES)))):
	@echo "layout: $(basename $(notdir $@)), log in $(basename $@).log"
	$(LAYPNR) flow/$(basename $(notdir $@)).tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

$(foreach stage,$(LAYOUT_STAGES),$(eval layout-$(stage): $(LAYOUT_DIR)/$(stage).odb))

# The stitching stage writes the chain list beside its database
$(LAYOUT_DIR)/chains.txt: $(LAYOUT_DIR)/scan_stitch.odb

# Run the whole flow, or the part that CI runs
layout: $(LAYOUT_DIR)/detail_place.odb layout-check layout-picture

layout-ci: $(LAYOUT_DIR)/detail_place.odb

# Check the floorplan and scan rules
layout-check: $(LAYOUT_DIR)/detail_place.odb
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/detail_place.def --chains $(LAYOUT_DIR)/chains.txt

# Draw the layout and a small copy for the README
layout-picture: $(LAYOUT_DIR)/detail_place.odb
	PICTURE_DEF=$(LAYOUT_DIR)/detail_place.def PICTURE_PNG=$(LAYOUT_DIR)/placed.png $(PICTURE)
	magick $(LAYOUT_DIR)/placed.png -resize 560x560 -colors 128 doc/layout_placed.png
