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

# Pair level
PAIR_BUILD := build/sfe_pair
PAIR_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/sfe_pair.json'))['files']))")
PAIR_SDC := constraints/sfe_pair.sdc
STRIPE_VIEWS ?= build/sfe

.PHONY: synth-pair floorplan-pair early-pair

synth-pair: $(PAIR_BUILD)/synth.v
floorplan-pair: $(PAIR_BUILD)/floorplan.def

# Pair synthesis
$(PAIR_BUILD)/synth.v: $(PAIR_RTL_FILES) $(PAIR_SDC) tools/synth.tcl tools/synth_pair.tcl
	@mkdir -p $(PAIR_BUILD)/reports
	@echo "synth: sfe_pair into $(PAIR_BUILD)"
	$(SYNTHESIZE_PAIR) sfe_pair $(PAIR_BUILD) $(PAIR_SDC) $(THREADS) $(PAIR_RTL_FILES) > $(PAIR_BUILD)/synth.log 2>&1 || (tail -20 $(PAIR_BUILD)/synth.log; false)
	@grep -h '^synthesis:' $(PAIR_BUILD)/synth.log
	@python3 scripts/count_cells.py $(PAIR_BUILD)/synth.v | tee $(PAIR_BUILD)/reports/synth_count.txt

# Pair outline, abutted stripes, boundary rows, pins and power grid, from the stripe's abstract in STRIPE_VIEWS
$(PAIR_BUILD)/floorplan.def: $(PAIR_BUILD)/synth.v $(PAIR_SDC) flow/lib/flow.tcl $(wildcard flow/sfe_pair/*.tcl) $(STRIPE_VIEWS)/sfe.lef
	@echo "floorplan: sfe_pair into $(PAIR_BUILD)"
	FLOW_BUILD=$(PAIR_BUILD) STRIPE_VIEWS=$(STRIPE_VIEWS) $(LAYOUT) flow/sfe_pair/floorplan.tcl > $(PAIR_BUILD)/floorplan.log 2>&1 || (tail -20 $(PAIR_BUILD)/floorplan.log; false)
	@grep -h '^floorplan:\|^pins:\|^pdn:' $(PAIR_BUILD)/floorplan.log

# Constraints and exceptions on the synthesized pair
early-pair: $(PAIR_BUILD)/synth.v
	signoff run signoff/sfe_pair.toml --early $(PAIR_BUILD)/synth.v -D stripe_views=$(STRIPE_VIEWS)
