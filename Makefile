TOOLS := tools
include $(TOOLS)/tools.mk

BUILD ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/shendi_bef_func.sdc
# the layout stages' constraints, which read the functional ones
SDC_FLOW := constraints/shendi_bef_flow.sdc
SIGNOFF_CONFIG := signoff/shendi_bef.toml
PICTURE := doc/units/flow_placement.jpg
LAYOUT_PICTURE := doc/units/flow_layout.png
PYTHON_EXE ?= python3

.DEFAULT_GOAL := all
.PHONY: all synth floorplan pins scan grid place cts repair groute route eco antenna fill final gds views \
	equivalence equivalence-synth early check-floorplan checks check-scan check-reset check-clocks check-top-metal \
	check-feed-points check-spare-ties signoff ci equivalence-place picture layout-picture unit-sizes unit-table views-commit clean FORCE
.DELETE_ON_ERROR:

# A stage is redone only when the content of its inputs changes: each stage
# keeps a hash of its inputs, rewritten only when it differs.
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(strip $(3))'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# synthesis
synth: $(BUILD)/synth/shendi_bef.v

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(SDC_FUNC) $(TOOLS)/synth.tcl,$(TOOL_VERSIONS))

$(BUILD)/synth/shendi_bef.v: $(BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages
	$(SYNTHESIS) $(@D) $(SDC_FUNC) $(RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	python3 flow/cell_counts.py $@ > $(@D)/counts.rpt
	@grep -E "^(area|worst slack)" $(@D)/synth.log
	@cat $(@D)/counts.rpt

# unit sizes
# Each unit is synthesized alone, and the rest of the block with the units as
# black boxes. The flops are counted in the block's own synthesis.
UNITS_DIR := $(BUILD)/units
UNIT_PLAN := flow/unit_plan.csv
UNITS := $(shell awk -F, 'NR > 1 && $$1 != "others" {print $$1}' $(UNIT_PLAN))
# the AHB slave runs on clk_fabric
unit_sdc = $(if $(filter ahb_slave,$(1)),constraints/unit_fabric.sdc,constraints/unit_core.sdc)

# no more than two syntheses at once, whatever -j says
unit-sizes:
	$(MAKE) -j2 $(UNITS_DIR)/sizes.csv

define unit_run
$(UNITS_DIR)/$(1)/inputs.sha: FORCE
	$$(call stamp,$$@,$(RTL_FILES) $(2) $(TOOLS)/unit_synth.tcl,$$(TOOL_VERSIONS) $(3))

$(UNITS_DIR)/$(1)/$(4).v: $(UNITS_DIR)/$(1)/inputs.sha
	$$(UNIT_SYNTHESIS) $(4) $$(@D) $(2) "$(3)" $(RTL_FILES) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
endef
$(foreach unit,$(UNITS),$(eval $(call unit_run,$(unit),$(call unit_sdc,$(unit)),,$(unit))))
$(eval $(call unit_run,others,$(SDC_FUNC),$(UNITS),shendi_bef))

$(UNITS_DIR)/sizes.csv: $(foreach unit,$(UNITS),$(UNITS_DIR)/$(unit)/$(unit).v) $(UNITS_DIR)/others/shendi_bef.v \
		$(BUILD)/synth/shendi_bef.v $(UNIT_PLAN) flow/unit_sizes.py
	python3 flow/unit_sizes.py $(UNIT_PLAN) $(UNITS_DIR) $(BUILD)/synth > $@

# unit size table of the plan, from the unit sizes of this build
UNIT_TABLE_RUN ?= commit $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- rtl constraints tools),\
	 with changes not committed)
unit-table: unit-sizes
	python3 flow/unit_table.py $(UNITS_DIR)/sizes.csv $(UNIT_PLAN) flow/unit_state.csv doc/unit_sizes.rst \
	"$(UNIT_TABLE_RUN)"

# layout stages, each from the database of the one before
floorplan_inputs := $(BUILD)/synth/shendi_bef.v flow/setup.tcl flow/floorplan.tcl
pins_inputs := $(BUILD)/floorplan/floorplan.odb flow/setup.tcl flow/pins.tcl flow/pin_order.tcl
scan_inputs := $(BUILD)/pins/pins.odb flow/setup.tcl flow/scan.tcl
grid_inputs := $(BUILD)/scan/scan.odb flow/setup.tcl flow/grid.tcl
place_inputs := $(BUILD)/grid/grid.odb flow/setup.tcl flow/place.tcl flow/scan_chains.tcl flow/spare_cells.tcl flow/clock_sides.tcl
cts_inputs := $(BUILD)/place/place.odb flow/corners.tcl flow/cts.tcl flow/buffer_tree.tcl flow/clock_checks.tcl flow/clock_sides.tcl flow/clock_halves.tcl \
	$(LAYOUT_HOOKS)
