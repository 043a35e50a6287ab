# Aedicule-DEMOD block flow: synthesis, floorplan, placement, routing, hand-off
# views and equivalence of the levels that the current flow lays out, the
# speed grade demod8_150 (clk_core at 6.667 ns, the default) and the
# six-channel engine demod (make LEVEL=demod). Every stage reruns only when the
# content of its inputs changes (the stamp beside each stage holds their hashes).
#
# The older releases of demod are built from the history by make release
# RELEASE=1.0, 1.1 or 1.2, and demod8 at 7.272 ns as run d2 signed it off by
# make release RELEASE=d2.

THREADS := 4
include tools/flow.mk

# Level
# LEVEL picks what the flow lays out: the speed grade demod8_150 (clk_core at
# 6.667 ns, the default) or the six-channel engine demod (release 1.3 at
# 7.272 ns). demod8 at 7.272 ns is built from its release commit.
LEVEL ?= demod8_150
ifeq ($(LEVEL),demod)
TOP := demod
DESIGN := design.json
DEFINES :=
BUILD := build/demod
else
TOP := demod8
DESIGN := design8_150.json
DEFINES := DEMOD8
BUILD := build/demod8_150
endif

# Settings of each level by stage
# The speed grade keeps the flow of its release (run q1). The six-channel
# engine shares its tie cells at placement: up to 8 reset pins of registers
# within tiles of 80 um, and neighbouring tied SRAM pins within 12 um (the
# pins of one bit), as the area record of release 1.3 derives. Its outline is
# sized for the growth from the scan netlist to the final layout that the
# provisional layout of its netlist showed (run m6: 920,153 to 992,800 um2),
# and its pins keep release 1.2's edges and order (flow/pins-1.2.txt, written
# by scripts/pin_table.py from 1.2's final DEF).
ifeq ($(LEVEL),demod)
export FLOORPLAN_GROWTH := 1.079
export PIN_TABLE := flow/pins-1.2.txt
export TIE_LOADS := 8
export TIE_TILE_UM := 80
export TIE_SRAM_SPAN_UM := 12
endif
PLACE_SETTINGS := $(TIE_LOADS) $(TIE_TILE_UM) $(TIE_SRAM_SPAN_UM)

# Kit
# The standard cells come from the platform's views, as sign-off reads them.
# The SRAM views come from the PDK itself: the platform lacks the ring SRAM, and
# its copy of the context SRAM's Liberty limits the outputs to 6.4e-14 pF, which
# made repair put a buffer between every output and its capture flop.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PDK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach sram,$(SRAMS),$(PDK_SRAM)/lef/$(sram).lef)
export LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_LIBS_SLOW := $(foreach sram,$(SRAMS),$(PDK_SRAM)/lib/$(sram)_slow_1p08V_125C.lib)
export MACRO_LIBS_FAST := $(foreach sram,$(SRAMS),$(PDK_SRAM)/lib/$(sram)_fast_1p32V_m55C.lib)
export CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export MACRO_GDS := $(foreach sram,$(SRAMS),$(PDK_SRAM)/gds/$(sram).gds)
export PLATFORM_DIR
export SIGNOFF_SDC_DIR := /opt/signoff
export THREADS
export TOP
export DEFINES
export FLOW_DIR := $(CURDIR)/flow

# Design
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
ifeq ($(RTL),)
$(error $(DESIGN) lists no files)
endif

# Clock periods of the level, which the constraints read from the environment
period = $(shell python3 -c 'import json; print(*[clock["period_ns"] for clock in json.load(open("$(2)"))["clocks"] if clock["port"] == "$(1)"])')
export CLK_CORE_PERIOD_NS := $(call period,clk_core,$(DESIGN))
export CLK_FE_PERIOD_NS := $(call period,clk_fe,$(DESIGN))
export PCLK_PERIOD_NS := $(call period,pclk,$(DESIGN))
export SCAN_CLK_PERIOD_NS := $(call period,scan_clk,$(DESIGN))
$(foreach name,CLK_CORE_PERIOD_NS CLK_FE_PERIOD_NS PCLK_PERIOD_NS SCAN_CLK_PERIOD_NS,\
  $(if $(filter 1,$(words $($(name)))),,$(error $(DESIGN) gives no single period for $(name))))
# The stamps of the stages that read the constraints hold them too.
PERIODS := $(CLK_CORE_PERIOD_NS) $(CLK_FE_PERIOD_NS) $(PCLK_PERIOD_NS) $(SCAN_CLK_PERIOD_NS)

SDC := constraints/func.sdc
SDC_FILES := $(SDC) constraints/common.sdc
KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(LIB_SLOW) $(LIB_FAST) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST)
LAYOUT_LIBRARY := flow/libraries.tcl flow/constraints.tcl flow/checks.tcl flow/scan.tcl $(PLATFORM_DIR)/setRC.tcl


.PHONY: all synth floorplan global place picture cts groute route eco final gds layout_picture equiv clean signoff FORCE
.DELETE_ON_ERROR:

all: place picture final

synth: $(BUILD)/synth/demod.v
floorplan: $(BUILD)/floorplan/demod.odb
global: $(BUILD)/global/demod.odb
place: $(BUILD)/place/demod.odb
picture: $(BUILD)/place/demod.png
cts: $(BUILD)/cts/demod.odb
groute: $(BUILD)/groute/demod.odb
route: $(BUILD)/route/demod.odb
eco: $(BUILD)/eco/demod.odb
final: $(BUILD)/final/demod.def $(BUILD)/final/demod.gds $(BUILD)/final/demod.png
gds: $(BUILD)/final/demod.gds
layout_picture: $(BUILD)/final/demod.png
equiv: $(BUILD)/equiv/passed

