# Layout commands from the clock tree to the GDS

BACKEND_STAGES := cts repair global_route route eco finish gds
KLAYOUT := KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz
BACKEND_SETTINGS := flow/settings.tcl $(wildcard sdc/*.sdc)

.PHONY: backend backend-check backend-picture backend-cts backend-repair backend-global_route backend-route backend-eco backend-final backend-gds

# Stages, each from the database of the one before
# As in layout.mk, each stage depends on the content stamp of its inputs.
$(STAMP_DIR)/cts.sum: flow/cts.tcl $(LAYOUT_DIR)/detail_place.odb
$(STAMP_DIR)/repair.sum: flow/repair.tcl $(LAYOUT_DIR)/cts.odb
$(STAMP_DIR)/global_route.sum: flow/global_route.tcl $(LAYOUT_DIR)/repair.odb
$(STAMP_DIR)/route.sum: flow/route.tcl $(LAYOUT_DIR)/global_route.odb
$(STAMP_DIR)/eco.sum: flow/eco.tcl flow/eco_patches.txt $(LAYOUT_DIR)/route.odb
$(STAMP_DIR)/finish.sum: flow/finish.tcl $(LAYOUT_DIR)/eco.odb
$(STAMP_DIR)/gds.sum: flow/gds.py flow/bondpad_70x77.lef flow/settings.tcl $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final_pads.def
$(addprefix $(STAMP_DIR)/,$(addsuffix .sum,$(BACKEND_STAGES))): $(BACKEND_SETTINGS)

$(foreach stage,cts repair global_route route eco,$(eval $(LAYOUT_DIR)/$(stage).odb: $(STAMP_DIR)/$(stage).sum))

$(addprefix $(LAYOUT_DIR)/,$(addsuffix .odb,cts repair global_route route eco)):
	@echo "layout: $(basename $(notdir $@)), log in $(basename $@).log"
	$(LAYPNR) flow/$(basename $(notdir $@)).tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

# Fill cells, checks, and the database, DEF and netlist for sign-off
$(LAYOUT_DIR)/final.odb: $(STAMP_DIR)/finish.sum
	@echo "layout: finish, log in $(LAYOUT_DIR)/finish.log"
	$(LAYPNR) flow/finish.tcl > $(LAYOUT_DIR)/finish.log 2>&1 || { tail -20 $(LAYOUT_DIR)/finish.log; exit 1; }

# The finish stage writes these beside the database
$(LAYOUT_DIR)/final_pads.def $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb

# GDS with the kit's cells, fill and the seal ring
$(LAYOUT_DIR)/final.gds: $(STAMP_DIR)/gds.sum
	@echo "layout: GDS, log in $(LAYOUT_DIR)/gds.log"
	$(KLAYOUT) -r flow/gds.py -rd layout_dir=$(abspath $(LAYOUT_DIR)) > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@tail -3 $(LAYOUT_DIR)/gds.log

backend-cts: $(LAYOUT_DIR)/cts.odb
backend-repair: $(LAYOUT_DIR)/repair.odb
backend-global_route: $(LAYOUT_DIR)/global_route.odb
backend-route: $(LAYOUT_DIR)/route.odb
backend-eco: $(LAYOUT_DIR)/eco.odb
backend-final: $(LAYOUT_DIR)/final.odb
backend-gds: $(LAYOUT_DIR)/final.gds

# Whole back end
backend: $(LAYOUT_DIR)/final.gds backend-check backend-picture

# Clock offset, output switching times, utilization and hold share of the final layout
backend-check: $(LAYOUT_DIR)/final.odb
	OFFSET_STAGE=final OFFSET_PARASITICS=extracted $(LAYPNR) scripts/macro_clock_offset.tcl > $(LAYOUT_DIR)/macro_clock_offset.log 2>&1; \
	  status=$$?; grep -E '^(slow|fast)|PASSED|FAILED|Error' $(LAYOUT_DIR)/macro_clock_offset.log; test $$status -eq 0
	TIMES_STAGE=final $(LAYPNR) scripts/output_times.tcl > $(LAYOUT_DIR)/output_times.log 2>&1 || { tail -20 $(LAYOUT_DIR)/output_times.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/output_times.log
	python3 scripts/utilization.py --def $(LAYOUT_DIR)/final.def
	python3 scripts/hold_share.py --def $(LAYOUT_DIR)/final.def \
	  --hold-list $(LAYOUT_DIR)/cts_hold_cells.txt \
	  --hold-list $(LAYOUT_DIR)/hold_cells.txt \
	  --hold-list $(LAYOUT_DIR)/eco_hold_cells.txt

# Picture of the routed layout
backend-picture: $(LAYOUT_DIR)/final.odb
	PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_PNG=$(LAYOUT_DIR)/routed.png $(PICTURE)
	magick $(LAYOUT_DIR)/routed.png -resize 560x560 -colors 128 doc/layout_routed.png