repair_inputs := $(BUILD)/cts/cts.odb flow/corners.tcl flow/repair.tcl
groute_inputs := $(BUILD)/repair/repair.odb flow/corners.tcl flow/groute.tcl $(LAYOUT_HOOKS)
route_inputs := $(BUILD)/groute/groute.odb flow/corners.tcl flow/route.tcl
eco_inputs := $(BUILD)/route/route.odb flow/corners.tcl flow/eco.tcl flow/clock_checks.tcl flow/clock_balance.tcl \
	$(LAYOUT_HOOKS)
antenna_inputs := $(BUILD)/eco/eco.odb flow/corners.tcl flow/antenna.tcl
fill_inputs := $(BUILD)/antenna/antenna.odb flow/corners.tcl flow/fill.tcl
final_inputs := $(BUILD)/fill/fill.odb flow/corners.tcl flow/final.tcl

# Detailed routing starts only from a global route whose worst setup and hold
# slack (ns) reach this. The routed eco stage is meant to mend a few paths,
# not a design that misses: with the 140 um island gap the global route of
# the frozen RTL met setup (+0.076 ns) and the eco stage found nothing to
# mend, while the -1.287 ns that the 80 um gap gave took three routed rounds.
LEAST_SLACK ?= -0.5
export LEAST_SLACK

define layout_stage
$(1): $(BUILD)/$(1)/$(1).odb

$(BUILD)/$(1)/inputs.sha: $$(firstword $$($(1)_inputs)) FORCE
	$$(call stamp,$$@,$$($(1)_inputs) $(SDC_FUNC) $(SDC_FLOW) flow/via_resistance.tcl,$$(TOOL_VERSIONS))

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha
	STAGE_DIR=$(BUILD)/$(1) STAGE_IN=$$(firstword $$($(1)_inputs)) NETLIST=$(BUILD)/synth/shendi_bef.v \
	SDC=$(SDC_FLOW) $$(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
	@grep -E "^$(1):" $(BUILD)/$(1)/$(1).log || true
endef
$(foreach stage,floorplan pins scan grid place cts repair groute route eco antenna fill final,$(eval $(call layout_stage,$(stage))))

# hand-off views
FINAL := $(BUILD)/final
VIEWS := $(BUILD)/views
HANDOFF := $(FINAL)/shendi_bef.gds $(FINAL)/shendi_bef.v $(FINAL)/shendi_bef.spef \
	$(FINAL)/shendi_bef_slow.spef $(FINAL)/shendi_bef_fast.spef \
	$(VIEWS)/shendi_bef.lef $(VIEWS)/shendi_bef_slow.lib $(VIEWS)/shendi_bef_fast.lib \
	$(VIEWS)/shendi_bef_func.sdc $(VIEWS)/shendi_bef_shift.sdc $(VIEWS)/pin_order.csv
view_session = STAGE_DIR=$(VIEWS) STAGE_IN=$(FINAL)/final.odb SPEF=$(FINAL)/shendi_bef.spef

all: $(HANDOFF)
gds: $(FINAL)/shendi_bef.gds
views: $(filter $(VIEWS)/%,$(HANDOFF))

$(FINAL)/shendi_bef.def $(FINAL)/shendi_bef.v $(FINAL)/shendi_bef.spef: $(FINAL)/final.odb ;

$(FINAL)/shendi_bef.gds: $(FINAL)/shendi_bef.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ > $(FINAL)/gds.log 2>&1 || { tail -5 $(FINAL)/gds.log; exit 1; }
	@cat $(FINAL)/gds.log

# parasitics of each corner: the extraction with the corner's capacitance
# factor, as every timing session of the flow reads it
$(FINAL)/shendi_bef_%.spef: $(FINAL)/shendi_bef.spef flow/corners.tcl flow/corner_spef.py
	python3 flow/corner_spef.py $< $* flow/corners.tcl $@

# The timing models are made from constraints without set_driving_cell.
$(VIEWS)/timing_model.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(VIEWS)/shendi_bef_slow.lib $(VIEWS)/shendi_bef.lef $(VIEWS)/pin_order.csv &: $(FINAL)/final.odb $(VIEWS)/timing_model.sdc \
		flow/corners.tcl flow/views.tcl flow/view_header.py
	$(view_session) CORNERS=slow SDC=$(VIEWS)/timing_model.sdc LIBERTY=$(VIEWS)/shendi_bef_slow.lib \
	ABSTRACT=$(VIEWS)/shendi_bef.lef PIN_ORDER=$(VIEWS)/pin_order.csv \
	$(LAYOUT) flow/views.tcl > $(VIEWS)/slow.log 2>&1 || { tail -5 $(VIEWS)/slow.log; exit 1; }
	python3 flow/view_header.py $(VIEWS)/shendi_bef_slow.lib $(VIEWS)/shendi_bef.lef

$(VIEWS)/shendi_bef_fast.lib: $(FINAL)/final.odb $(VIEWS)/timing_model.sdc flow/corners.tcl flow/views.tcl \
		flow/view_header.py
	$(view_session) CORNERS=fast SDC=$(VIEWS)/timing_model.sdc LIBERTY=$@ \
	$(LAYOUT) flow/views.tcl > $(VIEWS)/fast.log 2>&1 || { tail -5 $(VIEWS)/fast.log; exit 1; }
	python3 flow/view_header.py $@

$(VIEWS)/shendi_bef_%.sdc: constraints/shendi_bef_%.sdc $(FINAL)/final.odb flow/corners.tcl flow/views.tcl \
		flow/view_header.py
	$(view_session) CORNERS=slow SDC=$< MODE_SDC=$@ \
	$(LAYOUT) flow/views.tcl > $(VIEWS)/$*_sdc.log 2>&1 || { tail -5 $(VIEWS)/$*_sdc.log; exit 1; }
	python3 flow/view_header.py $@

# The views committed under views/ are copies of this build's; the sign-off
# command's rebuilt check compares them with the ones that a build makes.
VIEW_COPIES := shendi_bef.lef shendi_bef_slow.lib shendi_bef_fast.lib shendi_bef_func.sdc shendi_bef_shift.sdc \
	pin_order.csv
VIEW_COMMITTED ?= views
views-commit: $(addprefix $(VIEWS)/,$(VIEW_COPIES))
	@mkdir -p $(VIEW_COMMITTED)
	cp $^ $(VIEW_COMMITTED)/

# ECO 1 of release 1.2
# The routed database of release 1.1 changed by flow/eco1.tcl, with the patches
# in eco/ applied to copies of rtl/ and tb/ under $(ECO1_SOURCE). These targets
# rebuild release 1.2 only from a checkout of b9488d0, whose rtl/ and tb/ are
# release 1.1's. They are in neither all, signoff nor ci.
ECO1 := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SOURCE)/rtl/%,$(RTL_FILES))
ECO1_CONFIG := signoff/shendi_bef_eco1.toml
# the RTL patch first, then the bench patch
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
BENCH_SOURCES := $(sort $(shell find tb -type f))
# the clock gates of the loss timers, whose enables the patch changes
ECO1_PINS := $(foreach group,0 1 2 3 4 5 6 7,u_rx.u_reseq.g_timer[$(group)].u_timer_gate.u_cell/GATE)
.PHONY: eco1 eco1-source eco1-synth eco1-cones eco1-compare eco1-gds eco1-checks eco1-views eco1-views-commit \
	eco1-layout-picture eco1-lib-delta

