# Aedicule-DEMOD block flow: synthesis, floorplan, placement and equivalence.
# Every stage reruns only when the content of its inputs changes (the stamp
# beside each stage holds their hashes).
#
# RELEASE=1.0 builds the signed-off layout in build/demod from the frozen RTL.
# RELEASE=1.1 applies the patches of eco/ to a copy of the
# sources and makes a functional ECO on the routed 1.0 database, in
# build/demod-1.1.
# RELEASE=1.2 applies the patches of power/ on top of those to another copy
# and builds a new layout from it with the flow of 1.0 in 1.1's floorplan and
# pins, in build/demod-1.2 (the default).

THREADS := 8
RELEASE ?= 1.2
BASE := build/demod
ifeq ($(RELEASE),1.0)
BUILD := $(BASE)
else ifeq ($(RELEASE),1.1)
BUILD := build/demod-1.1
else ifeq ($(RELEASE),1.2)
BUILD := build/demod-1.2
# The floorplan of 1.0 and 1.1: sized for 1.0's cells with scan (um2), with
# the pins of the 1.1 final layout
FLOORPLAN_CELL_AREA := 982611.9072
PIN_DEF := build/demod-1.1/final/demod.def
else
$(error RELEASE is 1.0, 1.1 or 1.2)
endif
include tools/flow.mk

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
export FLOW_DIR := $(CURDIR)/flow

