# murun-SFE make flow

include tools/tools.mk

DESIGN := sfe
BUILD ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(DESIGN).json'))['files']))")
SDC := constraints/$(DESIGN).sdc
FLOW_SCRIPTS := $(wildcard flow/lib/*.tcl) flow/$(DESIGN)/setup.tcl
BLOCK_SETUP := flow/$(DESIGN)/setup.tcl flow/lib/flow.tcl $(LAYOUT_STEPS)
OPENROAD := openroad -threads $(THREADS) -no_splash -exit
PYTHON_EXE ?= python3

export FLOW_BUILD := $(BUILD)

# Content stamps
# A stage runs when the hashes of its inputs' content and of its settings differ from those stamped after
# its last successful run, or when an output is missing or differs from its stamp. File dates are never
# compared, so a build folder restored into a fresh clone of the same commit is used as it stands.
# $(call stage,STAMP,OUTPUTS,INPUTS,SETTINGS) checks a stage and gives its wanted-hash file, which is dated
# after the target only when the stage must run. The first output is the target, whose recipe ends with
# $(stamp_done), and a stage is defined before the stages that read it. A setting is a variable, hashed as
# written so that THREADS never starts a rerun, or a literal NAME=VALUE. The kit and the installed tools
# are not hashed, so remove the stamps folders after updating them.
STAMP = $(PYTHON_EXE) scripts/stamp.py
STAMPS := $(BUILD)/stamps
LAYOUT_SETTINGS := LAYOUT PDK_ROOT FLOW_HOME

.PHONY: FORCE

stage = $(eval $(call stage_check,$1,$2,$3,$4))$1.want
stamp_done = @$(STAMP) done $(stamp_of_$@)
setting_text = $(if $(findstring =,$1),$1,$1=$(subst ','\'',$(value $1)))

define stage_check
$(foreach output,$2,$(eval stamp_of_$(output) := $1)$(eval target_of_$(output) := $(firstword $2)))
$1.want: $(foreach input,$3,$(or $(target_of_$(input)),$(input))) FORCE
	+@$$(STAMP) check $1 --outputs $2 --inputs $3 \
		--settings $$(foreach setting,$4,'$$(call setting_text,$$(setting))') \
		--after $$(sort $$(foreach input,$3,$$(stamp_of_$$(input))))
endef

.PHONY: synth floorplan place cts route eco final gds views check-floorplan early equivalence clean-flow

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.def
place: $(BUILD)/place.def
cts: $(BUILD)/cts.def
route: $(BUILD)/route.def
eco: $(BUILD)/eco.def
final: $(BUILD)/final.def
gds: $(BUILD)/final.gds
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SHIFT_VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
views: $(BUILD)/views/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(DESIGN)_$(corner).lib) \
	$(foreach corner,$(SHIFT_VIEW_CORNERS),$(BUILD)/views/$(DESIGN)_shift_$(corner).lib)

# Synthesis
$(BUILD)/synth.v: $(call stage,$(STAMPS)/synth,$(BUILD)/synth.v $(BUILD)/synth_registers.tsv,$(RTL_FILES) $(SDC) tools/synth.tcl scripts/count_cells.py,SYNTHESIZE PDK_ROOT)
	@mkdir -p $(BUILD)/reports
	@echo "synth: $(DESIGN) into $(BUILD)"
	$(SYNTHESIZE) $(DESIGN) $(BUILD) $(SDC) $(THREADS) $(RTL_FILES) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; false)
	@grep -h '^synthesis:' $(BUILD)/synth.log
	@python3 scripts/count_cells.py $(BUILD)/synth.v | tee $(BUILD)/reports/synth_count.txt
	$(stamp_done)

# Floorplan, pins, scan flops and power grid
$(BUILD)/floorplan.def: $(call stage,$(STAMPS)/floorplan,$(BUILD)/floorplan.def $(BUILD)/floorplan.odb,\
	$(BUILD)/synth.v $(SDC) $(BLOCK_SETUP) flow/lib/scan.tcl flow/lib/spares.tcl $(addprefix flow/$(DESIGN)/,floorplan.tcl pins.tcl pdn.tcl),$(LAYOUT_SETTINGS))
	@echo "floorplan: $(DESIGN) into $(BUILD)"
	$(LAYOUT) flow/$(DESIGN)/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; false)
	@grep -h '^floorplan:\|^pins:\|^scan:' $(BUILD)/floorplan.log
	$(stamp_done)

# Global placement, scan chains, timing and a picture
$(BUILD)/place.def: $(call stage,$(STAMPS)/place,$(BUILD)/place.def $(BUILD)/place.odb $(BUILD)/place.v,\
	$(BUILD)/floorplan.odb $(SDC) $(BLOCK_SETUP) flow/lib/scan.tcl flow/lib/ports.tcl flow/lib/read_registers.tcl flow/lib/bist_registers.tcl flow/lib/spares.tcl flow/$(DESIGN)/place.tcl flow/lib/picture.tcl,\
	$(LAYOUT_SETTINGS))
	@echo "place: $(DESIGN) into $(BUILD)"
	$(LAYOUT) flow/$(DESIGN)/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; false)
	@grep -h '^flow: .*WNS\|^scan: chain\|^bist' $(BUILD)/place.log
	PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=$(BUILD)/reports/place.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/lib/picture.tcl > $(BUILD)/picture.log 2>&1
	$(stamp_done)

# Clock trees, timing repair against the built trees
$(BUILD)/cts.def: $(call stage,$(STAMPS)/cts,$(BUILD)/cts.def $(BUILD)/cts.odb,\
	$(BUILD)/place.odb $(SDC) $(BLOCK_SETUP) flow/$(DESIGN)/clock.tcl $(addprefix flow/lib/,ties.tcl spares.tcl ports.tcl scan_out.tcl clock_tree.tcl clock_gates.tcl hold.tcl),$(LAYOUT_SETTINGS))
	@echo "cts: $(DESIGN) into $(BUILD)"
	$(LAYOUT) flow/$(DESIGN)/clock.tcl > $(BUILD)/cts.log 2>&1 || (tail -20 $(BUILD)/cts.log; false)
	@grep -h '^flow: .*WNS\|CTS-0901' $(BUILD)/cts.log
	$(stamp_done)

# Global routing, repair, antennas, detailed routing and fill
$(BUILD)/route.def: $(call stage,$(STAMPS)/route,$(BUILD)/route.def $(BUILD)/route.odb,\
	$(BUILD)/cts.odb $(SDC) $(BLOCK_SETUP) flow/$(DESIGN)/route.tcl flow/lib/scan_out.tcl flow/lib/clock_tree.tcl flow/lib/hold.tcl \
	flow/lib/read_registers.tcl flow/lib/bist_registers.tcl,$(LAYOUT_SETTINGS))
	@echo "route: $(DESIGN) into $(BUILD)"
	$(LAYOUT) flow/$(DESIGN)/route.tcl > $(BUILD)/route.log 2>&1 || (tail -20 $(BUILD)/route.log; false)
	@grep -h '^flow: .*WNS\|^route:\|GRT-9010\|^bist:' $(BUILD)/route.log
	$(stamp_done)

# Repair on extracted wires and fixes at sign-off's wire values, with the changed nets routed again
# A build of a metal-only change names its base layout in ECO_START, and its change stage rewires spare cells
# of that layout instead.
ifndef ECO_START
$(BUILD)/eco.def: $(call stage,$(STAMPS)/eco,$(BUILD)/eco.def $(BUILD)/eco.odb,\
	$(BUILD)/route.odb $(SDC) $(BLOCK_SETUP) flow/$(DESIGN)/eco.tcl flow/lib/eco.tcl flow/lib/clock_tree.tcl $(ECO_REPAIR) flow/lib/scan_out.tcl,$(LAYOUT_SETTINGS) ECO_REPAIR)
	@echo "eco: $(DESIGN) into $(BUILD)"
	$(LAYOUT) flow/$(DESIGN)/eco.tcl > $(BUILD)/eco.log 2>&1 || (tail -20 $(BUILD)/eco.log; false)
	@grep -h '^eco: $(DESIGN) ' $(BUILD)/eco.log
	$(stamp_done)
else
$(BUILD)/eco.def: $(call stage,$(STAMPS)/eco,$(BUILD)/eco.def $(BUILD)/eco.odb,\
	$(ECO_START) $(SDC) $(BLOCK_SETUP) flow/$(DESIGN)/$(ECO_SCRIPT) flow/lib/metal_eco.tcl flow/lib/eco.tcl flow/lib/scan_out.tcl,\
	$(LAYOUT_SETTINGS) ECO_START ECO_SCRIPT)
	@mkdir -p $(BUILD)/reports
	@echo "eco: $(ECO_SCRIPT) on $(ECO_START) into $(BUILD)"
	ECO_START=$(ECO_START) $(LAYOUT) flow/$(DESIGN)/$(ECO_SCRIPT) > $(BUILD)/eco.log 2>&1 || (tail -20 $(BUILD)/eco.log; false)
	@grep -h '^metal eco: ' $(BUILD)/eco.log
	$(stamp_done)
endif

# Final database, netlists, constraints, parasitics and timing
$(BUILD)/final.def: $(call stage,$(STAMPS)/final,$(addprefix $(BUILD)/final,.def .odb .v _power.v .sdc .spef),\
	$(BUILD)/eco.odb $(SDC) $(BLOCK_SETUP) flow/$(DESIGN)/finish.tcl flow/lib/scan_out.tcl flow/lib/picture.tcl \
	flow/lib/read_registers.tcl flow/lib/bist_registers.tcl,$(LAYOUT_SETTINGS))
	@echo "final: $(DESIGN) into $(BUILD)"
	$(LAYOUT) flow/$(DESIGN)/finish.tcl > $(BUILD)/final.log 2>&1 || (tail -20 $(BUILD)/final.log; false)
	@grep -h '^flow: .*WNS\|^bist:' $(BUILD)/final.log
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(BUILD)/reports/final.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/lib/picture.tcl > $(BUILD)/picture_final.log 2>&1
	$(stamp_done)

# Layout stream of the final DEF with the cells' and SRAMs' layouts
$(BUILD)/final.gds: $(call stage,$(STAMPS)/gds,$(BUILD)/final.gds,$(BUILD)/final.def scripts/merge_gds.py,PYTHON_EXE PDK_ROOT)
	GDS_TOP=$(DESIGN) GDS_DEF=$(BUILD)/final.def GDS_OUT=$@ $(PYTHON_EXE) scripts/merge_gds.py > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; false)
	@grep -h '^gds: [0-9]' $(BUILD)/gds.log
	$(stamp_done)

# Sign-off's extraction of the final layout: nominal, and at each corner's wire values
# Sign-off extracts with OpenROAD itself, not the router, from the DEF with the technology LEF's cut
# resistances, and scales the capacitance to 1.12 of nominal at slow (maximum RC) and 0.88 at fast (minimum
# RC). The views, the own timing checks and the hand-off all read these files. The final stage's router
# extraction (final.spef) serves the flow's own reports.
EXTRACT = openroad -threads $(THREADS) -no_splash -exit
PARASITICS := $(BUILD)/parasitics
SPEF_CAPACITANCE_slow_max := 1.12
SPEF_CAPACITANCE_fast_min := 0.88
SPEF_slow := slow_max
SPEF_typ := typ_nominal
SPEF_fast := fast_min
BLOCK_SPEFS := $(foreach corner,slow typ fast,$(PARASITICS)/$(DESIGN)_$(SPEF_$(corner)).spef)
.PHONY: parasitics
parasitics: $(BLOCK_SPEFS)

$(PARASITICS)/$(DESIGN)_typ_nominal.spef: $(call stage,$(STAMPS)/parasitics,$(PARASITICS)/$(DESIGN)_typ_nominal.spef,\
	$(BUILD)/final.def $(BLOCK_SETUP) scripts/extract_parasitics.tcl,EXTRACT PDK_ROOT FLOW_HOME)
	@mkdir -p $(PARASITICS)
	EXTRACT_THREADS=$(THREADS) EXTRACT_SETUP=flow/$(DESIGN)/setup.tcl EXTRACT_DEF=$(BUILD)/final.def EXTRACT_SPEF=$@ \
		$(EXTRACT) scripts/extract_parasitics.tcl > $(PARASITICS)/extract.log 2>&1 || (tail -20 $(PARASITICS)/extract.log; false)
	@grep -h '^parasitics:' $(PARASITICS)/extract.log
	$(stamp_done)

# Maximum and minimum RC from the nominal file: $(call corner_spefs,STAMPS,FOLDER,NAME)
define corner_spefs
$(foreach corner,slow_max fast_min,$(eval $2/$3_$(corner).spef: $(call stage,$1/parasitics_$(corner),$2/$3_$(corner).spef,\
	$2/$3_typ_nominal.spef scripts/scale_spef.py,PYTHON_EXE capacitance=$(SPEF_CAPACITANCE_$(corner)))))
$2/$3_%.spef:
	$$(PYTHON_EXE) scripts/scale_spef.py $2/$3_typ_nominal.spef $$@ --capacitance $$(SPEF_CAPACITANCE_$$*)
	$$(stamp_done)
endef
$(eval $(call corner_spefs,$(STAMPS),$(PARASITICS),$(DESIGN)))

# Abstract and timing views, one corner and mode a session, from the SDC without clock port drivers
# The functional views time the chip in functional mode and the shift views its shift mode, each on sign-off's
# extraction of its corner. The functional slow session writes the abstract as well.
VIEW_NAMES := $(VIEW_CORNERS) $(addprefix shift_,$(SHIFT_VIEW_CORNERS))
view_corner = $(firstword $(subst _, ,$(patsubst shift_%,%,$1)))
view_spef = $(PARASITICS)/$(DESIGN)_$(SPEF_$(view_corner)).spef
define view_stage
$(BUILD)/views/$(DESIGN)_$1.lib: $(call stage,$(STAMPS)/views_$1,\
	$(BUILD)/views/$(DESIGN)_$1.lib $(if $(filter slow_1p08V_125C,$1),$(BUILD)/views/$(DESIGN).lef),\
	$(BUILD)/final.odb $(call view_spef,$1) $(SDC) $(BLOCK_SETUP) flow/$(DESIGN)/views.tcl,$(LAYOUT_SETTINGS) VIEW_CORNER VIEW_MODE SDC_CLOCK_DRIVERS=0)
$(BUILD)/views/$(DESIGN)_$1.lib: VIEW_CORNER = $(call view_corner,$1)
$(BUILD)/views/$(DESIGN)_$1.lib: VIEW_SPEF = $(call view_spef,$1)
endef
$(foreach view,$(VIEW_NAMES),$(eval $(call view_stage,$(view))))
$(BUILD)/views/$(DESIGN).lef: $(BUILD)/views/$(DESIGN)_slow_1p08V_125C.lib
$(BUILD)/views/$(DESIGN)_shift_%.lib: VIEW_MODE = shift
VIEW_MODE = func
$(BUILD)/views/$(DESIGN)_%.lib:
	@mkdir -p $(BUILD)/views
	SDC_CLOCK_DRIVERS=0 VIEW_CORNER=$(VIEW_CORNER) VIEW_MODE=$(VIEW_MODE) VIEW_SPEF=$(VIEW_SPEF) $(LAYOUT) flow/$(DESIGN)/views.tcl \
		> $(BUILD)/views/$(VIEW_MODE)_$(VIEW_CORNER).log 2>&1 || (tail -20 $(BUILD)/views/$(VIEW_MODE)_$(VIEW_CORNER).log; false)
	@grep -h '^views:' $(BUILD)/views/$(VIEW_MODE)_$(VIEW_CORNER).log
	$(stamp_done)

# Floorplan and scan targets held against the placed design
check-floorplan: $(BUILD)/place.def
	CHECK_DEF=$(BUILD)/place.def CHECK_FLOORPLAN_LOG=$(BUILD)/floorplan.log $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/reports/check_floorplan.txt | grep '^check:'
	@grep -q '^check: all checks passed' $(BUILD)/reports/check_floorplan.txt

# The same targets held against the final layout, in make signoff
.PHONY: check-floorplan-final
check-floorplan-final:
	$(MAKE) --no-print-directory final
	CHECK_DEF=$(BUILD)/final.def CHECK_FLOORPLAN_LOG=$(BUILD)/floorplan.log $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/reports/check_floorplan_final.txt | grep '^check:'
	@grep -q '^check: all checks passed' $(BUILD)/reports/check_floorplan_final.txt

# Spare set of a layout with a netlist (SPARES_STAGE, final or place) against the floorplan's plan, in make
# signoff, and the same check on copies with a group moved, a group removed and a flop off its chain
SPARES_STAGE ?= final
SPARE_GATE_REACH ?= 150
SPARE_FLOP_REACH ?= 300
SPARE_SHARE_MAX ?= 2
SPARE_RULES = --gate-reach $(SPARE_GATE_REACH) --flop-reach $(SPARE_FLOP_REACH) --max-share $(SPARE_SHARE_MAX)
SPARE_LAYOUT = $(BUILD)/floorplan.def $(BUILD)/$(SPARES_STAGE).def $(BUILD)/$(SPARES_STAGE).v

.PHONY: check-spares check-spares-faults
check-spares: $(BUILD)/$(SPARES_STAGE).def
	@mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) scripts/check_spares.py $(SPARE_LAYOUT) $(SPARE_RULES) 2>&1 | tee $(BUILD)/reports/check_spares_$(SPARES_STAGE).txt
	@grep -q '^spares: PASS' $(BUILD)/reports/check_spares_$(SPARES_STAGE).txt

check-spares-faults: $(BUILD)/$(SPARES_STAGE).def
	@mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) scripts/check_spares_faults.py $(SPARE_LAYOUT) --out $(BUILD)/spare_faults $(SPARE_RULES) 2>&1 \
		| tee $(BUILD)/reports/check_spares_faults.txt
	@grep -q '^faults: PASS' $(BUILD)/reports/check_spares_faults.txt

# Constraints and exceptions on the placed design
early: $(BUILD)/place.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.def

# Equivalence of the placed netlist, after scan, with the RTL
equivalence: $(BUILD)/place.def
	$(EQUIVALENCE_RUN) $(DESIGN) $(BUILD) $(THREADS) $(RTL_FILES)

# Cells that the layout inserted and removed, by the step that made them
# Picture of the spare groups and revision ties of the final layout, with each group's 150 um reach
SPARE_PICTURE ?= $(BUILD)/reports/spares.png
KIT_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef)
.PHONY: spare-picture
spare-picture: $(BUILD)/final.def
	$(PYTHON_EXE) scripts/spare_picture.py $(BUILD)/final.def $(SPARE_PICTURE) $(addprefix --lef ,$(KIT_LEFS))

# Picture of the BIST registers, pattern buffers and controller registers of a stage's layout, with where each
# macro's registers stand
BIST_PICTURE_STAGE ?= final
.PHONY: bist-picture
bist-picture: $(BUILD)/$(BIST_PICTURE_STAGE).def
	$(PYTHON_EXE) scripts/bist_picture.py $(BUILD)/$(BIST_PICTURE_STAGE).def $(BUILD)/reports/bist_$(BIST_PICTURE_STAGE).png \
		$(addprefix --lef ,$(KIT_LEFS))

# Free spare cells of a change's layout in a 3 x 3 grid of the core and by role, less those that the change
# records name (one record for each change made so far)
SPARES_LEFT_DEF ?= $(BUILD)/final.def
SPARES_LEFT_RECORDS ?=
.PHONY: spares-left
spares-left:
	$(PYTHON_EXE) scripts/spares_left.py $(SPARES_LEFT_DEF) $(addprefix --record ,$(SPARES_LEFT_RECORDS))

.PHONY: count-inserted
# Cells that the layout inserts, fill and antenna diodes aside, against release 1.2's target
INSERTED_MAX ?= 10000

count-inserted: $(BUILD)/final.def
	@mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) scripts/count_inserted.py $(BUILD)/synth.v $(BUILD)/final.v --masters --max-inserted $(INSERTED_MAX) > $(BUILD)/reports/inserted.txt; \
		status=$$?; grep -v '^  ' $(BUILD)/reports/inserted.txt; exit $$status

# Worst functional setup slack of each register group at a saved stage (PATHS_STAGE=place by default)
PATHS_STAGE ?= place
PATHS_LIMIT ?= 1.0
.PHONY: unit-paths
unit-paths:
	PATHS_STAGE=$(PATHS_STAGE) PATHS_LIMIT=$(PATHS_LIMIT) $(LAYOUT) scripts/unit_paths.tcl > $(BUILD)/reports/$(PATHS_STAGE).groups.log 2>&1 \
		|| { tail -20 $(BUILD)/reports/$(PATHS_STAGE).groups.log; exit 1; }
	@grep -h '^paths:' $(BUILD)/reports/$(PATHS_STAGE).groups.log
	@head -25 $(BUILD)/reports/$(PATHS_STAGE).groups.txt

# Clock insertion delay by subtree at a saved stage: placement estimates at cts, and at final sign-off's
# extraction at the slow corner (make parasitics first)
SUBTREE_STAGE ?= cts
.PHONY: clock-subtrees
clock-subtrees:
	SUBTREE_DATABASE=$(BUILD)/$(SUBTREE_STAGE).odb SUBTREE_REPORT=$(BUILD)/reports/$(SUBTREE_STAGE).subtrees.txt \
		SUBTREE_SPEF=$(if $(filter final,$(SUBTREE_STAGE)),$(PARASITICS)/$(DESIGN)_$(SPEF_slow).spef) \
		$(LAYOUT) scripts/clock_subtrees.tcl > $(BUILD)/reports/$(SUBTREE_STAGE).subtrees.log 2>&1 \
		|| { tail -20 $(BUILD)/reports/$(SUBTREE_STAGE).subtrees.log; exit 1; }
	@grep -h '^subtrees: clk' $(BUILD)/reports/$(SUBTREE_STAGE).subtrees.log
	@cat $(BUILD)/reports/$(SUBTREE_STAGE).subtrees.txt

# Endpoint slacks of the final layout as each stage's estimate times them, against sign-off's
SIGNOFF_TIMING ?= build/signoff/$(DESIGN)/timing/func
STAGE_ESTIMATES := placement global_route nominal extraction
.PHONY: stage-slack
stage-slack: $(BUILD)/final.def
	@mkdir -p $(BUILD)/reports/stage_slack
	@for estimate in $(STAGE_ESTIMATES); do \
	  STAGE_DATABASE=$(BUILD)/final.odb STAGE_ESTIMATE=$$estimate STAGE_TABLE=$(BUILD)/reports/stage_slack/$$estimate.tsv \
	    $(LAYOUT) scripts/stage_slack.tcl > $(BUILD)/reports/stage_slack/$$estimate.log 2>&1 \
	    || { tail -20 $(BUILD)/reports/stage_slack/$$estimate.log; exit 1; }; \
	  grep -h '^slack: [a-z_]* setup' $(BUILD)/reports/stage_slack/$$estimate.log; \
	done
	$(PYTHON_EXE) scripts/compare_stage_slack.py --signoff-slow $(SIGNOFF_TIMING)/slow_1p08V_125C/sta.tsv \
	  --signoff-fast $(SIGNOFF_TIMING)/fast_1p32V_m40C/sta.tsv --setup-window 0.8 --hold-window 0.2 \
	  $(foreach estimate,$(STAGE_ESTIMATES),$(estimate)=$(BUILD)/reports/stage_slack/$(estimate).tsv) \
	  > $(BUILD)/reports/stage_slack/compare.txt; status=$$?; cat $(BUILD)/reports/stage_slack/compare.txt; exit $$status

# Hold cells of a layout by the class of path that they pad, at the fast corner
HOLD_DATABASE ?= $(BUILD)/final.odb
HOLD_SPEF ?= $(BUILD)/final.spef
HOLD_OUT ?= $(BUILD)/reports
.PHONY: hold-cells
hold-cells:
	@mkdir -p $(HOLD_OUT)
	@HOLD_DATABASE=$(HOLD_DATABASE) HOLD_SPEF=$(HOLD_SPEF) HOLD_TABLE=$(HOLD_OUT)/hold_cells.tsv \
		$(LAYOUT) scripts/hold_cells.tcl > $(HOLD_OUT)/hold_cells.log 2>&1 \
		|| { grep -h '^hold-cells:' $(HOLD_OUT)/hold_cells.log; tail -5 $(HOLD_OUT)/hold_cells.log; exit 1; }
	@grep -h '^hold-cells:' $(HOLD_OUT)/hold_cells.log

clean-flow:
	rm -rf $(BUILD)/*.def $(BUILD)/*.odb $(BUILD)/*.log $(BUILD)/*.gds $(BUILD)/*.spef $(BUILD)/parasitics $(BUILD)/reports $(BUILD)/views $(STAMPS)

# Pair level
PAIR_BUILD := build/sfe_pair
PAIR_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/sfe_pair.json'))['files']))")
PAIR_SDC := constraints/sfe_pair.sdc
STRIPE_VIEWS ?= build/sfe/views
PAIR_STAMPS := $(PAIR_BUILD)/stamps
PAIR_SETUP := flow/sfe_pair/setup.tcl flow/lib/flow.tcl $(LAYOUT_STEPS)
STRIPE_SLOW := $(STRIPE_VIEWS)/sfe.lef $(STRIPE_VIEWS)/sfe_slow_1p08V_125C.lib
STRIPE_CORNERS := $(STRIPE_SLOW) $(STRIPE_VIEWS)/sfe_fast_1p32V_m40C.lib
STRIPE_SHIFT := $(STRIPE_VIEWS)/sfe_shift_slow_1p08V_125C.lib $(STRIPE_VIEWS)/sfe_shift_fast_1p32V_m40C.lib

.PHONY: synth-pair floorplan-pair early-pair

synth-pair: $(PAIR_BUILD)/synth.v
floorplan-pair: $(PAIR_BUILD)/floorplan.def

# Pair synthesis
$(PAIR_BUILD)/synth.v: $(call stage,$(PAIR_STAMPS)/synth,$(PAIR_BUILD)/synth.v,\
	$(PAIR_RTL_FILES) $(PAIR_SDC) tools/synth.tcl tools/synth_pair.tcl scripts/count_cells.py,SYNTHESIZE_PAIR PDK_ROOT)
	@mkdir -p $(PAIR_BUILD)/reports
	@echo "synth: sfe_pair into $(PAIR_BUILD)"
	$(SYNTHESIZE_PAIR) sfe_pair $(PAIR_BUILD) $(PAIR_SDC) $(THREADS) $(PAIR_RTL_FILES) > $(PAIR_BUILD)/synth.log 2>&1 || (tail -20 $(PAIR_BUILD)/synth.log; false)
	@grep -h '^synthesis:' $(PAIR_BUILD)/synth.log
	@python3 scripts/count_cells.py $(PAIR_BUILD)/synth.v | tee $(PAIR_BUILD)/reports/synth_count.txt
	$(stamp_done)

# Pair outline, abutted stripes, boundary rows, pins and power grid, from the stripe's abstract in STRIPE_VIEWS
$(PAIR_BUILD)/floorplan.def: $(call stage,$(PAIR_STAMPS)/floorplan,$(PAIR_BUILD)/floorplan.def $(PAIR_BUILD)/floorplan.odb,\
	$(PAIR_BUILD)/synth.v $(PAIR_SDC) $(PAIR_SETUP) $(addprefix flow/sfe_pair/,floorplan.tcl pins.tcl pdn.tcl) $(STRIPE_SLOW),$(LAYOUT_SETTINGS))
	@echo "floorplan: sfe_pair into $(PAIR_BUILD)"
	FLOW_BUILD=$(PAIR_BUILD) STRIPE_VIEWS=$(STRIPE_VIEWS) $(LAYOUT) flow/sfe_pair/floorplan.tcl > $(PAIR_BUILD)/floorplan.log 2>&1 || (tail -20 $(PAIR_BUILD)/floorplan.log; false)
	@grep -h '^floorplan:\|^pins:\|^pdn:' $(PAIR_BUILD)/floorplan.log
	$(stamp_done)

# Constraints and exceptions on the synthesized pair
early-pair: $(PAIR_BUILD)/synth.v
	signoff run signoff/sfe_pair.toml --early $(PAIR_BUILD)/synth.v -D stripe_views=$(STRIPE_VIEWS)

# Checks of every landing, the README's test command
CI_STEPS := ci-bench ci-bench-pair reset-x power-probes bist-faults bist-faults-cut place check-floorplan scan-shift equivalence early early-pair
CI_OUT := build/ci

.PHONY: ci ci-bench ci-bench-pair

ci-bench:
	signoff run signoff/sfe.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/sfe

ci-bench-pair:
	signoff run signoff/sfe_pair.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/sfe_pair

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Scan shift and reset simulations
NETLIST ?= $(BUILD)/place.v
CHAIN_REPORT ?= $(BUILD)/place.log
SCAN_BUILD := build/scan
RESET_BUILD := build/resetx
POWER_BUILD ?= build/power_probes

.PHONY: scan-shift reset-x power-probes count-inserted

# Shift a pattern through every chain of NETLIST and hold the lengths to the traced ones
scan-shift:
	tools/scan_shift.sh $(NETLIST) $(SCAN_BUILD) $(THREADS) $(CHAIN_REPORT)

# Reset the RTL from an unknown state and watch its control outputs
reset-x:
	tools/reset_x.sh $(RESET_BUILD) $(THREADS) $(RTL_FILES)

# Run the mode change testbench with the enables of the find datapath watched in extract frames
power-probes:
	tools/power_probes.sh $(POWER_BUILD) $(THREADS) $(RTL_FILES)

# Planted memory faults under the self-test, outside sign-off
# make bist-faults runs the RTL into build/bist_faults/rtl. A netlist named on the command line runs instead, with
# the kit's cell models, into a folder named after it: make bist-faults NETLIST=build/sfe/synth.v writes
# build/bist_faults/synth. BIST_NETLIST does the same where NETLIST is set for scan-shift. Every run plants one
# fault in one macro's array, and the target fails on any failed run or on a bench that ends without its summary.
BIST_FAULTS_BUILD ?= build/bist_faults
BIST_FAULTS_TIMEOUT ?= 3600
BIST_NETLIST ?= $(if $(filter command line,$(origin NETLIST)),$(NETLIST))
BIST_FAULTS_OUT = $(BIST_FAULTS_BUILD)/$(if $(BIST_NETLIST),$(basename $(notdir $(BIST_NETLIST))),rtl)

# The same bench on a copy of the RTL whose wrappers compare nothing (make bist-faults-cut, into
# build/bist_faults_cut), which passes only when the bench runs to its summary and fails there
BIST_CUT_BUILD ?= build/bist_faults_cut
BIST_WRAPPERS := rtl/sfe_sram_1p_256x48.sv rtl/sfe_sram_1p_256x64.sv rtl/sfe_sram_2p_256x32.sv
BIST_CUT_RTL = $(addprefix $(BIST_CUT_BUILD)/rtl/,$(notdir $(RTL_FILES)))
BIST_SUMMARY := ^bist-faults: [0-9]+ passed, [0-9]+ failed$$

.PHONY: bist-faults bist-faults-cut bist-faults-netlists

# The same bench on the synthesized and the final netlist, in make signoff
bist-faults-netlists:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory bist-faults BIST_NETLIST=$(BUILD)/synth.v
	$(MAKE) --no-print-directory bist-faults BIST_NETLIST=$(BUILD)/final.v

bist-faults:
	tools/bist_faults.sh $(BIST_FAULTS_OUT) $(THREADS) $(BIST_FAULTS_TIMEOUT) "$(BIST_NETLIST)" $(RTL_FILES)

bist-faults-cut:
	@rm -rf $(BIST_CUT_BUILD) && mkdir -p $(BIST_CUT_BUILD)/rtl
	cp $(RTL_FILES) $(BIST_CUT_BUILD)/rtl/
	@for wrapper in $(BIST_WRAPPERS); do \
	  copy=$(BIST_CUT_BUILD)/rtl/$$(basename $$wrapper); \
	  sed -i "s/read_register != {[^;]*}/1'b0/" $$copy; \
	  if [ "$$(grep -c 'read_register != {' $$wrapper)" -ne 1 ] || grep -q 'read_register != {' $$copy; then \
	    echo "bist-faults-cut: FAIL, $$wrapper has no single compare to cut"; exit 1; \
	  fi; \
	  echo "bist-faults-cut: $$copy: $$(grep -h 'bist_fail <= bist_check' $$copy | sed 's/^ *//')"; \
	done
	@if tools/bist_faults.sh $(BIST_CUT_BUILD) $(THREADS) $(BIST_FAULTS_TIMEOUT) "" $(BIST_CUT_RTL); then \
	  echo "bist-faults-cut: FAIL, the bench passed with every compare cut"; exit 1; \
	fi
	@summary=$$(grep -E '$(BIST_SUMMARY)' $(BIST_CUT_BUILD)/bist_faults.log | tail -n 1); \
	if ! echo "$$summary" | grep -qE ' [1-9][0-9]* failed$$'; then \
	  echo "bist-faults-cut: FAIL, the bench did not run to a summary with failed runs"; exit 1; \
	fi; \
	echo "bist-faults-cut: PASS, the bench fails with every compare cut ($${summary#bist-faults: })"

# Prove the record FIFO's count bound and reach a count at a write; the control shows the proof failing without the
# output's beat accounting; it ended in five minutes in one run and ran past 56 minutes in another
FORMAL_BUILD ?= build/formal
FORMAL_RUN = cd formal && sby -f -j 1 --prefix $(abspath $(FORMAL_BUILD))/record_fifo_count record_fifo_count.sby

.PHONY: formal formal-control

formal:
	@mkdir -p $(FORMAL_BUILD)
	$(FORMAL_RUN) prove reach

formal-control:
	@mkdir -p $(FORMAL_BUILD)
	$(FORMAL_RUN) control

# Pair layout, from the floorplan on the stripe's views in STRIPE_VIEWS to the merged layout stream
STRIPE_GDS ?= build/sfe/final.gds
PAIR_LAYOUT = FLOW_BUILD=$(PAIR_BUILD) STRIPE_VIEWS=$(STRIPE_VIEWS) $(LAYOUT)

.PHONY: place-pair cts-pair route-pair eco-pair final-pair gds-pair check-tm2

place-pair: $(PAIR_BUILD)/place.def
cts-pair: $(PAIR_BUILD)/cts.def
route-pair: $(PAIR_BUILD)/route.def
eco-pair: $(PAIR_BUILD)/eco.def
final-pair: $(PAIR_BUILD)/final.def
gds-pair: $(PAIR_BUILD)/final.gds

# Placement of the boundary registers and port buffers
$(PAIR_BUILD)/place.def: $(call stage,$(PAIR_STAMPS)/place,$(PAIR_BUILD)/place.def $(PAIR_BUILD)/place.odb,\
	$(PAIR_BUILD)/floorplan.odb $(PAIR_SDC) $(PAIR_SETUP) flow/sfe_pair/place.tcl $(STRIPE_SLOW),$(LAYOUT_SETTINGS) PAIR_LAYOUT)
	@echo "place: sfe_pair into $(PAIR_BUILD)"
	$(PAIR_LAYOUT) flow/sfe_pair/place.tcl > $(PAIR_BUILD)/place.log 2>&1 || (tail -20 $(PAIR_BUILD)/place.log; false)
	@grep -h '^flow: .*WNS' $(PAIR_BUILD)/place.log
	$(stamp_done)

# Clock trees balanced against the stripes' insertion delay, and timing repair
# A second session repairs hold into the scan output registers on the stripe's shift views, which carry the only
# arcs to its scan outputs.
$(PAIR_BUILD)/cts.def: $(call stage,$(PAIR_STAMPS)/cts,$(PAIR_BUILD)/cts.def $(PAIR_BUILD)/cts.odb,\
	$(PAIR_BUILD)/place.odb $(PAIR_SDC) $(PAIR_SETUP) flow/sfe_pair/clock.tcl flow/sfe_pair/shift_hold.tcl $(STRIPE_CORNERS) $(STRIPE_SHIFT),\
	$(LAYOUT_SETTINGS) PAIR_LAYOUT)
	@echo "cts: sfe_pair into $(PAIR_BUILD)"
	$(PAIR_LAYOUT) flow/sfe_pair/clock.tcl > $(PAIR_BUILD)/cts.log 2>&1 || (tail -20 $(PAIR_BUILD)/cts.log; false)
	@grep -h '^flow: .*WNS\|^flow: .*stripes\|CTS-0901' $(PAIR_BUILD)/cts.log
	SHIFT_HOLD_STAGE=cts $(PAIR_LAYOUT) flow/sfe_pair/shift_hold.tcl > $(PAIR_BUILD)/cts_shift.log 2>&1 || (tail -20 $(PAIR_BUILD)/cts_shift.log; false)
	@grep -h '^flow: cts shift' $(PAIR_BUILD)/cts_shift.log
	$(stamp_done)

# Antenna diodes at the stripes' edges, global and detailed routing, fill
$(PAIR_BUILD)/route.def: $(call stage,$(PAIR_STAMPS)/route,$(PAIR_BUILD)/route.def $(PAIR_BUILD)/route.odb,\
	$(PAIR_BUILD)/cts.odb $(PAIR_SDC) $(PAIR_SETUP) flow/sfe_pair/route.tcl $(ECO_REPAIR) $(STRIPE_CORNERS),$(LAYOUT_SETTINGS) PAIR_LAYOUT ECO_REPAIR)
	@echo "route: sfe_pair into $(PAIR_BUILD)"
	$(PAIR_LAYOUT) flow/sfe_pair/route.tcl > $(PAIR_BUILD)/route.log 2>&1 || (tail -20 $(PAIR_BUILD)/route.log; false)
	@grep -h '^flow: .*WNS\|^flow: .*stripes\|^route:\|GRT-9010' $(PAIR_BUILD)/route.log
	$(stamp_done)

# Fixes at sign-off's wire values, with the changed nets routed again, then the shift hold repair again
$(PAIR_BUILD)/eco.def: $(call stage,$(PAIR_STAMPS)/eco,$(PAIR_BUILD)/eco.def $(PAIR_BUILD)/eco.odb,\
	$(PAIR_BUILD)/route.odb $(PAIR_SDC) $(PAIR_SETUP) flow/sfe_pair/eco.tcl flow/lib/eco.tcl flow/sfe_pair/shift_hold.tcl \
	$(STRIPE_CORNERS) $(STRIPE_SHIFT),$(LAYOUT_SETTINGS) PAIR_LAYOUT)
	@echo "eco: sfe_pair into $(PAIR_BUILD)"
	$(PAIR_LAYOUT) flow/sfe_pair/eco.tcl > $(PAIR_BUILD)/eco.log 2>&1 || (tail -20 $(PAIR_BUILD)/eco.log; false)
	@grep -h '^eco: sfe_pair ' $(PAIR_BUILD)/eco.log
	SHIFT_HOLD_STAGE=eco $(PAIR_LAYOUT) flow/sfe_pair/shift_hold.tcl > $(PAIR_BUILD)/eco_shift.log 2>&1 || (tail -20 $(PAIR_BUILD)/eco_shift.log; false)
	@grep -h '^flow: eco shift' $(PAIR_BUILD)/eco_shift.log
	$(stamp_done)

# Final database, netlists, constraints, parasitics and timing
$(PAIR_BUILD)/final.def: $(call stage,$(PAIR_STAMPS)/final,$(addprefix $(PAIR_BUILD)/final,.def .odb .v _power.v .sdc .spef),\
	$(PAIR_BUILD)/eco.odb $(PAIR_SDC) $(PAIR_SETUP) flow/sfe_pair/finish.tcl $(STRIPE_CORNERS),$(LAYOUT_SETTINGS) PAIR_LAYOUT)
	@echo "final: sfe_pair into $(PAIR_BUILD)"
	$(PAIR_LAYOUT) flow/sfe_pair/finish.tcl > $(PAIR_BUILD)/final.log 2>&1 || (tail -20 $(PAIR_BUILD)/final.log; false)
	@grep -h '^flow: .*WNS\|^flow: .*stripes' $(PAIR_BUILD)/final.log
	$(stamp_done)

# Layout stream of the pair with the stripe's layout in STRIPE_GDS
$(PAIR_BUILD)/final.gds: $(call stage,$(PAIR_STAMPS)/gds,$(PAIR_BUILD)/final.gds,\
	$(PAIR_BUILD)/final.def $(STRIPE_GDS) $(STRIPE_VIEWS)/sfe.lef scripts/merge_pair_gds.py,PYTHON_EXE PDK_ROOT)
	GDS_DEF=$(PAIR_BUILD)/final.def GDS_STRIPE_LEF=$(STRIPE_VIEWS)/sfe.lef GDS_STRIPE=$(STRIPE_GDS) GDS_OUT=$@ \
		$(PYTHON_EXE) scripts/merge_pair_gds.py > $(PAIR_BUILD)/gds.log 2>&1 || (tail -20 $(PAIR_BUILD)/gds.log; false)
	@grep -h '^gds: [0-9]' $(PAIR_BUILD)/gds.log
	$(stamp_done)

# Sign-off's extraction of the pair's final layout, with the stripes as their abstract, for the flat check
PAIR_PARASITICS := $(PAIR_BUILD)/parasitics
PAIR_SPEFS := $(foreach corner,slow typ fast,$(PAIR_PARASITICS)/sfe_pair_$(SPEF_$(corner)).spef)
.PHONY: parasitics-pair
parasitics-pair: $(PAIR_SPEFS)

$(PAIR_PARASITICS)/sfe_pair_typ_nominal.spef: $(call stage,$(PAIR_STAMPS)/parasitics,$(PAIR_PARASITICS)/sfe_pair_typ_nominal.spef,\
	$(PAIR_BUILD)/final.def $(PAIR_SETUP) $(STRIPE_VIEWS)/sfe.lef scripts/extract_parasitics.tcl,EXTRACT PDK_ROOT FLOW_HOME)
	@mkdir -p $(PAIR_PARASITICS)
	EXTRACT_THREADS=$(THREADS) EXTRACT_SETUP=flow/sfe_pair/setup.tcl EXTRACT_DEF=$(PAIR_BUILD)/final.def EXTRACT_SPEF=$@ \
		STRIPE_VIEWS=$(STRIPE_VIEWS) FLOW_BUILD=$(PAIR_BUILD) $(EXTRACT) scripts/extract_parasitics.tcl > $(PAIR_PARASITICS)/extract.log 2>&1 \
		|| (tail -20 $(PAIR_PARASITICS)/extract.log; false)
	@grep -h '^parasitics:' $(PAIR_PARASITICS)/extract.log
	$(stamp_done)

$(eval $(call corner_spefs,$(PAIR_STAMPS),$(PAIR_PARASITICS),sfe_pair))

# TopMetal2 spacing of the pair's layout stream
check-tm2: $(PAIR_BUILD)/final.gds
	@mkdir -p $(PAIR_BUILD)/reports
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(PAIR_BUILD)/final.gds sfe_pair > $(PAIR_BUILD)/reports/check_tm2.txt; \
		status=$$?; cat $(PAIR_BUILD)/reports/check_tm2.txt; exit $$status

# Own layout checks of the routed block and the pair
# CHECK_BUILD names the folder of the block's final outputs, as the final and views targets write them there.
# Every timing check reads sign-off's extraction of its corner, from the parasitics stages of both levels.
CHECK_THREADS ?= 2
CHECK_BUILD ?= $(BUILD)
CHECK_DEF ?= $(CHECK_BUILD)/final.def
CHECK_NETLIST ?= $(CHECK_BUILD)/final.v
CHECK_PARASITICS ?= $(CHECK_BUILD)/parasitics
CHECK_VIEWS ?= $(CHECK_BUILD)/views
CHECK_PAIR_NETLIST ?= $(PAIR_BUILD)/final.v
CHECK_PAIR_PARASITICS ?= $(PAIR_PARASITICS)
CHECK_OUT ?= build/checks
CHECK_CORNERS := $(foreach corner,$(VIEW_CORNERS),$(firstword $(subst _, ,$(corner))))
CHECK_MODES ?= func shift
FLAT_PAIR_CORNERS ?= slow fast
CLOCK_LATENCY_LIMIT ?= 2.7
CLOCK_SKEW_LIMIT ?= 0.6
VIEW_TOLERANCE_NS ?= 0.05
VIEW_TOLERANCE_PCT ?= 5
check_spef = $(CHECK_PARASITICS)/$(DESIGN)_$(SPEF_$1).spef
check_pair_spef = $(CHECK_PAIR_PARASITICS)/sfe_pair_$(SPEF_$1).spef
CHECK_INPUTS = CHECK_THREADS=$(CHECK_THREADS) CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(CHECK_NETLIST) \
	CHECK_SDC=$(SDC) CHECK_PAIR_NETLIST=$(CHECK_PAIR_NETLIST) CHECK_PAIR_SDC=$(PAIR_SDC)
CHECK_OPENROAD = $(CHECK_INPUTS) openroad -threads $(CHECK_THREADS) -no_splash -exit
CHECK_STA = $(CHECK_INPUTS) sta -threads $(CHECK_THREADS) -no_splash -exit

.PHONY: check-clocks check-views check-flat-pair

# Insertion delay, skew and clock tree slew of the routed block, one session for each corner and mode
check-clocks:
	@mkdir -p $(CHECK_OUT)/clocks
	@failed=0; \
	for entry in $(foreach corner,$(CHECK_CORNERS),$(corner)=$(call check_spef,$(corner))); do \
	  corner=$${entry%%=*}; spef=$${entry#*=}; \
	  for mode in $(CHECK_MODES); do \
	    log=$(CHECK_OUT)/clocks/$${corner}_$$mode.log; \
	    CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SPEF=$$spef CHECK_REPORT=$(CHECK_OUT)/clocks/$${corner}_$$mode.txt \
	      CHECK_LATENCY_LIMIT=$(CLOCK_LATENCY_LIMIT) CHECK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	      CHECK_LIMIT_SOURCES="$(SDC) $(sort $(FLOW_SCRIPTS) $(wildcard flow/$(DESIGN)/*.tcl))" \
	      $(CHECK_OPENROAD) scripts/check_clocks.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -h '^clocks:' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^clocks: .*: PASS' $$log; then \
	      failed=$$((failed + 1)); grep -h '^Error' $$log; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-clocks: FAIL in $$failed sessions"; exit 1; fi; \
	echo "check-clocks: PASS"

# Boundary arcs of the functional and shift views against the routed block in their own mode, one session for
# each corner and mode
VIEW_CHECKS := $(addsuffix :func,$(CHECK_CORNERS)) $(foreach corner,$(SHIFT_VIEW_CORNERS),$(firstword $(subst _, ,$(corner))):shift)
view_file = $(CHECK_VIEWS)/$(DESIGN)_$(if $(filter %:shift,$(1)),shift_)$(filter $(firstword $(subst :, ,$(1)))_%,$(VIEW_CORNERS)).lib

check-views:
	@mkdir -p $(CHECK_OUT)/views
	@failed=0; \
	for entry in $(foreach check,$(VIEW_CHECKS),$(check)=$(call check_spef,$(firstword $(subst :, ,$(check))))); do \
	  check=$${entry%%=*}; spef=$${entry#*=}; corner=$${check%:*}; mode=$${check#*:}; \
	  log=$(CHECK_OUT)/views/$${corner}_$$mode.log; \
	  rm -f $(CHECK_OUT)/views/$${corner}_$$mode.tsv; \
	  CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SPEF=$$spef CHECK_TABLE=$(CHECK_OUT)/views/$${corner}_$$mode.tsv \
	    $(CHECK_OPENROAD) scripts/check_views.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -h '^views:' $$log; \
	  if [ $$status -ne 0 ]; then failed=$$((failed + 1)); grep -h '^Error' $$log; fi; \
	done; \
	python3 scripts/check_views.py --tolerance-ns $(VIEW_TOLERANCE_NS) --tolerance-pct $(VIEW_TOLERANCE_PCT) \
	  --report $(CHECK_OUT)/views/compare.tsv \
	  $(foreach check,$(VIEW_CHECKS),$(check)=$(call view_file,$(check))=$(CHECK_OUT)/views/$(subst :,_,$(check)).tsv) \
	  || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "check-views: FAIL"; exit 1; fi; \
	echo "check-views: PASS"

# Setup and hold of the pair in functional mode, flat from both levels' netlists and parasitics, and on the
# block's timing views, with the halo hop's own figures
check-flat-pair:
	@mkdir -p $(CHECK_OUT)/flat_pair
	@failed=0; \
	for entry in $(foreach corner,$(FLAT_PAIR_CORNERS),$(corner)=$(call check_spef,$(corner))=$(call check_pair_spef,$(corner))); do \
	  corner=$${entry%%=*}; spefs=$${entry#*=}; spef=$${spefs%%=*}; pair_spef=$${spefs#*=}; \
	  log=$(CHECK_OUT)/flat_pair/$${corner}_func.log; \
	  CHECK_CORNER=$$corner CHECK_MODE=func CHECK_SPEF=$$spef CHECK_PAIR_SPEF=$$pair_spef \
	    CHECK_REPORT=$(CHECK_OUT)/flat_pair/$${corner}_func.txt \
	    $(CHECK_STA) scripts/check_flat_pair.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -h '^flat-pair:' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^flat-pair: .*: PASS' $$log; then \
	    failed=$$((failed + 1)); grep -h '^Error' $$log; \
	  fi; \
	  view=$$(echo $(VIEW_CORNERS) | tr ' ' '\n' | grep "^$${corner}_"); \
	  log=$(CHECK_OUT)/flat_pair/$${corner}_views.log; \
	  CHECK_CORNER=$$corner CHECK_MODE=func CHECK_PAIR_SPEF=$$pair_spef CHECK_REPORT=$(CHECK_OUT)/flat_pair/$${corner}_views.txt \
	    CHECK_STRIPE_LIB=$(CHECK_VIEWS)/$(DESIGN)_$$view.lib \
	    $(CHECK_STA) scripts/check_flat_pair.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -h '^flat-pair:' $$log | sed 's/^flat-pair: /flat-pair: views /'; \
	  if [ $$status -ne 0 ] || ! grep -q '^flat-pair: .*: PASS' $$log; then \
	    failed=$$((failed + 1)); grep -h '^Error' $$log; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-flat-pair: FAIL in $$failed sessions"; exit 1; fi; \
	echo "check-flat-pair: PASS"

# Sign-off of every level from a clean checkout, with the project's own checks
# SIGNOFF_ARGS passes options to both sign-off runs, such as --record or --release.
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := signoff-block slack-grade check-floorplan-final check-spares scan-shift-final check-clocks check-views handoff check-spef signoff-pair check-tm2 check-flat-pair reset-x power-probes count-inserted bench-7p27 \
	bist-faults bist-faults-netlists bist-faults-cut bist-power

.PHONY: signoff signoff-block signoff-pair scan-shift-final

signoff-block:
	$(MAKE) --no-print-directory final gds views
	signoff run signoff/sfe.toml $(SIGNOFF_ARGS)

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(BUILD)/final.v

signoff-pair:
	$(MAKE) --no-print-directory final-pair gds-pair parasitics-pair
	signoff run signoff/sfe_pair.toml $(SIGNOFF_ARGS)

run_steps = passed=0; failed=0; \
	for step in $(1); do \
	  echo "signoff: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: step $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff:
	$(MAKE) --no-print-directory final gds views
	@$(call run_steps,$(SIGNOFF_STEPS))


# The same layout timed at the 137.5 MHz grade: sign-off's slack check with the compute period at 7.27 ns,
# which the constraints take from CLOCK_PERIOD, with the crossing bound that follows it
GRADE_PERIOD ?= 7.27
.PHONY: slack-grade
slack-grade:
	CLOCK_PERIOD=$(GRADE_PERIOD) signoff run signoff/$(DESIGN).toml --only slack --out build/signoff/$(DESIGN)_$(subst .,p,$(GRADE_PERIOD))

# Every bench run of the block and the pair at the same period, on the RTL and on the synthesized and final
# netlists. A pair netlist runs with the block's RTL in both stripes, as sign-off's pair runs do, because the
# pair's test-pin bench expects the RTL's scan pins. A case names a design and a level, and a netlist level its
# netlists and sources (DESIGN:LEVEL:FILE,...). A run that takes longer than GRADE_BENCH_TIMEOUT seconds fails.
GRADE_TAG := $(subst .,p,$(GRADE_PERIOD))
GRADE_BENCH_OUT ?= build/signoff/bench_$(GRADE_TAG)
GRADE_BENCH_TIMEOUT ?= 600
comma := ,
GRADE_STRIPE_RTL := $(subst $(eval) ,$(comma),$(strip $(RTL_FILES)))
GRADE_BENCH_CASES ?= sfe:rtl sfe:synth:$(BUILD)/synth.v sfe:final:$(BUILD)/final.v sfe_pair:rtl \
	sfe_pair:synth:$(PAIR_BUILD)/synth.v,$(GRADE_STRIPE_RTL) sfe_pair:final:$(PAIR_BUILD)/final.v,$(GRADE_STRIPE_RTL)
.PHONY: bench-$(GRADE_TAG)
bench-$(GRADE_TAG):
	$(BENCH_PERIOD) $(GRADE_PERIOD) $(GRADE_BENCH_OUT) $(THREADS) $(GRADE_BENCH_TIMEOUT) $(GRADE_BENCH_CASES)

# The patch buffer run of the block bench with six entries, on the RTL at the design's 6.4 ns. Sign-off builds the
# block as it stands, with two.
PATCH6_OUT ?= build/bench_patch6
.PHONY: bench-patch6
bench-patch6:
	BENCH_DEFINES=-DSFE_PATCH_ENTRIES=6 BENCH_ONLY="sfe_tb +test=patch_at_start +seed=1" \
	  $(BENCH_PERIOD) 6.4 $(PATCH6_OUT) $(THREADS) 600 sfe:rtl

# Power of the last sign-off run by class and by unit
POWER_INSTANCES ?= build/signoff/$(DESIGN)/power/instances.tsv

.PHONY: power-breakdown

power-breakdown:
	$(PYTHON_EXE) scripts/power_breakdown.py --units $(POWER_INSTANCES)

# Hand-off folder for the chip, built from the final database, its views and sign-off's extraction of it
HANDOFF ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_LIBS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) \
	$(foreach corner,$(SHIFT_VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_shift_$(corner).lib)
HANDOFF_SPEFS := $(HANDOFF)/$(DESIGN)_slow_max.spef $(HANDOFF)/$(DESIGN)_typ_nominal.spef $(HANDOFF)/$(DESIGN)_fast_min.spef
HANDOFF_SDCS := $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc
HANDOFF_FILES := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF_LIBS) \
	$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_power.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
HANDOFF_CHECK_DIR ?= $(HANDOFF)

.PHONY: handoff handoff-check check-spef

handoff: $(HANDOFF)/MANIFEST.txt
	$(PYTHON_EXE) scripts/handoff_check.py $(HANDOFF) --design $(DESIGN)

handoff-check:
	$(PYTHON_EXE) scripts/handoff_check.py $(HANDOFF_CHECK_DIR) --design $(DESIGN)

# Hand-off parasitics against sign-off's own extraction of the same layout, net by net
# Both come from the same extractor and rules, so the bounds only leave room for rounding in the files (the
# runs record "Pair setup, hand-off parasitics and frame power").
SIGNOFF_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
SPEF_BOUND_PCT ?= 1
SPEF_FLOOR_FF ?= 0.01
SPEF_SPREAD_PCT ?= 0.5
SPEF_TOTAL_PCT ?= 0.5

check-spef:
	@mkdir -p $(CHECK_OUT)/spef
	$(PYTHON_EXE) scripts/compare_spef.py --threads $(CHECK_THREADS) --bound-pct $(SPEF_BOUND_PCT) \
	  --floor-ff $(SPEF_FLOOR_FF) --spread-pct $(SPEF_SPREAD_PCT) --total-pct $(SPEF_TOTAL_PCT) --report $(CHECK_OUT)/spef/compare.tsv \
	  slow=$(HANDOFF)/$(DESIGN)_slow_max.spef=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
	  typ=$(HANDOFF)/$(DESIGN)_typ_nominal.spef=$(SIGNOFF_PARASITICS)/typ_1p20V_25C.spef \
	  fast=$(HANDOFF)/$(DESIGN)_fast_min.spef=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef

# Layout stream and views of the flow
$(HANDOFF)/$(DESIGN).gds: $(call stage,$(STAMPS)/handoff_gds,$(HANDOFF)/$(DESIGN).gds,$(BUILD)/final.gds)
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/final.gds $@
	$(stamp_done)

$(HANDOFF)/$(DESIGN).lef: $(call stage,$(STAMPS)/handoff_lef,$(HANDOFF)/$(DESIGN).lef,$(BUILD)/views/$(DESIGN).lef)
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/views/$(DESIGN).lef $@
	$(stamp_done)

$(foreach lib,$(HANDOFF_LIBS),$(eval $(lib): $(call stage,$(STAMPS)/handoff_$(basename $(notdir $(lib))),$(lib),$(BUILD)/views/$(notdir $(lib)))))
$(HANDOFF)/$(DESIGN)_%.lib:
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/views/$(DESIGN)_$*.lib $@
	$(stamp_done)

# Netlists, written from the final database
$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_power.v &: \
	$(call stage,$(STAMPS)/handoff_database,$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_power.v,\
	$(BUILD)/final.odb $(BLOCK_SETUP) scripts/handoff_database.tcl,$(LAYOUT_SETTINGS))
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF) $(LAYOUT) scripts/handoff_database.tcl > $(HANDOFF_LOGS)/database.log 2>&1 \
		|| (tail -20 $(HANDOFF_LOGS)/database.log; false)
	@grep -h '^handoff:' $(HANDOFF_LOGS)/database.log
	$(stamp_done)
$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_power.v: private THREADS = $(HANDOFF_THREADS)

# Parasitics of each corner, from sign-off's extraction of the final layout
$(foreach spef,$(HANDOFF_SPEFS),$(eval $(spef): $(call stage,$(STAMPS)/handoff_$(basename $(notdir $(spef))),$(spef),$(PARASITICS)/$(notdir $(spef)))))
$(HANDOFF)/$(DESIGN)_%.spef:
	@mkdir -p $(HANDOFF)
	cp $(PARASITICS)/$(DESIGN)_$*.spef $@
	$(stamp_done)

# Stand-alone constraints of each mode, read again in a session of their own, which must give the same slacks
$(foreach sdc,$(HANDOFF_SDCS),$(eval $(sdc): $(call stage,$(STAMPS)/handoff_$(basename $(notdir $(sdc))),$(sdc),\
	$(HANDOFF_SPEFS) $(SDC) $(BLOCK_SETUP) scripts/handoff_sdc.tcl $(BUILD)/final.odb,$(LAYOUT_SETTINGS))))
$(HANDOFF)/$(DESIGN)_%.sdc:
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $@
	HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_MODE=$* HANDOFF_SDC=$@.new HANDOFF_SPEF="$(HANDOFF_SPEFS)" \
		$(LAYOUT) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/sdc_$*.log; false)
	HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_MODE=$* HANDOFF_SDC=$@.new HANDOFF_SPEF="$(HANDOFF_SPEFS)" HANDOFF_SDC_CHECK=1 \
		$(LAYOUT) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*_check.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/sdc_$*_check.log; false)
	@grep -h '^handoff-sdc:' $(HANDOFF_LOGS)/sdc_$*.log $(HANDOFF_LOGS)/sdc_$*_check.log
	@source=$$(grep -h '^handoff-sdc: .* slacks from' $(HANDOFF_LOGS)/sdc_$*.log | sed 's/.*: //'); \
	written=$$(grep -h '^handoff-sdc: .* slacks from' $(HANDOFF_LOGS)/sdc_$*_check.log | sed 's/.*: //'); \
	if [ -z "$$source" ] || [ "$$source" != "$$written" ]; then echo "handoff-sdc: $* slacks differ: '$$source' against '$$written'"; exit 1; fi
	mv $@.new $@
	$(stamp_done)