eco1: eco1-source eco1-synth eco1-gds eco1-views

eco1-source: $(ECO1_SOURCE)/design.json

$(ECO1_SOURCE)/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(BENCH_SOURCES) design.json $(ECO1_PATCHES) flow/eco_design.py,)

$(ECO1_SOURCE)/design.json: $(ECO1_SOURCE)/inputs.sha
	rm -rf $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb
	cp -r rtl tb $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SOURCE) < $$patch || exit 1; done
	python3 flow/eco_design.py design.json $(ECO1_SOURCE) > $@

$(ECO1_RTL): $(ECO1_SOURCE)/design.json ;

eco1-synth: $(ECO1)/synth/shendi_bef.v

$(ECO1)/synth/inputs.sha: $(ECO1_SOURCE)/design.json FORCE
	$(call stamp,$@,$(ECO1_RTL) $(SDC_FUNC) $(TOOLS)/synth.tcl,$(TOOL_VERSIONS))

$(ECO1)/synth/shendi_bef.v: $(ECO1)/synth/inputs.sha
	rm -rf $(@D)/stages
	$(SYNTHESIS) $(@D) $(SDC_FUNC) $(ECO1_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	python3 flow/cell_counts.py $@ > $(@D)/counts.rpt
	@cat $(@D)/counts.rpt

# cells of the changed cones in release 1.1's synthesis and in the patched one
eco1-cones: $(ECO1)/synth/shendi_bef.v $(BUILD)/synth/shendi_bef.v flow/eco_cones.py
	python3 flow/eco_cones.py $(BUILD)/synth/shendi_bef.v $< $(ECO1_PINS) > $(ECO1)/cones.rpt
	@cut -c1-200 $(ECO1)/cones.rpt

# the points at which the two syntheses differ, register by register
eco1-compare: $(ECO1)/synth/shendi_bef.v $(BUILD)/synth/shendi_bef.v
	-$(NETLIST_COMPARE) $(ECO1)/compare $(BUILD)/synth/shendi_bef.v $<

# The change, from release 1.1's final database as make rebuilds it. The
# start's DEF and netlist checksums are kept beside the result.
BASE_FINAL := $(BUILD)/final
$(ECO1)/inputs.sha: $(BASE_FINAL)/final.odb FORCE
	$(call stamp,$@,$(BASE_FINAL)/final.odb $(BASE_FINAL)/shendi_bef.spef flow/corners.tcl flow/eco1.tcl $(SDC_FUNC) $(SDC_FLOW) \
	flow/via_resistance.tcl,$(TOOL_VERSIONS))

$(ECO1)/final.odb: $(ECO1)/inputs.sha
	sha256sum $(BASE_FINAL)/shendi_bef.def $(BASE_FINAL)/shendi_bef.v > $(ECO1)/start.sha
	STAGE_DIR=$(ECO1) STAGE_IN=$(BASE_FINAL)/final.odb SPEF=$(BASE_FINAL)/shendi_bef.spef SDC=$(SDC_FLOW) \
	$(LAYOUT) flow/eco1.tcl > $(ECO1)/eco1.log 2>&1 || { tail -20 $(ECO1)/eco1.log; exit 1; }
	@grep -E "^(start|eco1):" $(ECO1)/eco1.log

# views and own checks of the changed layout, by the rules of the final one
ECO1_MAKE = $(MAKE) FINAL=$(ECO1) VIEWS=$(ECO1)/views CHECK=$(ECO1)/check CHECK_RTL="$(ECO1_RTL)" \
	LAYOUT_PICTURE=$(ECO1_LAYOUT_PICTURE)
ECO1_LAYOUT_PICTURE := doc/units/flow_layout_eco1.png
eco1-gds: $(ECO1)/final.odb
	$(ECO1_MAKE) $(ECO1)/shendi_bef.gds
eco1-views: $(ECO1)/final.odb
	$(ECO1_MAKE) views
eco1-views-commit: $(ECO1)/final.odb
	$(ECO1_MAKE) views-commit VIEW_COMMITTED=views/eco1
eco1-checks: $(ECO1)/final.odb $(ECO1_SOURCE)/design.json
	$(ECO1_MAKE) -k checks
eco1-layout-picture: $(ECO1)/final.odb
	$(ECO1_MAKE) layout-picture LAYOUT_MARKS=$(ECO1)/eco_cells.txt

# changes of the committed timing models from release 1.1 to release 1.2
eco1-lib-delta: flow/lib_delta.py
	@for corner in slow fast; do python3 flow/lib_delta.py views/shendi_bef_$$corner.lib \
	views/eco1/shendi_bef_$$corner.lib || exit 1; done

# checks
check-floorplan: $(BUILD)/place/place.odb
	@mkdir -p $(BUILD)/check
	STAGE_DIR=$(BUILD)/check STAGE_IN=$(BUILD)/place/place.odb SYNTH_AREA=$(BUILD)/synth/area.rpt \
	$(LAYOUT) flow/check_floorplan.tcl > $(BUILD)/check/check_floorplan.log 2>&1 \
	|| { grep -E "^check" $(BUILD)/check/check_floorplan.log; tail -3 $(BUILD)/check/check_floorplan.log; exit 1; }
	@grep -E "^check" $(BUILD)/check/check_floorplan.log

equivalence: $(BUILD)/place/place.odb
	$(EQUIVALENCE) $(BUILD)/equivalence/place $(BUILD)/place/shendi_bef.v $(BUILD)/synth/stages $(RTL_FILES)

equivalence-synth: $(BUILD)/synth/shendi_bef.v
	$(EQUIVALENCE) $(BUILD)/equivalence/synth $(BUILD)/synth/shendi_bef.v $(BUILD)/synth/stages $(RTL_FILES)

early: $(BUILD)/place/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/shendi_bef.def --out $(BUILD)/signoff_early

picture: $(BUILD)/place/place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/place/shendi_bef.def IMAGE=$(PICTURE) \
	CONGESTION_IMAGE=$(BUILD)/place/congestion.png openroad -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

LAYOUT_MARKS ?=
layout-picture: $(FINAL)/shendi_bef.gds
	$(PYTHON_EXE) flow/layout_picture.py $< $(LAYOUT_PICTURE) $(LAYOUT_MARKS)

# own checks of the final layout
CHECK := $(BUILD)/check
checks: check-scan check-reset check-clocks check-top-metal check-feed-points check-views check-spare-ties

check-scan: $(FINAL)/shendi_bef.v flow/sim_checks.py flow/scan_shift_tb.sv
	SIMULATOR="$(SIMULATOR)" python3 flow/sim_checks.py scan $(CHECK)/scan $<

# the RTL of the layout that the checks read
CHECK_RTL ?= $(RTL_FILES)
check-reset: $(FINAL)/shendi_bef.v flow/sim_checks.py flow/reset_tb.sv
	SIMULATOR="$(SIMULATOR)" python3 flow/sim_checks.py reset $(CHECK)/reset_rtl $(CHECK_RTL)
	SIMULATOR="$(SIMULATOR)" python3 flow/sim_checks.py reset $(CHECK)/reset_netlist $<

check-clocks: $(FINAL)/final.odb flow/clock_report.tcl flow/clock_checks.tcl
	@mkdir -p $(CHECK)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  MODE=$$mode CORNERS=$$corner STAGE_DIR=$(CHECK) STAGE_IN=$< SPEF=$(FINAL)/shendi_bef.spef \
	  SDC=constraints/shendi_bef_$$mode.sdc $(LAYOUT) flow/clock_report.tcl > $(CHECK)/clocks_$${mode}_$$corner.log 2>&1 \
	  || status=1; grep -E "^check" $(CHECK)/clocks_$${mode}_$$corner.log; done; done; exit $$status

check-spare-ties: $(FINAL)/shendi_bef.v flow/check_spare_ties.py
	python3 flow/check_spare_ties.py $< $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

check-top-metal: $(FINAL)/shendi_bef.gds flow/check_top_metal.py
	$(PYTHON_EXE) flow/check_top_metal.py $<

check-feed-points: $(FINAL)/final.odb flow/feed_points.tcl
	@mkdir -p $(CHECK)
	STAGE_IN=$< FEED_POINTS=$(CHECK)/feed_points.toml $(LAYOUT) flow/feed_points.tcl > $(CHECK)/feed_points.log 2>&1 \
	|| { grep -E "^check|rror" $(CHECK)/feed_points.log; exit 1; }
	@grep -E "^check" $(CHECK)/feed_points.log

# checks of the hand-off views
.PHONY: check-views check-lef check-liberty check-pin-order integration-pins
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_LEFS := $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
	RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(KIT)/sg13g2_sram/lef/$(macro).lef)