# A stamp takes the settings and the hashes of the input files, and is
# rewritten only when they differ from the last run.
define stamp
@mkdir -p $(@D)
@{ printf '%s\n' $(1); sha256sum $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# A layout stage runs one script of flow/ and keeps its log beside its results.
layout = $(LAYOUT) flow/$(1).tcl > $(@D)/$(1).log 2>&1 || { tail -30 $(@D)/$(1).log; exit 1; }

# Synthesis
SYNTH_INPUTS := $(RTL) $(SDC_FILES) tools/synth.tcl tools/flow.mk $(KIT_FILES)
$(BUILD)/synth/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(call stamp,'$(SYNTHESIS_VERSION)' $(THREADS) $(TOP) '$(DEFINES)' '$(PERIODS)',$(SYNTH_INPUTS))

$(BUILD)/synth/demod.v: $(BUILD)/synth/inputs.sha256
	rm -rf $(@D)/stages
	$(SYNTHESIZE) $(@D) $(SDC) $(RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "^cells\|^area\|^worst" $(@D)/results.txt

# Floorplan, macros, pins, scan flops and power grid
FLOORPLAN_INPUTS := $(BUILD)/synth/demod.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(PIN_TABLE) flow/grid.tcl \
	$(LAYOUT_LIBRARY) $(SDC_FILES) $(KIT_FILES)
$(BUILD)/floorplan/inputs.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)' $(THREADS) '$(PERIODS)' '$(FLOORPLAN_GROWTH)',$(FLOORPLAN_INPUTS))

$(BUILD)/floorplan/demod.odb: $(BUILD)/floorplan/inputs.sha256
	NETLIST=$(BUILD)/synth/demod.v SDC=$(SDC) OUT_DIR=$(@D) $(call layout,floorplan)

# Global placement and scan stitching
GLOBAL_INPUTS := $(BUILD)/floorplan/demod.odb flow/global_place.tcl $(LAYOUT_LIBRARY) $(SDC_FILES) $(KIT_FILES)
$(BUILD)/global/inputs.sha256: $(GLOBAL_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)' $(THREADS) '$(PERIODS)',$(GLOBAL_INPUTS))

$(BUILD)/global/demod.odb: $(BUILD)/global/inputs.sha256
	DATABASE=$(BUILD)/floorplan/demod.odb SDC=$(SDC) OUT_DIR=$(@D) $(call layout,global_place)

$(BUILD)/global/demod.def $(BUILD)/global/demod.v: $(BUILD)/global/demod.odb

# Repair and detailed placement
PLACE_INPUTS := $(BUILD)/global/demod.odb flow/detail_place.tcl flow/ties.tcl $(LAYOUT_LIBRARY) $(SDC_FILES) $(KIT_FILES)
$(BUILD)/place/inputs.sha256: $(PLACE_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)' $(THREADS) '$(PERIODS)' '$(PLACE_SETTINGS)',$(PLACE_INPUTS))

$(BUILD)/place/demod.odb: $(BUILD)/place/inputs.sha256
	DATABASE=$(BUILD)/global/demod.odb SDC=$(SDC) OUT_DIR=$(@D) $(call layout,detail_place)

$(BUILD)/place/demod.def $(BUILD)/place/demod.v: $(BUILD)/place/demod.odb

# Clock trees, port budgets against them, setup and hold repair
# Shift mode then gets the scan clock distribution and its own hold repair.
CTS_INPUTS := $(BUILD)/place/demod.odb flow/clock_tree.tcl flow/test_clock.tcl flow/clocks.tcl flow/routing_layers.tcl \
	$(LAYOUT_LIBRARY) $(SDC_FILES) constraints/shift.sdc $(KIT_FILES)
$(BUILD)/cts/inputs.sha256: $(CTS_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)' $(THREADS) '$(PERIODS)',$(CTS_INPUTS))

$(BUILD)/cts/demod.odb: $(BUILD)/cts/inputs.sha256
	DATABASE=$(BUILD)/place/demod.odb SDC=$(SDC) OUT_DIR=$(@D) $(call layout,clock_tree)
	@grep ': setup' $(@D)/timing.txt
	DATABASE=$(@D)/tree.odb SDC=constraints/shift.sdc OUT_DIR=$(@D) $(call layout,test_clock)

$(BUILD)/cts/demod.def: $(BUILD)/cts/demod.odb

# Insertion delay and skew of every clock, scan_clk in shift mode too, right
# after the clock tree stage, on wires estimated from the placement
.PHONY: cts_report
cts_report: $(BUILD)/cts/demod.odb
	TIMER='$(TIMER)' scripts/clock_tree_report.sh --def $(BUILD)/cts/demod.def --estimate

# Global routing, repair on its parasitics, antenna repair
GROUTE_INPUTS := $(BUILD)/cts/demod.odb flow/global_route.tcl flow/routing_layers.tcl flow/clocks.tcl \
	$(LAYOUT_LIBRARY) $(SDC_FILES) $(KIT_FILES)
$(BUILD)/groute/inputs.sha256: $(GROUTE_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)' $(THREADS) '$(PERIODS)',$(GROUTE_INPUTS))

$(BUILD)/groute/demod.odb: $(BUILD)/groute/inputs.sha256
	DATABASE=$(BUILD)/cts/demod.odb SDC=$(SDC) OUT_DIR=$(@D) $(call layout,global_route)
	@grep ': setup' $(@D)/timing.txt

# Fill, detailed routing and antenna repair
ROUTE_INPUTS := $(BUILD)/groute/demod.odb flow/route.tcl flow/routing_layers.tcl flow/clocks.tcl \
	$(LAYOUT_LIBRARY) $(SDC_FILES) $(KIT_FILES)
$(BUILD)/route/inputs.sha256: $(ROUTE_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)' $(THREADS) '$(PERIODS)',$(ROUTE_INPUTS))

$(BUILD)/route/demod.odb: $(BUILD)/route/inputs.sha256
	DATABASE=$(BUILD)/groute/demod.odb SDC=$(SDC) OUT_DIR=$(@D) $(call layout,route)
	@grep '^route:\|: setup' $(@D)/route.log

# ECO on the routed database: slew and load repair on extracted wires
ECO_INPUTS := $(BUILD)/route/demod.odb flow/eco.tcl flow/extraction.tcl flow/routing_layers.tcl \
	$(LAYOUT_LIBRARY) $(SDC_FILES) $(KIT_FILES)
$(BUILD)/eco/inputs.sha256: $(ECO_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)' $(THREADS) '$(PERIODS)',$(ECO_INPUTS))

$(BUILD)/eco/demod.odb: $(BUILD)/eco/inputs.sha256
	DATABASE=$(BUILD)/route/demod.odb SDC=$(SDC) OUT_DIR=$(@D) $(call layout,eco)
	@grep '^eco:' $(@D)/eco.log

# Final checks (router rules and antennas afresh), DEF, netlist, parasitics,
# and the timing of every mode
FINAL_INPUTS := $(BUILD)/eco/demod.odb flow/finish.tcl flow/extraction.tcl flow/timing.tcl flow/routing_layers.tcl \
	flow/clocks.tcl $(LAYOUT_LIBRARY) $(SDC_FILES) constraints/shift.sdc constraints/capture.sdc $(KIT_FILES)
$(BUILD)/final/inputs.sha256: $(FINAL_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)' $(THREADS) '$(PERIODS)',$(FINAL_INPUTS))

$(BUILD)/final/demod.def: $(BUILD)/final/inputs.sha256
	DATABASE=$(BUILD)/eco/demod.odb SDC=$(SDC) OUT_DIR=$(@D) $(call layout,finish)
	@grep '^finish:' $(@D)/finish.log
	for mode in func shift capture; do \
	  DATABASE=$(@D)/demod.odb SPEF=$(@D)/demod.spef SDC=constraints/$$mode.sdc OUT_DIR=$(@D) \
	    $(LAYOUT) flow/timing.tcl > $(@D)/timing_$$mode.log 2>&1 || { tail -30 $(@D)/timing_$$mode.log; exit 1; }; \
	  grep ': setup' $(@D)/timing_$$mode.txt | sed "s/^== /$$mode: /"; \
	done

$(BUILD)/final/demod.odb $(BUILD)/final/demod.v $(BUILD)/final/demod.spef: $(BUILD)/final/demod.def

# GDS: the final DEF with the kit's cell and SRAM layouts
GDS_INPUTS := $(BUILD)/final/demod.def flow/merge_gds.py $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_GDS) $(MACRO_GDS) \
	$(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map
$(BUILD)/gds/inputs.sha256: $(GDS_INPUTS) FORCE
	$(call stamp,'$(GDS_MERGE_VERSION)',$(GDS_INPUTS))

$(BUILD)/final/demod.gds: $(BUILD)/gds/inputs.sha256
	DEF=$(BUILD)/final/demod.def GDS=$@ $(GDS_MERGE) flow/merge_gds.py > $(BUILD)/gds/merge.log 2>&1 || { tail -20 $(BUILD)/gds/merge.log; rm -f $@; exit 1; }
	@tail -1 $(BUILD)/gds/merge.log

# Picture of the routed layout
ROUTE_PICTURE_INPUTS := $(BUILD)/final/demod.def flow/route_picture.tcl
$(BUILD)/final_picture/inputs.sha256: $(ROUTE_PICTURE_INPUTS) FORCE
	$(call stamp,'$(DRAW)' '$(PALETTE)',$(ROUTE_PICTURE_INPUTS))

$(BUILD)/final/demod.png: $(BUILD)/final_picture/inputs.sha256
	DEF=$(BUILD)/final/demod.def IMAGE=$(BUILD)/final_picture/full.png $(DRAW) flow/route_picture.tcl > $(BUILD)/final_picture/picture.log 2>&1
	$(PALETTE) $(BUILD)/final_picture/full.png $@

# Picture of the placed layout
PICTURE_INPUTS := $(BUILD)/place/demod.def flow/picture.tcl
$(BUILD)/picture/inputs.sha256: $(PICTURE_INPUTS) FORCE
	$(call stamp,'$(DRAW)',$(PICTURE_INPUTS))

$(BUILD)/place/demod.png: $(BUILD)/picture/inputs.sha256
	DEF=$(BUILD)/place/demod.def IMAGE=$@ $(DRAW) flow/picture.tcl > $(BUILD)/picture/picture.log 2>&1

# Equivalence of the netlist after global placement with the RTL
EQUIV_INPUTS := $(BUILD)/global/demod.odb $(BUILD)/synth/demod.v $(RTL) tools/equiv.sh tools/equiv.yaml
$(BUILD)/equiv/inputs.sha256: $(EQUIV_INPUTS) FORCE
	$(call stamp,'$(EQUIVALENCE_VERSION)' $(THREADS) $(TOP) '$(DEFINES)',$(EQUIV_INPUTS))

$(BUILD)/equiv/passed: $(BUILD)/equiv/inputs.sha256
	$(EQUIVALENCE) $(BUILD)/global/demod.v $(BUILD)/synth/stages $(@D) $(RTL)
	touch $@

# Enable paths of the bank clock gates on the final layout
.PHONY: gate_paths
gate_paths: $(BUILD)/final/demod.def
	DATABASE=$(BUILD)/final/demod.odb SPEF=$(BUILD)/final/demod.spef SDC=$(SDC) \
	  $(LAYOUT) scripts/gate_paths.tcl > $(BUILD)/final/gate_paths.txt 2>&1 || { tail -20 $(BUILD)/final/gate_paths.txt; exit 1; }
	@grep '^gate_paths:' $(BUILD)/final/gate_paths.txt

# Area by unit and cell class of a final layout and of its synthesized
# netlist, and setup slack by unit at the slow corner in func mode. Any build
# can be read, for example release 1.2's at its own periods:
#   make area_report AREA_LAYOUT=build/release-1.2/build/demod-1.2/final AREA_DESIGN=design.json
# AREA_LAYOUT holds demod.def, demod.odb and demod_slow.spef, AREA_SYNTH
# defaults to the synth folder beside it, AREA_DESIGN gives the clock periods
# and AREA_OUT takes the reports.
AREA_LAYOUT ?= $(BUILD)/final
AREA_SYNTH ?= $(dir $(patsubst %/,%,$(AREA_LAYOUT)))synth/demod.v
AREA_OUT ?= $(BUILD)/area
AREA_DESIGN ?= $(DESIGN)
AREA_LEFS := $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef))
AREA_PERIODS = CLK_CORE_PERIOD_NS=$(call period,clk_core,$(AREA_DESIGN)) CLK_FE_PERIOD_NS=$(call period,clk_fe,$(AREA_DESIGN)) \
	PCLK_PERIOD_NS=$(call period,pclk,$(AREA_DESIGN)) SCAN_CLK_PERIOD_NS=$(call period,scan_clk,$(AREA_DESIGN))

