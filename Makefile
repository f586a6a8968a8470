# murun-SFE make flow

include tools/tools.mk

DESIGN := sfe
BUILD ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(DESIGN).json'))['files']))")
SDC := constraints/$(DESIGN).sdc
FLOW_SCRIPTS := $(wildcard flow/lib/*.tcl) flow/$(DESIGN)/setup.tcl
OPENROAD := openroad -threads $(THREADS) -no_splash -exit

export FLOW_BUILD := $(BUILD)

.PHONY: synth floorplan place check-floorplan early equivalence clean-flow

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.def
place: $(BUILD)/place.def

# Synthesis
$(BUILD)/synth.v: $(RTL_FILES) $(SDC) tools/synth.tcl
	@mkdir -p $(BUILD)/reports
	@echo "synth: $(DESIGN) into $(BUILD)"
	$(SYNTHESIZE) $(DESIGN) $(BUILD) $(SDC) $(THREADS) $(RTL_FILES) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; false)
	@grep -h '^synthesis:' $(BUILD)/synth.log
	@python3 scripts/count_cells.py $(BUILD)/synth.v | tee $(BUILD)/reports/synth_count.txt

# Floorplan, pins, scan flops and power grid
$(BUILD)/floorplan.def: $(BUILD)/synth.v $(SDC) $(FLOW_SCRIPTS) flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pins.tcl flow/$(DESIGN)/pdn.tcl
	@echo "floorplan: $(DESIGN) into $(BUILD)"
	$(LAYOUT) flow/$(DESIGN)/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; false)
	@grep -h '^floorplan:\|^pins:\|^scan:' $(BUILD)/floorplan.log

# Global placement, scan chains, timing and a picture
$(BUILD)/place.def: $(BUILD)/floorplan.def flow/$(DESIGN)/place.tcl
	@echo "place: $(DESIGN) into $(BUILD)"
	$(LAYOUT) flow/$(DESIGN)/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; false)
	@grep -h '^flow: .*WNS\|^scan: chain' $(BUILD)/place.log
	PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$(BUILD)/reports/place.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/lib/picture.tcl > $(BUILD)/picture.log 2>&1

# Floorplan and scan targets held against the placed design
check-floorplan: $(BUILD)/place.def
	CHECK_DEF=$(BUILD)/place.def $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/reports/check_floorplan.txt | grep '^check:'
	@grep -q '^check: all checks passed' $(BUILD)/reports/check_floorplan.txt

# Constraints and exceptions on the placed design
early: $(BUILD)/place.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.def

# Equivalence of the placed netlist, after scan, with the RTL
equivalence: $(BUILD)/place.def
	$(EQUIVALENCE_RUN) $(DESIGN) $(BUILD) $(THREADS) $(RTL_FILES)

clean-flow:
	rm -rf $(BUILD)/*.def $(BUILD)/*.odb $(BUILD)/*.log $(BUILD)/reports