check-views: check-lef check-liberty check-pin-order

check-lef: $(VIEWS)/shendi_bef.lef $(FINAL)/shendi_bef.def flow/check_views.py
	python3 flow/check_views.py lef $< $(FINAL)/shendi_bef.def \
	--cell-lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(MACRO_LEFS)

# The budgets count from the mean clock arrival at the registers, which the
# clock report logs. These logs are made whatever its verdict, which
# check-clocks gives.
$(CHECK)/views_clocks_%.log: $(FINAL)/final.odb flow/clock_report.tcl flow/clock_checks.tcl
	@mkdir -p $(CHECK)
	-MODE=func CORNERS=$* STAGE_DIR=$(CHECK) STAGE_IN=$< SPEF=$(FINAL)/shendi_bef.spef \
	SDC=constraints/shendi_bef_func.sdc $(LAYOUT) flow/clock_report.tcl > $@ 2>&1

check-liberty: $(VIEWS)/shendi_bef_slow.lib $(VIEWS)/shendi_bef_fast.lib $(FINAL)/shendi_bef.def \
		$(CHECK)/views_clocks_slow.log $(CHECK)/views_clocks_fast.log flow/check_views.py
	python3 flow/check_views.py liberty $(VIEWS)/shendi_bef_slow.lib $(VIEWS)/shendi_bef_fast.lib \
	$(FINAL)/shendi_bef.def --clock-log $(CHECK)/views_clocks_slow.log --clock-log $(CHECK)/views_clocks_fast.log