.PHONY: area_report area_report_bad
area_report:
	@for file in $(AREA_LAYOUT)/demod.def $(AREA_LAYOUT)/demod.odb $(AREA_LAYOUT)/demod_slow.spef $(AREA_SYNTH) $(AREA_DESIGN); do \
	  test -f $$file || { echo "area_report: $$file is missing"; exit 1; }; \
	done
	mkdir -p $(AREA_OUT)
	python3 scripts/area_report.py $(AREA_LAYOUT)/demod.def $(AREA_LEFS) --synth $(AREA_SYNTH) \
	  --json $(AREA_OUT)/layout.json > $(AREA_OUT)/layout.txt
	python3 scripts/area_report.py $(AREA_SYNTH) $(AREA_LEFS) --json $(AREA_OUT)/synth.json > $(AREA_OUT)/synth.txt
	@grep -h '^standard cells' $(AREA_OUT)/layout.txt $(AREA_OUT)/synth.txt
	$(AREA_PERIODS) DATABASE=$(AREA_LAYOUT)/demod.odb SPEF=$(AREA_LAYOUT)/demod.spef SDC=$(SDC) \
	  UNITS=scripts/area_units.tsv OUT=$(AREA_OUT)/slack.txt \
	  $(LAYOUT) scripts/unit_slack.tcl > $(AREA_OUT)/slack.log 2>&1 || { tail -20 $(AREA_OUT)/slack.log; exit 1; }
	@cat $(AREA_OUT)/slack.txt

# The area report on two copies of the layout's DEF, one with a master that no
# LEF holds and one with an instance name that fits no cell class, which must
# both fail
area_report_bad:
	@test -f $(AREA_LAYOUT)/demod.def || { echo "area_report_bad: $(AREA_LAYOUT)/demod.def is missing"; exit 1; }
	mkdir -p $(AREA_OUT)
	awk '/^COMPONENTS/ { inside = 1 } inside && $$1 == "-" && !done { $$3 = "sg13g2_unknown_1"; done = 1 } { print }' \
	  $(AREA_LAYOUT)/demod.def > $(AREA_OUT)/bad_master.def
	awk '/^COMPONENTS/ { inside = 1 } inside && $$1 == "-" && $$2 ~ /^_[0-9]+_$$/ && !done { $$2 = "stray"; done = 1 } { print }' \
	  $(AREA_LAYOUT)/demod.def > $(AREA_OUT)/bad_name.def
	@for case in master:'masters missing from the LEF' name:'fit no cell class'; do \
	  file=$(AREA_OUT)/bad_$${case%%:*}.def; message=$${case#*:}; \
	  if python3 scripts/area_report.py $$file $(AREA_LEFS) > /dev/null 2> $$file.err; then \
	    echo "area_report_bad: $$file was not caught"; exit 1; \
	  elif grep -q "$$message" $$file.err; then \
	    echo "area_report_bad: $$(cat $$file.err)"; \
	  else \
	    cat $$file.err; echo "area_report_bad: $$file failed for another reason"; exit 1; \
	  fi; \
	done
	rm -f $(AREA_OUT)/bad_master.def* $(AREA_OUT)/bad_name.def*

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/global $(BUILD)/place $(BUILD)/picture $(BUILD)/equiv \
		$(BUILD)/cts $(BUILD)/groute $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/gds $(BUILD)/final_picture

# Hand-off views for the chip: GDS, LEF abstract, netlist, SPEF at each
# corner, the SDC of each mode and the Liberty models. make handoff builds them
# for every level from its signed-off layout: demod8_150 and demod (release
# 1.3) from their own builds, and demod8 from run d2's, rebuilt from its
# commit. The sessions read the layout from its DEF. The
# checksums of the DEF, GDS and netlist are compared with the signed-off
# layout's before the first session and again after the last one has run.
.PHONY: handoff handoff_level handoff_timing handoff_bad_layout
handoff:
	$(MAKE) --no-print-directory handoff_level LEVEL=demod8_150
	$(MAKE) --no-print-directory handoff_level LEVEL=demod8
	$(MAKE) --no-print-directory handoff_level LEVEL=demod

ifneq ($(filter demod8_150 demod,$(LEVEL)),)
LEVEL_DESIGN := $(if $(filter demod,$(LEVEL)),design.json,design8_150.json)
LAYOUT_FINAL ?= $(BUILD)/final
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
# The checksums and sign-off slacks of the layouts that the flow builds are
# kept in files, read when the build needs them. LAYOUT_SUMS holds the lines
# of sha256sum for demod.def, demod.gds and demod.v of the final folder, and
# the run named in the slacks file is the layout's run. Both files can be
# given on the command line of make handoff, which leaves the other levels'
# own.
LAYOUT_SUMS_demod8_150 ?= runs/layout-n3-demod8_150.sha256
SIGNOFF_SLACKS_demod8_150 ?= runs/slacks-n3-demod8_150.json
LAYOUT_SUMS_demod ?= runs/layout-n3-demod.sha256
SIGNOFF_SLACKS_demod ?= runs/slacks-n3-demod.json
LAYOUT_SUMS := $(LAYOUT_SUMS_$(LEVEL))
SIGNOFF_SLACKS := $(SIGNOFF_SLACKS_$(LEVEL))
LAYOUT_RUN = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["run"])' $(SIGNOFF_SLACKS) 2>/dev/null)
recorded_sum = $(or $(shell awk -v name=$(1) '{ file = $$2; sub(/^\*/, "", file); sub(/.*\//, "", file) } \
	file == name && $$1 ~ /^[0-9a-f]+$$/ && length($$1) == 64 { sum = $$1; count++ } \
	END { if (count == 1) print sum }' $(LAYOUT_SUMS) 2>/dev/null),\
	$(error handoff $(LEVEL): $(LAYOUT_SUMS) gives no single sha256 of $(1)))
LAYOUT_SHA256 = $(foreach name,demod.def demod.gds demod.v,$(call recorded_sum,$(name)))
$(LAYOUT_SUMS) $(SIGNOFF_SLACKS):
	@echo "handoff $(LEVEL): $@ is missing; it must hold the signed-off layout's $(if $(filter $@,$(LAYOUT_SUMS)),checksums,slacks)"
	@exit 1