$(HANDOFF_SDCS): private THREADS = $(HANDOFF_THREADS)

# Manifest of the views, their corners and modes, the commit and the run
# The manifest names the commit, so a new commit writes it again.
$(HANDOFF)/MANIFEST.txt: $(call stage,$(STAMPS)/handoff_manifest,$(HANDOFF)/MANIFEST.txt,$(HANDOFF_FILES) $(BUILD)/final.odb scripts/handoff_manifest.py,\
	PYTHON_EXE commit=$(shell git describe --always --dirty --abbrev=12 2>/dev/null))
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF) --design $(DESIGN) --build $(BUILD)
	$(stamp_done)

# Power of the block in a find frame and an extract frame of the workload, and over the whole run
# The whole run prints the frames' times, and each window is then simulated again up to its end.
POWER_NETLIST ?= $(BUILD)/final.v
POWER_SPEF ?= $(HANDOFF)/$(DESIGN)_typ_nominal.spef
POWER_OUT ?= build/power
POWER_THREADS ?= 1
POWER_START ?= unknown
POWER_WINDOW_SHARE ?= 0.5
POWER_MIN_ANNOTATED_PCT ?= 95
POWER_STA = POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) \
	POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) sta -threads $(POWER_THREADS) -no_splash -exit

.PHONY: frame-power