check-pin-order: $(VIEWS)/pin_order.csv $(FINAL)/shendi_bef.def flow/check_views.py
	python3 flow/check_views.py pin-order $< $(FINAL)/shendi_bef.def

# pin tables of the integration notes, from the pin order view of this build
PIN_TABLE_RUN ?= build of commit $(shell git rev-parse --short HEAD)
integration-pins: $(VIEWS)/pin_order.csv flow/pin_tables.py
	python3 flow/pin_tables.py $< doc/integration_pins.rst "$(PIN_TABLE_RUN)"

# every stage from synthesis on, then the sign-off command and the own checks
# (SIGNOFF_ARGS="-j 4 --record" for the run that the runs table records).
# The layout extractor that the sign-off command runs for LVS stops with
# signal 11 at start-up when HOME is not set at all (an empty HOME is enough
# for it), so the command gets a scratch HOME when none is set.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) clean
	$(MAKE) all
	@status=0; HOME="$${HOME:-$$(mktemp -d)}" signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks || status=1; exit $$status

clean:
	rm -rf $(ECO1)
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pins $(BUILD)/scan $(BUILD)/grid $(BUILD)/place \
	$(BUILD)/cts $(BUILD)/repair $(BUILD)/groute $(BUILD)/route $(BUILD)/eco $(BUILD)/antenna $(BUILD)/fill $(BUILD)/final \
	$(BUILD)/views $(BUILD)/check $(BUILD)/equivalence