$(HANDOFF_WORK)/layout/sums.txt: $(LAYOUT_SUMS) $(SIGNOFF_SLACKS)
# A level is laid out by the hand-off build only in the flow of its own design
# file.
ifeq ($(LAYOUT_FINAL),$(BUILD)/final)
ifneq ($(DESIGN),$(LEVEL_DESIGN))
$(error LEVEL=$(LEVEL) reads $(LAYOUT_FINAL), which DESIGN=$(DESIGN) would lay out at other periods)
endif
else
$(LAYOUT_FINAL)/demod.def:
	@echo "handoff $(LEVEL): no layout in $(LAYOUT_FINAL) (make DESIGN=$(LEVEL_DESIGN) BUILD=$(patsubst %/,%,$(dir $(LAYOUT_FINAL))) final)"
	@exit 1
$(LAYOUT_FINAL)/demod.gds $(LAYOUT_FINAL)/demod.v: $(LAYOUT_FINAL)/demod.def
endif
else ifeq ($(LEVEL),demod8)
LEVEL_DESIGN := design8.json
LAYOUT_FINAL ?= build/release-d2/build/demod8/final
HANDOFF := build/demod8/handoff
HANDOFF_WORK := build/demod8/handoff_work
LAYOUT_RUN := d2
SIGNOFF_SLACKS := runs/slacks-d2.json
LAYOUT_SHA256 = $(RELEASE_SHA256_d2) \
	226eb4ed26feeae2f6441e98d6e69d28e67cf1843ce231a43cd9f689c59779d4 \
	ee5afc90e2316d2016117854c4da783ebc5d0d2343c3839698b466a45085869b
$(LAYOUT_FINAL)/demod.def:
	$(MAKE) --no-print-directory release RELEASE=d2
$(LAYOUT_FINAL)/demod.gds $(LAYOUT_FINAL)/demod.v: $(LAYOUT_FINAL)/demod.def
else
$(error LEVEL is demod8_150, demod8 or demod)
endif

# The views are named after the level, and the netlist's top module, which is
# also the models' cell, is the one of the level's design file: demod8 for
# the speed grade too.
MODULE := $(shell python3 -c 'import json; print(json.load(open("$(LEVEL_DESIGN)"))["top"])')
$(if $(MODULE),,$(error $(LEVEL_DESIGN) names no top module))

# Every hand-off target runs at the clock periods of the level's design file,
# whatever DESIGN the layout flow was given. The constraints read them from
# the environment when the SDC and the models are written.
LEVEL_CLK_CORE_PERIOD_NS := $(call period,clk_core,$(LEVEL_DESIGN))
LEVEL_CLK_FE_PERIOD_NS := $(call period,clk_fe,$(LEVEL_DESIGN))
LEVEL_PCLK_PERIOD_NS := $(call period,pclk,$(LEVEL_DESIGN))
LEVEL_SCAN_CLK_PERIOD_NS := $(call period,scan_clk,$(LEVEL_DESIGN))
$(foreach name,CLK_CORE_PERIOD_NS CLK_FE_PERIOD_NS PCLK_PERIOD_NS SCAN_CLK_PERIOD_NS,\
  $(if $(filter 1,$(words $(LEVEL_$(name)))),,$(error $(LEVEL_DESIGN) gives no single period for $(name))))
LEVEL_TARGETS := $(HANDOFF)/% $(HANDOFF_WORK)/% handoff_level handoff_probe handoff_timing handoff_bad_layout
$(LEVEL_TARGETS): CLK_CORE_PERIOD_NS := $(LEVEL_CLK_CORE_PERIOD_NS)
$(LEVEL_TARGETS): CLK_FE_PERIOD_NS := $(LEVEL_CLK_FE_PERIOD_NS)
$(LEVEL_TARGETS): PCLK_PERIOD_NS := $(LEVEL_PCLK_PERIOD_NS)
$(LEVEL_TARGETS): SCAN_CLK_PERIOD_NS := $(LEVEL_SCAN_CLK_PERIOD_NS)

LAYOUT_DEF_FILE := $(LAYOUT_FINAL)/demod.def
LAYOUT_FILES := $(LAYOUT_DEF_FILE) $(LAYOUT_FINAL)/demod.gds $(LAYOUT_FINAL)/demod.v
CORNERS := slow typ fast
MODES := func shift capture
LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_TYP := $(foreach sram,$(SRAMS),$(PDK_SRAM)/lib/$(sram)_typ_1p20V_25C.lib)
CORNER_LIBS_slow := $(LIB_SLOW) $(MACRO_LIBS_SLOW)
CORNER_LIBS_typ := $(LIB_TYP) $(MACRO_LIBS_TYP)
CORNER_LIBS_fast := $(LIB_FAST) $(MACRO_LIBS_FAST)
# Sign-off's corners: one extraction with the kit's rules and resistances, its
# capacitance scaled at the slow and fast corners and its resistance kept.
CAP_SCALE_slow := 1.12
CAP_SCALE_typ := 1
CAP_SCALE_fast := 0.88
MODEL_SDC := $(HANDOFF_WORK)/models/sdc
HANDOFF_VIEWS = $(HANDOFF)/$(LEVEL).gds $(HANDOFF)/$(LEVEL).v $(HANDOFF)/$(LEVEL).lef \
	$(foreach corner,$(CORNERS),$(HANDOFF)/$(LEVEL)_$(corner).spef) $(MODEL_VIEWS) \
	$(foreach mode,$(MODES),$(HANDOFF)/$(LEVEL)_$(mode).sdc)

# The extraction and the checks of the finished views run in OpenROAD and its
# timer, as the sign-off command's own timing does.
HANDOFF_EXTRACT = openroad -threads $(THREADS) -no_splash -exit
HANDOFF_EXTRACT_VERSION := $(shell openroad -version 2>&1)
HANDOFF_TIMER_VERSION := $(shell sta -version 2>&1)

handoff_level: $(HANDOFF_WORK)/check/passed