frame-power: $(POWER_NETLIST) $(POWER_SPEF)
	@mkdir -p $(POWER_OUT)
	@rm -f $(POWER_OUT)/*.saif $(POWER_OUT)/*.rpt $(POWER_OUT)/windows.txt $(POWER_OUT)/summary.txt
	$(WORKLOAD_ACTIVITY) $(POWER_NETLIST) $(POWER_OUT) whole $(POWER_THREADS) $(POWER_START)
	$(PYTHON_EXE) scripts/frame_windows.py $(POWER_OUT)/whole.log --share $(POWER_WINDOW_SHARE) > $(POWER_OUT)/windows.txt
	@while read window from to; do \
	  $(WORKLOAD_ACTIVITY) $(POWER_NETLIST) $(POWER_OUT) $$window $(POWER_THREADS) $(POWER_START) $$from $$to || exit 1; \
	done < $(POWER_OUT)/windows.txt
	@failed=0; \
	for window in find extract whole; do \
	  log=$(POWER_OUT)/$${window}_power.log; \
	  POWER_WINDOW=$$window POWER_SAIF=$(POWER_OUT)/$$window.saif POWER_REPORT=$(POWER_OUT)/$$window.rpt \
	    $(POWER_STA) scripts/frame_power.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -h '^frame-power:' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^frame-power: .*: PASS' $$log; then \
	    failed=$$((failed + 1)); grep -h '^Error' $$log; \
	  fi; \
	done; \
	grep -h '^frame-power: .*: PASS' $(POWER_OUT)/*_power.log > $(POWER_OUT)/summary.txt; \
	if [ $$failed -ne 0 ]; then echo "frame-power: FAIL in $$failed windows"; exit 1; fi; \
	echo "frame-power: PASS, $(POWER_NETLIST) with $(POWER_SPEF), summary $(POWER_OUT)/summary.txt"



# Power of the block in a good self-test run, outside the workload, at the typical and slow corners
# The whole run prints the window in which every macro's BIST port is enabled, and the window is then simulated
# again up to its end. Each corner's report splits the total into macros, clock and logic.
BIST_POWER_OUT ?= build/power_bist
BIST_POWER_SPEFS := typ=$(HANDOFF)/$(DESIGN)_typ_nominal.spef slow=$(HANDOFF)/$(DESIGN)_slow_max.spef

.PHONY: bist-power

bist-power: $(POWER_NETLIST) $(HANDOFF)/$(DESIGN)_typ_nominal.spef $(HANDOFF)/$(DESIGN)_slow_max.spef
	@mkdir -p $(BIST_POWER_OUT)
	@rm -f $(BIST_POWER_OUT)/*.saif $(BIST_POWER_OUT)/*.rpt $(BIST_POWER_OUT)/*_power.log $(BIST_POWER_OUT)/summary.txt
	$(BIST_ACTIVITY) $(POWER_NETLIST) $(BIST_POWER_OUT) whole $(POWER_THREADS)
	@window=$$(sed -n 's/^bist-power: run window \([0-9.]*\) \([0-9.]*\) ns.*/\1 \2/p' $(BIST_POWER_OUT)/whole.log); \
	if [ -z "$$window" ]; then echo "bist-power: FAIL, no run window in $(BIST_POWER_OUT)/whole.log"; exit 1; fi; \
	$(BIST_ACTIVITY) $(POWER_NETLIST) $(BIST_POWER_OUT) run $(POWER_THREADS) $$window || exit 1; \
	first=$$(grep -m1 'every BIST port enabled' $(BIST_POWER_OUT)/whole.log); \
	again=$$(grep -m1 'every BIST port enabled' $(BIST_POWER_OUT)/run.log); \
	if [ -z "$$first" ] || [ "$$first" != "$$again" ]; then \
	  echo "bist-power: FAIL, the window run's ports rose at '$$again', the whole run's at '$$first'"; exit 1; \
	fi
	@failed=0; \
	for entry in $(BIST_POWER_SPEFS); do \
	  corner=$${entry%%=*}; spef=$${entry#*=}; \
	  log=$(BIST_POWER_OUT)/run_$${corner}_power.log; \
	  POWER_LABEL=bist-power POWER_CORNER=$$corner POWER_WINDOW=run POWER_SAIF=$(BIST_POWER_OUT)/run.saif \
	    POWER_REPORT=$(BIST_POWER_OUT)/run_$$corner.rpt POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$$spef \
	    POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) sta -threads $(POWER_THREADS) -no_splash -exit scripts/frame_power.tcl \
	    > $$log 2>&1; \
	  status=$$?; \
	  grep -h '^bist-power:' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^bist-power: .*: PASS' $$log || ! grep -q '^bist-power: .* corner: macros' $$log; then \
	    failed=$$((failed + 1)); grep -h '^Error' $$log; \
	  fi; \
	done; \
	grep -h '^bist-power: run window\|^bist-power: run: ' $(BIST_POWER_OUT)/whole.log $(BIST_POWER_OUT)/run_*_power.log \
	  > $(BIST_POWER_OUT)/summary.txt; \
	if [ $$failed -ne 0 ]; then echo "bist-power: FAIL at $$failed corners"; exit 1; fi; \
	echo "bist-power: PASS, $(POWER_NETLIST) at typ and slow, summary $(BIST_POWER_OUT)/summary.txt"