# function checks of the sign-off command, each with its own output folder
.PHONY: function function-eco1 coverage throughput tag-size-write size-admit start-reserve reset-fill cut-through-dry model proof mutant-proofs ci
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff_function

function-eco1: $(ECO1_SOURCE)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_function_eco1

# line and branch coverage of the bench on the RTL, in CI from RTL freeze
coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff_coverage

# Cycles per block of the workload's window at eight seeds, with the bench's
# mixed load and with two groups of four lines and frames of whole blocks, and
# the inverse slope of blocks against cycles under loads that keep the engine
# supplied from both sides, at several FRAG_SIZE, with and without the host
# changing group inside a frame. Outside CI: it prints the worst and fails
# above 10.0.
THROUGHPUT := $(BUILD)/throughput
THROUGHPUT_SEEDS := 1 2 3 4 5 6 7 8
THROUGHPUT_FRAG_SIZES := 64 68 71 77 83 89
THROUGHPUT_SWITCHES := 30 0
THROUGHPUT_SUPPLIED := +bonded +weight=100 +host_frames=4 +far_fragments=40 +window=150000 +sample=1000
THROUGHPUT_RUNS := $(foreach seed,$(THROUGHPUT_SEEDS),mixed_seed$(seed) bonded_seed$(seed)) \
  $(foreach seed,$(THROUGHPUT_SEEDS),$(foreach size,$(THROUGHPUT_FRAG_SIZES),$(foreach switch,$(THROUGHPUT_SWITCHES),\
    supplied_f$(size)_switch$(switch)_random_seed$(seed)))) \
  $(foreach seed,1 2 3 4,$(foreach size,64 77,$(foreach switch,$(THROUGHPUT_SWITCHES),\
    supplied_f$(size)_switch$(switch)_turn_seed$(seed))))
throughput_plusargs = $(patsubst seed%,+seed=%,$(patsubst f%,+frag_size=%,$(patsubst switch%,+host_switch=%,\
  $(patsubst random,+deal=random,$(patsubst turn,+deal=turn,$(patsubst bonded,+bonded,\
  $(patsubst supplied,$(THROUGHPUT_SUPPLIED),$(filter-out mixed,$(subst _, ,$(1))))))))))

# The first run fills the simulator's cache and the rest share it. Four run at
# a time, because each keeps about two cores busy on its one thread.
THROUGHPUT_JOBS := 4
throughput:
	@rm -rf $(THROUGHPUT)
	@mkdir -p $(THROUGHPUT)
	@$(MAKE) --no-print-directory $(THROUGHPUT)/mixed_seed1.log
	@$(MAKE) --no-print-directory -j $(THROUGHPUT_JOBS) $(addprefix $(THROUGHPUT)/,$(addsuffix .log,$(THROUGHPUT_RUNS)))
	python3 tb/throughput.py $(THROUGHPUT)

$(THROUGHPUT)/%.log:
	@$(SIMULATOR_SINGLE) --cache $(THROUGHPUT)/cache -f tb/files.f --top shendi_bef_tb +test=workload \
	  +period_ns=8.5 $(call throughput_plusargs,$*) > $@ 2>&1; true

# FRAG_SIZE written down under frames whose tag falls in their first fragment,
# alone at three seeds (latency_f89 runs it at the bench's seed)
TAG_SIZE_WRITE := $(BUILD)/tag_size_write
tag-size-write:
	@rm -rf $(TAG_SIZE_WRITE)
	@mkdir -p $(TAG_SIZE_WRITE)
	@status=0; for seed in 1 2 3; do \
	  $(SIMULATOR) --cache $(TAG_SIZE_WRITE)/cache -f tb/files.f --top shendi_bef_tb +test=tx_tag_size_write \
	    +seed=$$seed +period_ns=8.5 > $(TAG_SIZE_WRITE)/seed$$seed.log 2>&1; \
	  if grep -q "^BENCH PASS" $(TAG_SIZE_WRITE)/seed$$seed.log; then echo "seed $$seed: pass"; \
	  else status=1; echo "seed $$seed: FAIL"; grep -m1 "ERROR" $(TAG_SIZE_WRITE)/seed$$seed.log; fi; \
	done; exit $$status