# A hand-off session runs one script of flow/ with its log in a stage folder.
handoff_layout = $(LAYOUT) flow/$(1).tcl > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# The layout files against the signed-off layout's checksums
define check_layout
@for pair in $(join $(addsuffix =,$(LAYOUT_FILES)),$(LAYOUT_SHA256)); do \
  file=$${pair%%=*}; want=$${pair##*=}; \
  got=$$(sha256sum $$file | cut -d' ' -f1) || exit 1; \
  if [ "$$got" != "$$want" ]; then \
    echo "handoff $(LEVEL): $$file sha256 $$got is not run $(LAYOUT_RUN)'s $$want ($(1))"; exit 1; \
  fi; \
  echo "handoff $(LEVEL): $$file sha256 $$got, as run $(LAYOUT_RUN) ($(1))"; \
done
endef

$(HANDOFF_WORK)/layout/sums.txt: $(LAYOUT_FILES) FORCE
	$(call check_layout,before the sessions)
	@mkdir -p $(@D)
	@cd $(dir $(LAYOUT_DEF_FILE)) && sha256sum $(notdir $(LAYOUT_FILES)) > $(CURDIR)/$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Shown on a copy of the layout whose DEF has one signal wire moved by 10
# database units: the build must stop before its first session.
handoff_bad_layout: $(LAYOUT_FILES)
	rm -rf $(HANDOFF_WORK)/bad_layout
	mkdir -p $(HANDOFF_WORK)/bad_layout
	cp $(LAYOUT_FINAL)/demod.gds $(LAYOUT_FINAL)/demod.v $(HANDOFF_WORK)/bad_layout/
	awk '/^NETS / { nets = 1 } nets && !moved && /^ *\+ ROUTED .*\( [0-9]+ [0-9]+/ { match($$0, /\( [0-9]+ /); \
	  x = substr($$0, RSTART + 2, RLENGTH - 3) + 10; $$0 = substr($$0, 1, RSTART + 1) x substr($$0, RSTART + RLENGTH - 1); moved = 1 } \
	  { print }' $(LAYOUT_DEF_FILE) > $(HANDOFF_WORK)/bad_layout/demod.def
	! cmp -s $(LAYOUT_DEF_FILE) $(HANDOFF_WORK)/bad_layout/demod.def
	@if $(MAKE) --no-print-directory handoff_level LEVEL=$(LEVEL) LAYOUT_FINAL=$(HANDOFF_WORK)/bad_layout \
	  HANDOFF_WORK=$(HANDOFF_WORK)/bad_layout/work HANDOFF=$(HANDOFF_WORK)/bad_layout/views; then \
	  echo "handoff_bad_layout: the moved wire was not caught"; exit 1; \
	else \
	  test ! -e $(HANDOFF_WORK)/bad_layout/work/parasitics && \
	  echo "handoff_bad_layout: the moved wire stops the build before its first session, as it must"; \
	fi

# GDS and netlist as the final stage wrote them
HANDOFF_COPY_INPUTS := $(LAYOUT_FINAL)/demod.gds $(LAYOUT_FINAL)/demod.v
$(HANDOFF_WORK)/copy/inputs.sha256: $(HANDOFF_WORK)/layout/sums.txt $(HANDOFF_COPY_INPUTS) FORCE
	$(call stamp,copy,$(HANDOFF_COPY_INPUTS))

$(HANDOFF)/$(LEVEL).gds: $(HANDOFF_WORK)/copy/inputs.sha256
	mkdir -p $(@D)
	cp $(LAYOUT_FINAL)/demod.gds $(HANDOFF)/$(LEVEL).gds
	cp $(LAYOUT_FINAL)/demod.v $(HANDOFF)/$(LEVEL).v

$(HANDOFF)/$(LEVEL).v: $(HANDOFF)/$(LEVEL).gds

# Parasitics at each corner, from the final DEF; a SPEF whose unit line is not
# found once stops the stage.
HANDOFF_SPEF_INPUTS := $(LAYOUT_DEF_FILE) flow/handoff_parasitics.tcl $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	$(PLATFORM_DIR)/IHP_rcx_patterns.rules
$(HANDOFF_WORK)/parasitics/inputs.sha256: $(HANDOFF_WORK)/layout/sums.txt $(HANDOFF_SPEF_INPUTS) FORCE
	$(call stamp,'$(HANDOFF_EXTRACT_VERSION)' $(foreach corner,$(CORNERS),$(corner)=$(CAP_SCALE_$(corner))),$(HANDOFF_SPEF_INPUTS))

$(HANDOFF)/$(LEVEL)_slow.spef: $(HANDOFF_WORK)/parasitics/inputs.sha256
	mkdir -p $(@D)
	DEF=$(LAYOUT_DEF_FILE) SPEF=$(HANDOFF_WORK)/parasitics/nominal.spef \
	  $(HANDOFF_EXTRACT) flow/handoff_parasitics.tcl > $(HANDOFF_WORK)/parasitics/extract.log 2>&1 || \
	  { tail -30 $(HANDOFF_WORK)/parasitics/extract.log; exit 1; }
	test "$$(grep -c '^\*C_UNIT 1 PF$$' $(HANDOFF_WORK)/parasitics/nominal.spef)" = 1
	$(foreach corner,$(CORNERS),sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(CAP_SCALE_$(corner)) PF/' \
	  $(HANDOFF_WORK)/parasitics/nominal.spef > $(HANDOFF)/$(LEVEL)_$(corner).spef && \
	  grep -q '^\*C_UNIT $(CAP_SCALE_$(corner)) PF$$' $(HANDOFF)/$(LEVEL)_$(corner).spef &&) true
	rm $(HANDOFF_WORK)/parasitics/nominal.spef

$(HANDOFF)/$(LEVEL)_typ.spef $(HANDOFF)/$(LEVEL)_fast.spef: $(HANDOFF)/$(LEVEL)_slow.spef

# LEF abstract
HANDOFF_LEF_INPUTS := $(LAYOUT_DEF_FILE) flow/handoff.tcl $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
$(HANDOFF_WORK)/abstract/inputs.sha256: $(HANDOFF_WORK)/layout/sums.txt $(HANDOFF_LEF_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)',$(HANDOFF_LEF_INPUTS))

$(HANDOFF)/$(LEVEL).lef: $(HANDOFF_WORK)/abstract/inputs.sha256
	mkdir -p $(@D)
	DEF=$(LAYOUT_DEF_FILE) LEF=$@ $(call handoff_layout,handoff,$(HANDOFF_WORK)/abstract/handoff.log)

# Liberty timing models of each mode and corner: the writer's model of each,
# one corner a session, from the final DEF and the mode's constraints without
# a driving cell; flat timing of the hand-off views; the models' slew and load
# dependence derated as flat timing derates it, then each port shifted to the
# flat timing; and each model checked in a chip-like top against the flat
# timing, which is itself held to the sign-off run's figures. The check must
# fail on the writer's models, on another mode's models, on another corner's
# models and on budgets without the mean clock arrival. The same correction
# with the writer's slopes kept is built for the probe below, which it must
# fail. Sessions run two at a time with two threads each.
MODEL_WORK := $(HANDOFF_WORK)/models
MODEL_TIMING := $(MODEL_WORK)/timing
MODEL_WRITTEN := $(MODEL_WORK)/written
MODEL_LEVEL = --top $(LEVEL) --module $(MODULE) --views $(HANDOFF) --work $(MODEL_WORK) --jobs 2
MODEL_ARGS = $(MODEL_LEVEL) $(foreach corner,$(CORNERS),--corner $(corner)='$(CORNER_LIBS_$(corner))')
HANDOFF_MODEL_INPUTS := $(LAYOUT_DEF_FILE) $(HANDOFF)/$(LEVEL).v \
	$(foreach corner,$(CORNERS),$(HANDOFF)/$(LEVEL)_$(corner).spef $(CORNER_LIBS_$(corner))) \
	$(foreach mode,$(MODES),$(HANDOFF)/$(LEVEL)_$(mode).sdc constraints/$(mode).sdc) constraints/common.sdc \
	flow/handoff_model.tcl flow/handoff_flat.tcl flow/model_context.tcl flow/constraints.tcl \
	scripts/model_timing.py scripts/model_top.py $(PLATFORM_DIR)/setRC.tcl $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	$(SIGNOFF_SLACKS)
$(MODEL_WORK)/inputs.sha256: $(HANDOFF_WORK)/layout/sums.txt $(HANDOFF_MODEL_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)' '$(HANDOFF_TIMER_VERSION)',$(HANDOFF_MODEL_INPUTS))

# The router's model sessions get two threads each (private: the stages
# before keep theirs).
$(MODEL_WORK)/passed: private THREADS := 2
$(MODEL_WORK)/passed: $(MODEL_WORK)/inputs.sha256
	rm -rf $(MODEL_WORK)/raw $(MODEL_WORK)/flat $(MODEL_WORK)/pinned $(MODEL_WORK)/derated $(MODEL_WORK)/context \
	  $(MODEL_WORK)/bad_* $(MODEL_TIMING) $(MODEL_WRITTEN)
	python3 scripts/model_timing.py raw $(MODEL_ARGS) --def $(LAYOUT_DEF_FILE) --layout '$(LAYOUT)' --threads 2
	python3 scripts/model_timing.py flat $(MODEL_ARGS)
	python3 scripts/model_timing.py correct $(MODEL_ARGS) --def $(LAYOUT_DEF_FILE) --out $(MODEL_TIMING)
	python3 scripts/model_timing.py correct $(MODEL_ARGS) --def $(LAYOUT_DEF_FILE) --slopes written --out $(MODEL_WRITTEN)
	python3 scripts/model_timing.py check $(MODEL_ARGS) --models $(MODEL_TIMING) --report $(SIGNOFF_SLACKS) \
	  > $(MODEL_WORK)/check.txt 2>&1 || { cat $(MODEL_WORK)/check.txt; exit 1; }
	@tail -1 $(MODEL_WORK)/check.txt
	$(call model_bad,raw,$(MODEL_ARGS) --models $(MODEL_WORK)/raw --pattern '{top}_{mode}_{corner}.lib')
	$(call model_bad,mode,$(MODEL_ARGS) --models $(MODEL_TIMING) --mode shift --model-mode func)
	$(call model_bad,corner,$(MODEL_LEVEL) --corner fast='$(CORNER_LIBS_fast)' --models $(MODEL_TIMING) --model-corner typ)
	$(call model_bad,budgets,$(MODEL_ARGS) --models $(MODEL_TIMING) --raw-budgets)
	touch $@

# A bad input of the context check, which must fail
define model_bad
@if python3 scripts/model_timing.py check $(2) --tag bad_$(1) --report $(SIGNOFF_SLACKS) \
  > $(MODEL_WORK)/bad_$(1).txt 2>&1; then \
  cat $(MODEL_WORK)/bad_$(1).txt; echo "handoff $(LEVEL): the context check passed on bad input $(1)"; exit 1; \
else \
  echo "handoff $(LEVEL): the context check fails on bad input $(1), as it must: $$(tail -1 $(MODEL_WORK)/bad_$(1).txt)"; \
fi
endef

# Power of each mode by clock domain at each corner, from simulations of the
# hand-off netlist (full load, scan shift at 25 MHz, one capture) on the
# hand-off parasitics; each mode's timing model then gets the leakage and the
# energy per rising edge of each clock pin, and is written as the view.
POWER_WORK := $(HANDOFF_WORK)/power
MODEL_VIEWS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/$(LEVEL)_$(mode)_$(corner).lib))
HANDOFF_POWER_INPUTS := $(HANDOFF)/$(LEVEL).v $(foreach corner,$(CORNERS),$(HANDOFF)/$(LEVEL)_$(corner).spef \
	$(CORNER_LIBS_$(corner))) $(foreach mode,$(MODES),$(HANDOFF)/$(LEVEL)_$(mode).sdc) \
	scripts/handoff_power.sh flow/handoff_power.tcl scripts/scan_trace.py scripts/clock_periods.py $(LEVEL_DESIGN) \
	tools/simulator.sh tests/clock_period.sv tests/power_tb.sv tests/shift_power_tb.sv tests/capture_power_tb.sv \
	$(sort $(wildcard tests/cases/workload/* tests/cases/eight/workload/*))
$(POWER_WORK)/inputs.sha256: $(HANDOFF_WORK)/layout/sums.txt $(HANDOFF_POWER_INPUTS) FORCE
	$(call stamp,'$(HANDOFF_TIMER_VERSION)',$(HANDOFF_POWER_INPUTS))

$(POWER_WORK)/passed: $(POWER_WORK)/inputs.sha256
	rm -rf $(POWER_WORK)/func $(POWER_WORK)/shift $(POWER_WORK)/capture
	scripts/handoff_power.sh --top $(LEVEL) --module $(MODULE) --design $(LEVEL_DESIGN) --handoff $(HANDOFF) --out $(POWER_WORK) --jobs $(THREADS) \
	  > $(POWER_WORK)/power.txt 2>&1 || { tail -20 $(POWER_WORK)/power.txt; exit 1; }
	@tail -1 $(POWER_WORK)/power.txt
	touch $@

# The stamp hashes the timing models and power figures themselves, since the
# passed files that stand for their stages are empty.
MODEL_POWER_INPUTS := $(MODEL_WORK)/passed $(POWER_WORK)/passed scripts/model_power.py
MODEL_POWER_FILES = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	$(MODEL_TIMING)/$(LEVEL)_$(mode)_$(corner).timing.lib $(POWER_WORK)/$(mode)_$(corner).json))
$(HANDOFF_WORK)/views/inputs.sha256: $(MODEL_POWER_INPUTS) FORCE
	$(call stamp,views,$(MODEL_POWER_INPUTS) $(MODEL_POWER_FILES))

$(HANDOFF)/$(LEVEL)_func_slow.lib: $(HANDOFF_WORK)/views/inputs.sha256
	$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),python3 scripts/model_power.py \
	  $(MODEL_TIMING)/$(LEVEL)_$(mode)_$(corner).timing.lib --power $(POWER_WORK)/$(mode)_$(corner).json \
	  --top $(LEVEL) --module $(MODULE) --out $(HANDOFF)/$(LEVEL)_$(mode)_$(corner).lib &&)) true

$(filter-out $(HANDOFF)/$(LEVEL)_func_slow.lib,$(MODEL_VIEWS)): $(HANDOFF)/$(LEVEL)_func_slow.lib

# The finished models in the chip-like top: the context check of their timing,
# and their power against the flat figures of each mode, pin by pin, with the
# power check's bad inputs (each pin's energy left out, and energy moved)
MODEL_CHECK_INPUTS := $(MODEL_VIEWS) scripts/model_timing.py scripts/model_top.py flow/model_context.tcl \
	scripts/model_power_check.py flow/model_power.tcl $(SIGNOFF_SLACKS)
$(HANDOFF_WORK)/models_check/inputs.sha256: $(MODEL_CHECK_INPUTS) FORCE
	$(call stamp,'$(HANDOFF_TIMER_VERSION)',$(MODEL_CHECK_INPUTS))

$(HANDOFF_WORK)/models_check/passed: $(HANDOFF_WORK)/models_check/inputs.sha256
	python3 scripts/model_timing.py check $(MODEL_ARGS) --models $(HANDOFF) --pattern '{top}_{mode}_{corner}.lib' \
	  --tag views --report $(SIGNOFF_SLACKS) > $(MODEL_WORK)/views.txt 2>&1 || { cat $(MODEL_WORK)/views.txt; exit 1; }
	@tail -1 $(MODEL_WORK)/views.txt
	rm -rf $(POWER_WORK)/check
	python3 scripts/model_power_check.py --top $(LEVEL) --module $(MODULE) --netlist $(HANDOFF)/$(LEVEL).v --timing $(MODEL_TIMING) \
	  --power $(POWER_WORK) --models $(HANDOFF) --out $(POWER_WORK)/check > $(POWER_WORK)/check.txt 2>&1 || \
	  { cat $(POWER_WORK)/check.txt; exit 1; }
	@tail -1 $(POWER_WORK)/check.txt
	touch $@

# The finished models away from the interface's own drivers and loads: flat
# timing and the model in context, both at the conditions of each file in
# tests/handoff_probe. Every port must read at or under flat timing and at
# most the probe's tolerance under it, and every output slew must be within
# the slew tolerance (both in scripts/model_timing.py). The models corrected
# with the writer's slopes must read optimistic at one of the conditions at
# least.
PROBE_WORK := $(HANDOFF_WORK)/probe
PROBES := $(sort $(wildcard tests/handoff_probe/*.sdc))
PROBE_CORNERS = $(foreach corner,$(CORNERS),--corner $(corner)='$(CORNER_LIBS_$(corner))')
.PHONY: handoff_probe
handoff_probe: $(HANDOFF_WORK)/check/passed
	@test -n "$(PROBES)" || { echo "handoff_probe: no conditions in tests/handoff_probe"; exit 1; }
	@test -f $(MODEL_WRITTEN)/$(LEVEL)_func_slow.timing.lib || \
	  { echo "handoff_probe: no models with the writer's slopes in $(MODEL_WRITTEN)"; exit 1; }
	@mkdir -p $(PROBE_WORK)
	@caught=0; for conditions in $(PROBES); do \
	  name=$$(basename $$conditions .sdc); \
	  arguments="--top $(LEVEL) --module $(MODULE) --views $(HANDOFF) --jobs $(THREADS) --work $(PROBE_WORK)/$$name --conditions $$conditions"; \
	  python3 scripts/model_timing.py flat $$arguments $(PROBE_CORNERS) > $(PROBE_WORK)/$$name.flat.txt 2>&1 || \
	    { tail -5 $(PROBE_WORK)/$$name.flat.txt; exit 1; }; \
	  python3 scripts/model_timing.py check $$arguments $(PROBE_CORNERS) --models $(HANDOFF) --pattern '{top}_{mode}_{corner}.lib' \
	    --tag probe --report $(SIGNOFF_SLACKS) > $(PROBE_WORK)/$$name.check.txt 2>&1 || \
	    { grep ERROR $(PROBE_WORK)/$$name.check.txt | head -20; \
	      echo "handoff_probe $(LEVEL) $$name: $$(tail -1 $(PROBE_WORK)/$$name.check.txt)"; exit 1; }; \
	  awk -v level=$(LEVEL) -v name=$$name '$$1 == level && ($$(NF-3) == "setup" || $$(NF-3) == "hold") { \
	    d = $$NF + 0; n++; if (n == 1 || d < low) low = d; if (n == 1 || d > high) high = d; if (d > 0) over++ } \
	    $$1 == level && $$5 == "slew:" { s++; if (s == 1 || $$10 < slow) slow = $$10; if (s == 1 || $$12 > shigh) shigh = $$12 } \
	    END { if (n != 54 || s != 9) { print "handoff_probe " name ": " n + 0 " group figures, not 54, or " s + 0 \
	        " slew lines, not 9"; exit 1 } \
	      printf "handoff_probe %s %s: model less flat timing from %+.4f to %+.4f ns over %d group figures, " \
	        "%d optimistic; output slews from %+.4f to %+.4f ns\n", level, name, low, high, n, over, slow, shigh }' \
	    $(PROBE_WORK)/$$name.check.txt || exit 1; \
	  if python3 scripts/model_timing.py check $$arguments $(PROBE_CORNERS) --models $(MODEL_WRITTEN) --tag written \
	    --report $(SIGNOFF_SLACKS) > $(PROBE_WORK)/$$name.written.txt 2>&1; then \
	    echo "handoff_probe $(LEVEL) $$name: the writer's slopes pass here"; \
	  elif grep -q "is optimistic" $(PROBE_WORK)/$$name.written.txt; then \
	    caught=1; echo "handoff_probe $(LEVEL) $$name: the writer's slopes fail, as they must, with" \
	      "$$(grep -c 'is optimistic' $(PROBE_WORK)/$$name.written.txt) optimistic ports"; \
	  else \
	    tail -5 $(PROBE_WORK)/$$name.written.txt; exit 1; \
	  fi; \
	done; \
	test $$caught = 1 || { echo "handoff_probe $(LEVEL): the writer's slopes read optimistic nowhere"; exit 1; }

# Constraints of each mode, as the flow's timing reads them, on the hand-off
# parasitics
HANDOFF_SDC_INPUTS := $(LAYOUT_DEF_FILE) $(HANDOFF)/$(LEVEL)_slow.spef $(HANDOFF)/$(LEVEL)_fast.spef \
	flow/handoff_sdc.tcl $(LAYOUT_LIBRARY) $(SDC_FILES) constraints/shift.sdc constraints/capture.sdc $(KIT_FILES)
$(HANDOFF_WORK)/constraints/inputs.sha256: $(HANDOFF_WORK)/layout/sums.txt $(HANDOFF_SDC_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)',$(HANDOFF_SDC_INPUTS))

$(HANDOFF)/$(LEVEL)_func.sdc: $(HANDOFF_WORK)/constraints/inputs.sha256
	mkdir -p $(@D)
	$(foreach mode,$(MODES),DEF=$(LAYOUT_DEF_FILE) SDC=constraints/$(mode).sdc \
	  SPEF_SLOW=$(HANDOFF)/$(LEVEL)_slow.spef SPEF_FAST=$(HANDOFF)/$(LEVEL)_fast.spef \
	  OUT_SDC=$(HANDOFF)/$(LEVEL)_$(mode).sdc $(call handoff_layout,handoff_sdc,$(HANDOFF_WORK)/constraints/$(mode).log) && \
	  grep -q '^create_clock ' $(HANDOFF)/$(LEVEL)_$(mode).sdc &&) true

$(HANDOFF)/$(LEVEL)_shift.sdc $(HANDOFF)/$(LEVEL)_capture.sdc: $(HANDOFF)/$(LEVEL)_func.sdc

# Ports and layers of the LEF against the RTL and pins and sides against the
# final DEF, ports of the netlist and the models, the corners' clock-to-output,
# and each mode's SDC read with the netlist at each corner. The layout's
# checksums are taken again from the files that the sessions read, and go with
# those of the views into the level's manifest.
HANDOFF_CHECK_INPUTS := flow/check_handoff.py flow/handoff_sdc_load.tcl rtl/demod.sv $(LAYOUT_DEF_FILE) \
	$(HANDOFF_VIEWS) $(foreach corner,$(CORNERS),$(CORNER_LIBS_$(corner)))
$(HANDOFF_WORK)/check/inputs.sha256: $(HANDOFF_WORK)/layout/sums.txt $(HANDOFF_CHECK_INPUTS) FORCE
	$(call stamp,'$(HANDOFF_TIMER_VERSION)',$(HANDOFF_CHECK_INPUTS))

$(HANDOFF_WORK)/check/passed: $(HANDOFF_WORK)/check/inputs.sha256 $(HANDOFF_WORK)/models_check/passed
	python3 flow/check_handoff.py views --top $(MODULE) rtl/demod.sv $(HANDOFF)/$(LEVEL).lef $(LAYOUT_DEF_FILE) \
	  $(HANDOFF)/$(LEVEL).v $(foreach corner,$(CORNERS),$(HANDOFF)/$(LEVEL)_func_$(corner).lib) > $(@D)/check.txt 2>&1 || \
	  { cat $(@D)/check.txt; exit 1; }
	python3 flow/check_handoff.py ports --top $(MODULE) $(HANDOFF)/$(LEVEL).v $(MODEL_VIEWS) >> $(@D)/check.txt 2>&1 || \
	  { cat $(@D)/check.txt; exit 1; }
	python3 flow/check_handoff.py sdc --top $(MODULE) --design $(LEVEL_DESIGN) --logs $(@D)/sdc \
	  $(foreach corner,$(CORNERS),--corner $(corner)='$(CORNER_LIBS_$(corner))') \
	  $(HANDOFF)/$(LEVEL).v $(foreach mode,$(MODES),$(HANDOFF)/$(LEVEL)_$(mode).sdc) >> $(@D)/check.txt 2>&1 || \
	  { cat $(@D)/check.txt; exit 1; }
	@cat $(@D)/check.txt
	$(call check_layout,after the sessions)
	{ echo "# sha256 of the hand-off views of $(LEVEL) and of the layout of run $(LAYOUT_RUN) that they were written from"; \
	  cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)) && cd $(CURDIR)/$(dir $(LAYOUT_DEF_FILE)) && \
	  sha256sum $(notdir $(LAYOUT_FILES)) | sed 's/  /  layout\//'; } > $(HANDOFF)/$(LEVEL).sha256
	@cd $(HANDOFF) && ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{printf "handoff: %s %d bytes\n", $$NF, $$5}'
	touch $@

# The views timed alone in a fresh timer session per mode and corner, against
# a whole sign-off run on the same layout:
#   make handoff_timing SIGNOFF_REPORT=build/signoff/demod8_150/report.json
handoff_timing: $(HANDOFF_WORK)/check/passed
	@test -n "$(SIGNOFF_REPORT)" || { echo "handoff_timing: give SIGNOFF_REPORT=build/signoff/RUN/report.json"; exit 1; }
	python3 scripts/handoff_timing.py --report $(SIGNOFF_REPORT) --out $(HANDOFF_WORK)/timing --threads $(THREADS) --top $(LEVEL) --module $(MODULE) \
	  $(foreach corner,$(CORNERS),--corner $(corner)='$(CORNER_LIBS_$(corner))') $(HANDOFF)

# Whole sign-off of both levels that the flow lays out: the layouts, the
# sign-off command and the project's own scripts, and the release rebuilds
# (SIGNOFF_ARGS go to the sign-off command, for example --record)
signoff:
	scripts/signoff.sh $(SIGNOFF_ARGS)

# Releases of demod
# Each is built from the history: its commit is written into build/release-N
# with a build folder of its own, that tree's make builds its final layout
# with its own settings, and the checksum of the result must equal the one of
# the run that released it.
RELEASE_COMMIT_1.0 := d70301b655110c1dc998f1d01a49a2ab8ae408d2
RELEASE_RUN_1.0 := r1
RELEASE_MAKE_1.0 := final
RELEASE_RESULT_1.0 := build/demod/final/demod.def
RELEASE_SHA256_1.0 := 7ce06af2e736514881316e87644db46682b2cf489804cb7db3feb7a5a348329f

RELEASE_COMMIT_1.1 := 309b8bf3c7b2a936773c02b4b2c9655d69a018fb
RELEASE_RUN_1.1 := r11
RELEASE_MAKE_1.1 := RELEASE=1.1 final
RELEASE_RESULT_1.1 := build/demod-1.1/final/demod.gds
RELEASE_SHA256_1.1 := 8ad37b65101b66cd4984d4580a1e51b58f4704cadf608d3e1f306444fb5f4e7b

RELEASE_COMMIT_1.2 := 66f0f1189bcbf0d40bf253ab828bb155594ac77a
RELEASE_RUN_1.2 := r12
RELEASE_MAKE_1.2 := RELEASE=1.2 final
RELEASE_RESULT_1.2 := build/demod-1.2/final/demod.def
RELEASE_SHA256_1.2 := 3a4b05cafaa0238c6756aeb1e7669fb4b3b0a4db2ee4a2c1e4a06f864feae430

# demod8 as signed off by run d2. Its build folder was not part of the
# record, so the checksum is that of a rebuild of d2's commit in its own tree,
# tied to run d2 by a whole sign-off of the same layout whose record check
# compares every figure with d2's (runs table, run d3).
RELEASE_COMMIT_d2 := a381c31c79633a930dec8172d10de7eb2e12adf8
RELEASE_RUN_d2 := d2
RELEASE_MAKE_d2 := final
RELEASE_RESULT_d2 := build/demod8/final/demod.def
RELEASE_SHA256_d2 := 5d4b5228ac6333719ba85719570296d1898b0b079929cca7192480cedcb3aac3

RELEASE_TREE = build/release-$(RELEASE)
RELEASE_COMMIT = $(RELEASE_COMMIT_$(RELEASE))

# A commit's tree: its files as committed, extracted once
# A tree extracted from another commit is refused, so that the builds in it
# never mix.
history = git cat-file -e $(1)^{commit} 2>/dev/null || \
	  { echo "$(2): commit $(1) is not in this checkout's history, which make needs for it (a shallow or exported copy?)"; exit 1; }
define extract
@$(call history,$(1),$(3))
@if [ -f $(2)/.commit ]; then \
  test "$$(cat $(2)/.commit)" = $(1) || { echo "$(3): $(2) holds commit $$(cat $(2)/.commit); remove it first"; exit 1; }; \
else \
  rm -rf $(2).new && mkdir -p $(2).new && git archive $(1) | tar -x -C $(2).new && echo $(1) > $(2).new/.commit && \
  rm -rf $(2) && mv $(2).new $(2) && echo "$(3): commit $(1) written into $(2)"; \
fi
endef

# Variables of this make that the tree's make must not inherit
RELEASE_ENV := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u THREADS -u TOP -u DEFINES

.PHONY: release
release:
	@test -n "$(RELEASE_COMMIT)" || { echo "release: give RELEASE=1.0, 1.1, 1.2 or d2"; exit 1; }
	$(call extract,$(RELEASE_COMMIT),$(RELEASE_TREE),release $(RELEASE))
	$(RELEASE_ENV) $(MAKE) --no-print-directory -C $(RELEASE_TREE) $(RELEASE_MAKE_$(RELEASE))
	@cd $(RELEASE_TREE) && sum=$$(sha256sum $(RELEASE_RESULT_$(RELEASE)) | cut -d' ' -f1) && \
	  if [ "$$sum" = $(RELEASE_SHA256_$(RELEASE)) ]; then \
	    echo "release $(RELEASE): $(RELEASE_TREE)/$(RELEASE_RESULT_$(RELEASE)) sha256 $$sum, as run $(RELEASE_RUN_$(RELEASE))"; \
	  else \
	    echo "release $(RELEASE): $(RELEASE_TREE)/$(RELEASE_RESULT_$(RELEASE)) sha256 $$sum differs from run $(RELEASE_RUN_$(RELEASE))'s $(RELEASE_SHA256_$(RELEASE))"; \
	    exit 1; \
	  fi

# A final DEF of demod8 against the checksum of d2's rebuild, by default the
# one in d2's release tree; LAYOUT_DEF names another file, for example one with
# a wire moved.
LAYOUT_DEF ?= build/release-d2/build/demod8/final/demod.def
.PHONY: layout_d2
layout_d2:
	@sum=$$(sha256sum $(LAYOUT_DEF) | cut -d' ' -f1) || exit 1; \
	if [ "$$sum" = $(RELEASE_SHA256_d2) ]; then \
	  echo "layout_d2: $(LAYOUT_DEF) sha256 $$sum, as the rebuild of run d2's commit"; \
	else \
	  echo "layout_d2: $(LAYOUT_DEF) sha256 $$sum differs from the rebuild of run d2's commit, $(RELEASE_SHA256_d2)"; \
	  exit 1; \
	fi

# Equivalence of the six-channel configuration with release 1.2
# Release 1.2's RTL is its commit's rtl/ with the patches of eco/ and then
# power/ applied, as that commit's make applied them to a copy. The RTL at
# N_MULT = 12 of commit 0aa24f0 and earlier is proved equal to it register by
# register, with the clock gates taken as enables and scan_en held low. The
# mended restart and reset logic after that commit is not, so the proof fails
# on this checkout's RTL; run it in a checkout of 0aa24f0.
RELEASE_EQUIV := build/equiv_release
RELEASE_SOURCE := $(RELEASE_EQUIV)/release-1.2

$(RELEASE_SOURCE)/applied:
	$(call extract,$(RELEASE_COMMIT_1.2),$(RELEASE_SOURCE),release_equiv)
	cd $(RELEASE_SOURCE) && for patch in $$(ls eco/*.patch | LC_ALL=C sort) $$(ls power/*.patch | LC_ALL=C sort); do \
	  patch -p1 -s -N -r - --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; rm -rf $(CURDIR)/$(RELEASE_SOURCE); exit 1; }; \
	done
	touch $@

.PHONY: release_equiv
release_equiv: $(RELEASE_EQUIV)/passed

DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RELEASE_EQUIV_INPUTS := $(RELEASE_SOURCE)/applied $(DESIGN_RTL) design.json tools/equiv_release.sh tools/equiv_release.yaml \
	$(LIB_SLOW) $(MACRO_LIBS_SLOW)
$(RELEASE_EQUIV)/inputs.sha256: $(RELEASE_EQUIV_INPUTS) FORCE
	$(call stamp,'$(SYNTHESIS_VERSION)' '$(EQUIVALENCE_VERSION)' $(RELEASE_COMMIT_1.2),$(RELEASE_EQUIV_INPUTS))

$(RELEASE_EQUIV)/passed: $(RELEASE_EQUIV)/inputs.sha256
	$(EQUIVALENCE_RELEASE) $(RELEASE_SOURCE) . $(@D)
	touch $@

# The same proof on a copy of the current RTL with one clock gate's enable
# narrowed, which must fail
.PHONY: release_equiv_bad
release_equiv_bad: $(RELEASE_SOURCE)/applied
	@if $(EQUIVALENCE_RELEASE) --bad $(RELEASE_SOURCE) . $(RELEASE_EQUIV)/bad_input; then \
	  echo "release_equiv_bad: the narrowed enable was not caught"; exit 1; \
	else \
	  echo "release_equiv_bad: the narrowed enable fails the proof, as it must"; \
	fi

# Equivalence of the eight-channel RTL with demod8 1.0 (commit a381c31, run d2)
# The speed grade's RTL up to commit 0aa24f0 keeps every register of a381c31
# and changes only the arithmetic between them, so the proof pairs them one to
# one. Like release_equiv it fails on the mended restart and reset logic.
D2_EQUIV := build/equiv_d2
D2_SOURCE := $(D2_EQUIV)/d2

$(D2_SOURCE)/.commit:
	$(call extract,$(RELEASE_COMMIT_d2),$(D2_SOURCE),equiv_d2)

.PHONY: equiv_d2 equiv_d2_bad
equiv_d2: $(D2_EQUIV)/passed

D8_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design8.json"))["files"]))')
D2_EQUIV_INPUTS := $(D2_SOURCE)/.commit $(D8_RTL) design8.json tools/equiv_release.sh tools/equiv_release.yaml \
	$(LIB_SLOW) $(MACRO_LIBS_SLOW)
$(D2_EQUIV)/inputs.sha256: $(D2_EQUIV_INPUTS) FORCE
	$(call stamp,'$(SYNTHESIS_VERSION)' '$(EQUIVALENCE_VERSION)' $(RELEASE_COMMIT_d2),$(D2_EQUIV_INPUTS))

$(D2_EQUIV)/passed: $(D2_EQUIV)/inputs.sha256
	$(EQUIVALENCE_RELEASE) --design design8.json $(D2_SOURCE) . $(@D)/proof
	touch $@

# The same proof on a copy of the current RTL with one clock gate's enable
# narrowed, which must fail
equiv_d2_bad: $(D2_SOURCE)/.commit
	@if $(EQUIVALENCE_RELEASE) --bad --design design8.json $(D2_SOURCE) . $(D2_EQUIV)/bad_input; then \
	  echo "equiv_d2_bad: the narrowed enable was not caught"; exit 1; \
	else \
	  echo "equiv_d2_bad: the narrowed enable fails the proof, as it must"; \
	fi