# Design
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(DESIGN_FILES),)
DESIGN_FILES := $(sort $(wildcard rtl/*.sv))
endif
SDC := constraints/func.sdc
SDC_FILES := $(SDC) constraints/common.sdc
ifeq ($(RELEASE),1.0)
RTL := $(DESIGN_FILES)
SYNTH_SDC := $(SDC)
else
ECO_SOURCE := $(BUILD)/src
RTL := $(addprefix $(ECO_SOURCE)/,$(DESIGN_FILES))
SYNTH_SDC := constraints/eco_synthesis.sdc
endif
KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(LIB_SLOW) $(LIB_FAST) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST)
LAYOUT_LIBRARY := flow/libraries.tcl flow/constraints.tcl flow/checks.tcl flow/scan.tcl $(PLATFORM_DIR)/setRC.tcl


.PHONY: all synth floorplan global place picture cts groute route eco final gds layout_picture equiv clean signoff FORCE
.DELETE_ON_ERROR:

ifeq ($(RELEASE),1.1)
all: final
else
all: place picture final
endif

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
ifneq ($(SYNTH_SDC),$(SDC))
SYNTH_INPUTS += $(SYNTH_SDC)
endif
$(BUILD)/synth/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(call stamp,'$(SYNTHESIS_VERSION)' $(THREADS),$(SYNTH_INPUTS))

$(BUILD)/synth/demod.v: $(BUILD)/synth/inputs.sha256
	rm -rf $(@D)/stages
	$(SYNTHESIZE) $(@D) $(SYNTH_SDC) $(RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "^cells\|^area\|^worst" $(@D)/results.txt

ifneq ($(RELEASE),1.0)
# Releases 1.1 and 1.2: the sources with their patches, in a copy of their own
# (eco/ for 1.1, and power/ after it for 1.2)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ifeq ($(RELEASE),1.2)
ECO_PATCHES += $(sort $(wildcard power/*.patch))
endif
ECO_TREE := $(sort $(DESIGN_FILES) $(wildcard tb/* model/*.py tests/*.sv) $(shell find tests/cases -type f) design.json)
$(ECO_SOURCE)/inputs.sha256: $(ECO_TREE) $(ECO_PATCHES) FORCE
	$(call stamp,'$(ECO_PATCHES)',$(ECO_TREE) $(ECO_PATCHES))

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/inputs.sha256
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/tests $(ECO_SOURCE)/design.json
	cp -r rtl tb model tests design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -N -r - --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

$(RTL): $(ECO_SOURCE)/applied ;

.PHONY: eco_source
eco_source: $(ECO_SOURCE)/applied

endif

ifneq ($(RELEASE),1.1)
# Floorplan, macros, pins, scan flops and power grid
FLOORPLAN_INPUTS := $(BUILD)/synth/demod.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl \
	$(LAYOUT_LIBRARY) $(SDC_FILES) $(KIT_FILES)
ifeq ($(RELEASE),1.2)
FLOORPLAN_INPUTS += $(PIN_DEF)

$(PIN_DEF): FORCE
	$(MAKE) --no-print-directory RELEASE=1.1 final
endif
$(BUILD)/floorplan/inputs.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)' $(THREADS)$(if $(FLOORPLAN_CELL_AREA), '$(FLOORPLAN_CELL_AREA)'),$(FLOORPLAN_INPUTS))

$(BUILD)/floorplan/demod.odb: $(BUILD)/floorplan/inputs.sha256
	$(if $(PIN_DEF),FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA) PIN_DEF=$(PIN_DEF)) NETLIST=$(BUILD)/synth/demod.v SDC=$(SDC) OUT_DIR=$(@D) $(call layout,floorplan)

# Global placement and scan stitching
GLOBAL_INPUTS := $(BUILD)/floorplan/demod.odb flow/global_place.tcl $(LAYOUT_LIBRARY) $(SDC_FILES) $(KIT_FILES)
$(BUILD)/global/inputs.sha256: $(GLOBAL_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)' $(THREADS),$(GLOBAL_INPUTS))

$(BUILD)/global/demod.odb: $(BUILD)/global/inputs.sha256
	DATABASE=$(BUILD)/floorplan/demod.odb SDC=$(SDC) OUT_DIR=$(@D) $(call layout,global_place)

# Repair and detailed placement
PLACE_INPUTS := $(BUILD)/global/demod.odb flow/detail_place.tcl $(LAYOUT_LIBRARY) $(SDC_FILES) $(KIT_FILES)
$(BUILD)/place/inputs.sha256: $(PLACE_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)' $(THREADS),$(PLACE_INPUTS))

$(BUILD)/place/demod.odb: $(BUILD)/place/inputs.sha256
	DATABASE=$(BUILD)/global/demod.odb SDC=$(SDC) OUT_DIR=$(@D) $(call layout,detail_place)

$(BUILD)/place/demod.def: $(BUILD)/place/demod.odb

# Clock trees, port budgets against them, setup and hold repair
# Shift mode then gets the scan clock distribution and its own hold repair.
CTS_INPUTS := $(BUILD)/place/demod.odb flow/clock_tree.tcl flow/test_clock.tcl flow/clocks.tcl flow/routing_layers.tcl \
	$(LAYOUT_LIBRARY) $(SDC_FILES) constraints/shift.sdc $(KIT_FILES)
$(BUILD)/cts/inputs.sha256: $(CTS_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)' $(THREADS),$(CTS_INPUTS))

$(BUILD)/cts/demod.odb: $(BUILD)/cts/inputs.sha256
	DATABASE=$(BUILD)/place/demod.odb SDC=$(SDC) OUT_DIR=$(@D) $(call layout,clock_tree)
	@grep ': setup' $(@D)/timing.txt
	DATABASE=$(@D)/tree.odb SDC=constraints/shift.sdc OUT_DIR=$(@D) $(call layout,test_clock)

# Insertion delay and skew of every clock, scan_clk in shift mode too, right
# after the clock tree stage, on wires estimated from the placement
.PHONY: cts_report
cts_report: $(BUILD)/cts/demod.odb
	TIMER='$(TIMER)' scripts/clock_tree_report.sh --def $(BUILD)/cts/demod.def --estimate

# Global routing, repair on its parasitics, antenna repair
GROUTE_INPUTS := $(BUILD)/cts/demod.odb flow/global_route.tcl flow/routing_layers.tcl flow/clocks.tcl \
	$(LAYOUT_LIBRARY) $(SDC_FILES) $(KIT_FILES)
$(BUILD)/groute/inputs.sha256: $(GROUTE_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)' $(THREADS),$(GROUTE_INPUTS))

$(BUILD)/groute/demod.odb: $(BUILD)/groute/inputs.sha256
	DATABASE=$(BUILD)/cts/demod.odb SDC=$(SDC) OUT_DIR=$(@D) $(call layout,global_route)
	@grep ': setup' $(@D)/timing.txt

# Fill, detailed routing and antenna repair
ROUTE_INPUTS := $(BUILD)/groute/demod.odb flow/route.tcl flow/routing_layers.tcl flow/clocks.tcl \
	$(LAYOUT_LIBRARY) $(SDC_FILES) $(KIT_FILES)
$(BUILD)/route/inputs.sha256: $(ROUTE_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)' $(THREADS),$(ROUTE_INPUTS))

$(BUILD)/route/demod.odb: $(BUILD)/route/inputs.sha256
	DATABASE=$(BUILD)/groute/demod.odb SDC=$(SDC) OUT_DIR=$(@D) $(call layout,route)
	@grep '^route:\|: setup' $(@D)/route.log

# ECO on the routed database: slew and load repair on extracted wires
ECO_INPUTS := $(BUILD)/route/demod.odb flow/eco.tcl flow/extraction.tcl flow/routing_layers.tcl \
	$(LAYOUT_LIBRARY) $(SDC_FILES) $(KIT_FILES)
$(BUILD)/eco/inputs.sha256: $(ECO_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)' $(THREADS),$(ECO_INPUTS))

$(BUILD)/eco/demod.odb: $(BUILD)/eco/inputs.sha256
	DATABASE=$(BUILD)/route/demod.odb SDC=$(SDC) OUT_DIR=$(@D) $(call layout,eco)
	@grep '^eco:' $(@D)/eco.log

else
# The routed 1.0 database, made by the 1.0 flow
$(BASE)/final/demod.odb $(BASE)/final/demod.v &: FORCE
	$(MAKE) --no-print-directory RELEASE=1.0 final

# Logic patch: the changed registers' new fan-in cones
PATCH_INPUTS := $(BASE)/final/demod.v $(BUILD)/synth/demod.v flow/functional_patch.py $(LIB_SLOW)
$(BUILD)/patch/inputs.sha256: $(PATCH_INPUTS) FORCE
	$(call stamp,patch,$(PATCH_INPUTS))

$(BUILD)/patch/patch.tcl: $(BUILD)/patch/inputs.sha256
	python3 flow/functional_patch.py --liberty $(LIB_SLOW) --old $(BASE)/final/demod.v --new $(BUILD)/synth/demod.v \
	  --patch $@ > $(@D)/patch.txt || { cat $(@D)/patch.txt; rm -f $@; exit 1; }
	@head -1 $(@D)/patch.txt

# Functional ECO on the routed 1.0 database
ECO_INPUTS := $(BASE)/final/demod.odb $(BUILD)/patch/patch.tcl flow/functional_eco.tcl flow/functional_eco_steps.tcl \
	flow/extraction.tcl flow/routing_layers.tcl $(LAYOUT_LIBRARY) $(SDC_FILES) $(KIT_FILES)
$(BUILD)/eco/inputs.sha256: $(ECO_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)' $(THREADS),$(ECO_INPUTS))

$(BUILD)/eco/demod.odb: $(BUILD)/eco/inputs.sha256
	DATABASE=$(BASE)/final/demod.odb PATCH=$(BUILD)/patch/patch.tcl SDC=$(SDC) OUT_DIR=$(@D) $(call layout,functional_eco)
	@grep '^functional_eco: .* added' $(@D)/functional_eco.log

endif

# Final checks (router rules and antennas afresh), DEF, netlist, parasitics,
# and the timing of every mode
FINAL_INPUTS := $(BUILD)/eco/demod.odb flow/finish.tcl flow/extraction.tcl flow/timing.tcl flow/routing_layers.tcl flow/clocks.tcl \
	$(LAYOUT_LIBRARY) $(SDC_FILES) constraints/shift.sdc constraints/capture.sdc $(KIT_FILES)
$(BUILD)/final/inputs.sha256: $(FINAL_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)' $(THREADS),$(FINAL_INPUTS))

$(BUILD)/final/demod.def: $(BUILD)/final/inputs.sha256
	DATABASE=$(BUILD)/eco/demod.odb SDC=$(SDC) OUT_DIR=$(@D) $(call layout,finish)
	@grep '^finish:' $(@D)/finish.log
	for mode in func shift capture; do \
	  DATABASE=$(@D)/demod.odb SPEF=$(@D)/demod.spef SDC=constraints/$$mode.sdc OUT_DIR=$(@D) \
	    $(LAYOUT) flow/timing.tcl > $(@D)/timing_$$mode.log 2>&1 || { tail -30 $(@D)/timing_$$mode.log; exit 1; }; \
	  grep ': setup' $(@D)/timing_$$mode.txt | sed "s/^== /$$mode: /"; \
	done

$(BUILD)/final/demod.odb $(BUILD)/final/demod.v: $(BUILD)/final/demod.def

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

# Equivalence with the RTL: the netlist after global placement in 1.0 and 1.2;
# in 1.1 the new synthesis against its RTL, and the final netlist of the ECO
# against that synthesis
ifneq ($(RELEASE),1.1)
EQUIV_INPUTS := $(BUILD)/global/demod.odb $(BUILD)/synth/demod.v $(RTL) tools/equiv.sh tools/equiv.yaml
else
EQUIV_INPUTS := $(BUILD)/final/demod.def $(BUILD)/final/demod.v $(BUILD)/synth/demod.v $(RTL) \
	tools/equiv.sh tools/equiv.yaml tools/equiv_eco.sh tools/equiv_paired.yaml
endif
$(BUILD)/equiv/inputs.sha256: $(EQUIV_INPUTS) FORCE
	$(call stamp,'$(EQUIVALENCE_VERSION)' $(THREADS),$(EQUIV_INPUTS))

$(BUILD)/equiv/passed: $(BUILD)/equiv/inputs.sha256
ifneq ($(RELEASE),1.1)
	$(EQUIVALENCE) $(BUILD)/global/demod.v $(BUILD)/synth/stages $(@D) $(RTL)
else
	$(EQUIVALENCE_ECO) $(BUILD)/final/demod.v $(BUILD)/synth/demod.v $(BUILD)/synth/stages $(@D) $(RTL)
endif
	touch $@

ifeq ($(RELEASE),1.2)
# Release 1.2's RTL against 1.1's, register by register, with the new clock
# gates taken as enables
OLD_SOURCE := build/demod-1.1/src
OLD_RTL := $(addprefix $(OLD_SOURCE)/,$(DESIGN_FILES))
$(OLD_SOURCE)/applied: FORCE
	$(MAKE) --no-print-directory RELEASE=1.1 eco_source
$(OLD_RTL): $(OLD_SOURCE)/applied ;

.PHONY: release_equiv
release_equiv: $(BUILD)/release_equiv/passed

RELEASE_EQUIV_INPUTS := $(OLD_RTL) $(RTL) design.json tools/equiv_release.sh tools/equiv_release.yaml \
	$(LIB_SLOW) $(MACRO_LIBS_SLOW)
$(BUILD)/release_equiv/inputs.sha256: $(RELEASE_EQUIV_INPUTS) FORCE
	$(call stamp,'$(SYNTHESIS_VERSION)' '$(EQUIVALENCE_VERSION)',$(RELEASE_EQUIV_INPUTS))

$(BUILD)/release_equiv/passed: $(BUILD)/release_equiv/inputs.sha256
	THREADS=4 $(EQUIVALENCE_RELEASE) $(OLD_SOURCE)/rtl $(ECO_SOURCE)/rtl $(@D)
	touch $@

# Enable paths of the bank clock gates on the final layout
.PHONY: gate_paths
gate_paths: $(BUILD)/final/demod.def
	DATABASE=$(BUILD)/final/demod.odb SPEF=$(BUILD)/final/demod.spef SDC=$(SDC) \
	  $(LAYOUT) scripts/gate_paths.tcl > $(BUILD)/final/gate_paths.txt 2>&1 || { tail -20 $(BUILD)/final/gate_paths.txt; exit 1; }
	@grep '^gate_paths:' $(BUILD)/final/gate_paths.txt
endif

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/global $(BUILD)/place $(BUILD)/picture $(BUILD)/equiv \
		$(BUILD)/cts $(BUILD)/groute $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/gds $(BUILD)/final_picture

# Hand-off views for the chip, in build/demod/handoff: GDS, LEF abstract,
# Liberty at the slow, typical and fast corners, netlist, SPEF at each corner
# and the SDC of each mode. Logs, stamps and the model's constraints go to
# build/demod/handoff_work.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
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
HANDOFF_VIEWS := $(HANDOFF)/demod.gds $(HANDOFF)/demod.v $(HANDOFF)/demod.lef \
	$(foreach corner,$(CORNERS),$(HANDOFF)/demod_$(corner).lib $(HANDOFF)/demod_$(corner).spef) \
	$(foreach mode,$(MODES),$(HANDOFF)/demod_$(mode).sdc)

# The extraction and the checks of the finished views run in OpenROAD and its
# timer, as the sign-off command's own timing does.
HANDOFF_EXTRACT = openroad -threads $(THREADS) -no_splash -exit
HANDOFF_EXTRACT_VERSION := $(shell openroad -version 2>&1)
HANDOFF_TIMER_VERSION := $(shell sta -version 2>&1)

.PHONY: handoff handoff_timing
handoff: $(HANDOFF_WORK)/check/passed

# A hand-off session runs one script of flow/ with its log in a stage folder.
handoff_layout = $(LAYOUT) flow/$(1).tcl > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# GDS and netlist as the final stage wrote them
HANDOFF_COPY_INPUTS := $(BUILD)/final/demod.gds $(BUILD)/final/demod.v
$(HANDOFF_WORK)/copy/inputs.sha256: $(HANDOFF_COPY_INPUTS) FORCE
	$(call stamp,copy,$(HANDOFF_COPY_INPUTS))

$(HANDOFF)/demod.gds: $(HANDOFF_WORK)/copy/inputs.sha256
	mkdir -p $(@D)
	cp $(BUILD)/final/demod.gds $(HANDOFF)/demod.gds
	cp $(BUILD)/final/demod.v $(HANDOFF)/demod.v

$(HANDOFF)/demod.v: $(HANDOFF)/demod.gds

# Parasitics at each corner, from the final DEF; a SPEF whose unit line is not
# found once stops the stage.
HANDOFF_SPEF_INPUTS := $(BUILD)/final/demod.def flow/handoff_parasitics.tcl $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	$(PLATFORM_DIR)/IHP_rcx_patterns.rules
$(HANDOFF_WORK)/parasitics/inputs.sha256: $(HANDOFF_SPEF_INPUTS) FORCE
	$(call stamp,'$(HANDOFF_EXTRACT_VERSION)' $(foreach corner,$(CORNERS),$(corner)=$(CAP_SCALE_$(corner))),$(HANDOFF_SPEF_INPUTS))

$(HANDOFF)/demod_slow.spef: $(HANDOFF_WORK)/parasitics/inputs.sha256
	mkdir -p $(@D)
	DEF=$(BUILD)/final/demod.def SPEF=$(HANDOFF_WORK)/parasitics/nominal.spef \
	  $(HANDOFF_EXTRACT) flow/handoff_parasitics.tcl > $(HANDOFF_WORK)/parasitics/extract.log 2>&1 || \
	  { tail -30 $(HANDOFF_WORK)/parasitics/extract.log; exit 1; }
	test "$$(grep -c '^\*C_UNIT 1 PF$$' $(HANDOFF_WORK)/parasitics/nominal.spef)" = 1
	$(foreach corner,$(CORNERS),sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(CAP_SCALE_$(corner)) PF/' \
	  $(HANDOFF_WORK)/parasitics/nominal.spef > $(HANDOFF)/demod_$(corner).spef && \
	  grep -q '^\*C_UNIT $(CAP_SCALE_$(corner)) PF$$' $(HANDOFF)/demod_$(corner).spef &&) true
	rm $(HANDOFF_WORK)/parasitics/nominal.spef

$(HANDOFF)/demod_typ.spef $(HANDOFF)/demod_fast.spef: $(HANDOFF)/demod_slow.spef

# LEF abstract
HANDOFF_LEF_INPUTS := $(BUILD)/final/demod.odb flow/handoff.tcl $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
$(HANDOFF_WORK)/abstract/inputs.sha256: $(HANDOFF_LEF_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)',$(HANDOFF_LEF_INPUTS))

$(HANDOFF)/demod.lef: $(HANDOFF_WORK)/abstract/inputs.sha256
	mkdir -p $(@D)
	DATABASE=$(BUILD)/final/demod.odb LEF=$@ $(call handoff_layout,handoff,$(HANDOFF_WORK)/abstract/handoff.log)

# Liberty timing model of each corner, each in a session with that corner
# alone, from the functional constraints without the inputs' driving cell
HANDOFF_MODEL_INPUTS := $(BUILD)/final/demod.odb $(foreach corner,$(CORNERS),$(HANDOFF)/demod_$(corner).spef \
	$(CORNER_LIBS_$(corner))) flow/handoff_model.tcl flow/constraints.tcl $(PLATFORM_DIR)/setRC.tcl $(SDC_FILES) \
	$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
$(HANDOFF_WORK)/models/inputs.sha256: $(HANDOFF_MODEL_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)',$(HANDOFF_MODEL_INPUTS))

$(HANDOFF)/demod_slow.lib: $(HANDOFF_WORK)/models/inputs.sha256
	rm -rf $(MODEL_SDC)
	mkdir -p $(MODEL_SDC) $(@D)
	cp constraints/func.sdc $(MODEL_SDC)/func.sdc
	grep -v '^set_driving_cell ' constraints/common.sdc > $(MODEL_SDC)/common.sdc
	! grep -n 'driving_cell' $(MODEL_SDC)/func.sdc $(MODEL_SDC)/common.sdc
	$(foreach corner,$(CORNERS),CORNER=$(corner) CORNER_LIBS='$(CORNER_LIBS_$(corner))' \
	  DATABASE=$(BUILD)/final/demod.odb SDC=$(MODEL_SDC)/func.sdc SPEF=$(HANDOFF)/demod_$(corner).spef \
	  LIBERTY=$(HANDOFF)/demod_$(corner).lib $(call handoff_layout,handoff_model,$(HANDOFF_WORK)/models/$(corner).log);)

$(HANDOFF)/demod_typ.lib $(HANDOFF)/demod_fast.lib: $(HANDOFF)/demod_slow.lib

# Constraints of each mode, as the flow's timing reads them, on the hand-off
# parasitics
HANDOFF_SDC_INPUTS := $(BUILD)/final/demod.odb $(HANDOFF)/demod_slow.spef $(HANDOFF)/demod_fast.spef \
	flow/handoff_sdc.tcl $(LAYOUT_LIBRARY) $(SDC_FILES) constraints/shift.sdc constraints/capture.sdc $(KIT_FILES)
$(HANDOFF_WORK)/constraints/inputs.sha256: $(HANDOFF_SDC_INPUTS) FORCE
	$(call stamp,'$(LAYOUT_VERSION)',$(HANDOFF_SDC_INPUTS))

$(HANDOFF)/demod_func.sdc: $(HANDOFF_WORK)/constraints/inputs.sha256
	mkdir -p $(@D)
	$(foreach mode,$(MODES),DATABASE=$(BUILD)/final/demod.odb SDC=constraints/$(mode).sdc \
	  SPEF_SLOW=$(HANDOFF)/demod_slow.spef SPEF_FAST=$(HANDOFF)/demod_fast.spef \
	  OUT_SDC=$(HANDOFF)/demod_$(mode).sdc $(call handoff_layout,handoff_sdc,$(HANDOFF_WORK)/constraints/$(mode).log) && \
	  grep -q '^create_clock ' $(HANDOFF)/demod_$(mode).sdc &&) true

$(HANDOFF)/demod_shift.sdc $(HANDOFF)/demod_capture.sdc: $(HANDOFF)/demod_func.sdc

# Ports and layers of the LEF against the RTL and pins and sides against the
# final DEF, ports of the netlist and the models, the corners' clock-to-output,
# and each mode's SDC read with the netlist at each corner
HANDOFF_CHECK_INPUTS := flow/check_handoff.py flow/handoff_sdc_load.tcl rtl/demod.sv $(BUILD)/final/demod.def \
	$(HANDOFF_VIEWS) $(foreach corner,$(CORNERS),$(CORNER_LIBS_$(corner)))
$(HANDOFF_WORK)/check/inputs.sha256: $(HANDOFF_CHECK_INPUTS) FORCE
	$(call stamp,'$(HANDOFF_TIMER_VERSION)',$(HANDOFF_CHECK_INPUTS))

$(HANDOFF_WORK)/check/passed: $(HANDOFF_WORK)/check/inputs.sha256
	python3 flow/check_handoff.py views rtl/demod.sv $(HANDOFF)/demod.lef $(BUILD)/final/demod.def $(HANDOFF)/demod.v \
	  $(foreach corner,$(CORNERS),$(HANDOFF)/demod_$(corner).lib) > $(@D)/check.txt 2>&1 || { cat $(@D)/check.txt; exit 1; }
	python3 flow/check_handoff.py sdc --logs $(@D)/sdc $(foreach corner,$(CORNERS),--corner $(corner)='$(CORNER_LIBS_$(corner))') \
	  $(HANDOFF)/demod.v $(foreach mode,$(MODES),$(HANDOFF)/demod_$(mode).sdc) >> $(@D)/check.txt 2>&1 || \
	  { cat $(@D)/check.txt; exit 1; }
	@cat $(@D)/check.txt
	@cd $(HANDOFF) && ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{printf "handoff: %s %d bytes\n", $$NF, $$5}'
	touch $@

# The views timed alone in a fresh timer session per mode and corner, against
# a whole sign-off run on the same layout:
#   make handoff_timing SIGNOFF_REPORT=build/signoff/RUN/report.json
handoff_timing: $(HANDOFF_WORK)/check/passed
	@test -n "$(SIGNOFF_REPORT)" || { echo "handoff_timing: give SIGNOFF_REPORT=build/signoff/RUN/report.json"; exit 1; }
	python3 scripts/handoff_timing.py --report $(SIGNOFF_REPORT) --out $(HANDOFF_WORK)/timing --threads $(THREADS) \
	  $(foreach corner,$(CORNERS),--corner $(corner)='$(CORNER_LIBS_$(corner))') $(HANDOFF)

# Whole sign-off: the layout, the sign-off command and the project's own scripts
# (SIGNOFF_ARGS go to the sign-off command, for example --record)
signoff:
	RELEASE=$(RELEASE) scripts/signoff.sh $(SIGNOFF_ARGS)