# FRAG_SIZE toggled between 74 and 75 under a full host queue, alone at eight
# seeds (latency_f89 runs it at the bench's seed)
SIZE_ADMIT := $(BUILD)/size_admit
size-admit:
	@rm -rf $(SIZE_ADMIT)
	@mkdir -p $(SIZE_ADMIT)
	@status=0; for seed in 1 2 3 4 5 6 7 8; do \
	  $(SIMULATOR) --cache $(SIZE_ADMIT)/cache -f tb/files.f --top shendi_bef_tb +test=tx_size_admit \
	    +seed=$$seed +period_ns=8.5 > $(SIZE_ADMIT)/seed$$seed.log 2>&1; \
	  if grep -q "^BENCH PASS" $(SIZE_ADMIT)/seed$$seed.log; then echo "seed $$seed: pass"; \
	  else status=1; echo "seed $$seed: FAIL"; grep -m1 "ERROR" $(SIZE_ADMIT)/seed$$seed.log; fi; \
	done; exit $$status

# A start at E on the reserve owner's line after the far end aborted its frame,
# in ten settings. Outside CI and the sign-off runs.
START_RESERVE := $(BUILD)/start_reserve
start-reserve:
	@rm -rf $(START_RESERVE)
	@mkdir -p $(START_RESERVE)
	@$(SIMULATOR) --cache $(START_RESERVE)/cache -f tb/files.f --top shendi_bef_tb +test=rx_start_reserve \
	  +period_ns=8.5 > $(START_RESERVE)/run.log 2>&1; \
	grep -E "^  setting .*drained" $(START_RESERVE)/run.log; \
	if grep -q "^BENCH PASS" $(START_RESERVE)/run.log; then echo "pass"; \
	else grep -m1 "ERROR" $(START_RESERVE)/run.log; echo "FAIL"; exit 1; fi

# Bench part tx_reset_idle_fill on the RTL, where it must pass, and on a copy
# whose line encoder keeps its fill state through a reset
# (tb/mutants/encoder_reset_fill.patch), where it must fail. Outside CI and the
# sign-off runs; the part itself runs in resets.
RESET_FILL := $(BUILD)/reset_fill
reset-fill:
	@rm -rf $(RESET_FILL)
	@mkdir -p $(RESET_FILL)/copy
	@cp -r rtl tb tests $(RESET_FILL)/copy/
	@patch -s -p1 -F0 -d $(RESET_FILL)/copy < tb/mutants/encoder_reset_fill.patch
	@$(SIMULATOR) --cache $(RESET_FILL)/cache -f tb/files.f --top shendi_bef_tb +test=tx_reset_idle_fill \
	  +period_ns=8.5 > $(RESET_FILL)/rtl.log 2>&1; true
	@cd $(RESET_FILL)/copy && $(SIMULATOR) --cache ../cache_copy -f tb/files.f --top shendi_bef_tb \
	  +test=tx_reset_idle_fill +period_ns=8.5 > ../fault.log 2>&1; true
	@status=0; \
	if grep -q "^BENCH PASS" $(RESET_FILL)/rtl.log; then echo "RTL: pass"; \
	else status=1; echo "RTL: FAIL"; grep -m1 "ERROR" $(RESET_FILL)/rtl.log; fi; \
	if grep -q "^BENCH FAIL" $(RESET_FILL)/fault.log; then echo "faulty copy: fails as it must"; \
	  grep -m2 "ERROR" $(RESET_FILL)/fault.log; \
	else status=1; echo "faulty copy: no BENCH FAIL"; tail -3 $(RESET_FILL)/fault.log; fi; exit $$status

# Bench part tx_cut_through_dry on the RTL, where it must pass, and on a copy
# with the ingress of release 1.3.3, whose lead of a group's next frame lets
# ordinary jobs ahead of the urgent units of a started first fragment
# (tb/mutants/ingress_lead_hides_urgent.patch), where it must fail. Outside CI
# and the sign-off runs; the part itself runs in ready_high.
CUT_THROUGH_DRY := $(BUILD)/cut_through_dry
cut-through-dry:
	@rm -rf $(CUT_THROUGH_DRY)
	@mkdir -p $(CUT_THROUGH_DRY)/copy
	@cp -r rtl tb tests $(CUT_THROUGH_DRY)/copy/
	@patch -s -p1 -F0 -d $(CUT_THROUGH_DRY)/copy < tb/mutants/ingress_lead_hides_urgent.patch
	@$(SIMULATOR) --cache $(CUT_THROUGH_DRY)/cache -f tb/files.f --top shendi_bef_tb +test=tx_cut_through_dry \
	  +period_ns=8.5 > $(CUT_THROUGH_DRY)/rtl.log 2>&1; true
	@cd $(CUT_THROUGH_DRY)/copy && $(SIMULATOR) --cache ../cache_copy -f tb/files.f --top shendi_bef_tb \
	  +test=tx_cut_through_dry +period_ns=8.5 > ../fault.log 2>&1; true
	@status=0; \
	if grep -q "^BENCH PASS" $(CUT_THROUGH_DRY)/rtl.log; then echo "RTL: pass"; \
	else status=1; echo "RTL: FAIL"; grep -m1 "ERROR" $(CUT_THROUGH_DRY)/rtl.log; fi; \
	if grep -q "^BENCH FAIL" $(CUT_THROUGH_DRY)/fault.log; then echo "faulty copy: fails as it must"; \
	  grep -m2 "ERROR" $(CUT_THROUGH_DRY)/fault.log; \
	else status=1; echo "faulty copy: no BENCH FAIL"; tail -3 $(CUT_THROUGH_DRY)/fault.log; fi; exit $$status

# protocol models and the formal proofs run outside CI
model:
	$(MAKE) -C murphi model

proof:
	@mkdir -p $(BUILD)/formal
	cd formal && sby -f -d ../$(BUILD)/formal/pn_increment pn_increment.sby step

# Mutants 3, 5 and 101 against their units, and two wrong copies that must fail.
# Each copy is patched from rtl/ in the build folder, with the clock gates as
# enables, so a patch that no longer applies stops the run.
MUTANT_DIR := $(BUILD)/formal/mutants
MUTANT_PROOFS := m3 m5 m101
MUTANT_WRONG := m3_wrong m5_wrong
mutant_unit = $(if $(filter m3%,$(1)),tx_line_encoder,rx_deframer)
mutant_task = $(if $(filter m3%,$(1)),,$(if $(filter %_wrong,$(1)),pdr,induction))

mutant-proofs: $(foreach mutant,$(MUTANT_PROOFS) $(MUTANT_WRONG),$(MUTANT_DIR)/$(mutant)/result)
	@cat $^

$(MUTANT_DIR)/%/result: FORCE
	rm -rf $(@D)
	mkdir -p $(@D)/mutant/rtl $(@D)/src
	cp rtl/$(call mutant_unit,$*).sv $(@D)/mutant/rtl/
	patch -s -p1 -F0 -d $(@D)/mutant < formal/mutants/$*.patch
	patch -s -p1 -F0 -d $(@D)/mutant < formal/mutants/$(call mutant_unit,$*)_enables.patch
	sed 's/^module $(call mutant_unit,$*) (/module $(call mutant_unit,$*)_mutant (/' \
		$(@D)/mutant/rtl/$(call mutant_unit,$*).sv > $(@D)/src/$(call mutant_unit,$*)_mutant.sv
	cp rtl/$(call mutant_unit,$*).sv rtl/crc16_step.sv $(@D)/src/
	patch -s -F0 $(@D)/src/$(call mutant_unit,$*).sv < formal/mutants/$(call mutant_unit,$*)_enables.patch
	cp formal/mutants/$(call mutant_unit,$*)_miter.sv formal/mutants/$(call mutant_unit,$*).sby $(@D)/src/
	cd $(@D)/src && { sby -j 1 -f -d ../run $(call mutant_unit,$*).sby $(call mutant_task,$*) > ../sby.log 2>&1; echo $$? > ../rc; }
	@grep -E "summary: (Elapsed clock|.*failed assertion)|DONE" $(@D)/sby.log | sed 's/^SBY [0-9:]* \[[^]]*\] //;s/^/$*: /' > $@.new
	@if [ $$(cat $(@D)/rc) != $(if $(filter %_wrong,$*),2,0) ]; then \
		tail -5 $(@D)/sby.log; echo "$*: expected $(if $(filter %_wrong,$*),FAIL,PASS)"; exit 1; fi
	@mv $@.new $@

equivalence-place: $(BUILD)/place/place.odb
	$(PLACE_COMPARE) $(BUILD)/equivalence/place_synth $(BUILD)/synth/shendi_bef.v $(BUILD)/place/shendi_bef.v

# landing checks
# The placed netlist is compared with the synthesized one, register by
# register. The comparison with the RTL (make equivalence) is left to the
# sign-off run: its search time varies from 1,270 s to over 5,400 s on the same
# inputs, and it ran out of its budget on two landing runs.
ci: function coverage place check-floorplan equivalence-place early
