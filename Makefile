TOP := babbler_vlc
LANES ?= 6
BUILD ?= build/$(TOP)

# A configuration other than the block's own (the speed grade) gives its mode constraints and a file
# of flow settings read after the block's. The pins are frozen, so every layout places them from the
# views' pin table.
SDC_DIR ?= constraints
FLOW_SETTINGS ?=
PIN_TABLE ?= views/$(TOP)_pins.rst
export SDC_DIR FLOW_SETTINGS PIN_TABLE
export SYNTH_SDC := $(SDC_DIR)/func.sdc

include tools/tools.mk

DESIGN_JSON ?= design.json
RTL_FILES ?= $(or $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null),$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard $(SDC_DIR)/*.sdc constraints/$(TOP).sdc))
SETUP := flow/$(TOP)/setup.tcl $(FLOW_SETTINGS)

.PHONY: all synth floorplan place cts groute route eco gds picture ci-flow equivalence early check-floorplan trial clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# A stage is redone when the hash of its inputs changes, whatever their dates. Each stamp holds the
# hash of its own inputs and of the stamp before it.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; cat $(1) | sha256sum; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# synthesis, from a copy of the RTL that the equivalence check reads too
$(BUILD)/synth.stamp: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS),$(TOP) $(LANES) $(RTL_FILES) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) lists none"; exit 1; }
	rm -rf $(BUILD)/synth_stages $(BUILD)/synth_rtl
	mkdir -p $(BUILD)/synth_rtl
	cp --parents $(RTL_FILES) $(BUILD)/synth_rtl
	printf '$(BUILD)/synth_rtl/%s\n' $(RTL_FILES) > $(BUILD)/synth.files
	$(SYNTHESIZE) $(TOP) $(LANES) $(BUILD)/synth.files $(BUILD) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	$(CHECK_LOG) synth $(BUILD)/synth.log
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/synth.log

synth: $(BUILD)/synth.v

# floorplan, pins, taps, power grid and scan flops
FLOORPLAN_INPUTS := $(BUILD)/synth.stamp flow/lib/load.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl $(SETUP) \
	flow/$(TOP)/floorplan.tcl flow/$(TOP)/pins.tcl flow/$(TOP)/pdn.tcl $(CONSTRAINTS) tools/tools.mk $(PIN_TABLE)
$(BUILD)/floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(LEF_LIST))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp | $(BUILD)/synth.v
	STAGE_DIR=$(BUILD) NETLIST=$(BUILD)/synth.v $(PNR) flow/$(TOP)/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 \
		|| { tail -30 $(BUILD)/floorplan.log; exit 1; }
	$(CHECK_LOG) layout $(BUILD)/floorplan.log
	@grep '^outline:' $(BUILD)/floorplan.log

floorplan: $(BUILD)/floorplan.odb

# global placement, scan stitching, timing-driven placement and legalization
PLACE_INPUTS := $(BUILD)/floorplan.stamp flow/lib/load.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/lib/checks.tcl \
	flow/lib/spares.tcl $(SETUP) flow/$(TOP)/place.tcl $(CONSTRAINTS)
$(BUILD)/placed.stamp: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),)

$(BUILD)/placed.odb: $(BUILD)/placed.stamp | $(BUILD)/floorplan.odb
	STAGE_DIR=$(BUILD) $(PNR) flow/$(TOP)/place.tcl > $(BUILD)/place.log 2>&1 || { tail -30 $(BUILD)/place.log; exit 1; }
	$(CHECK_LOG) layout $(BUILD)/place.log
	@cat $(BUILD)/placed.summary

place: $(BUILD)/placed.odb

# clock tree to the specification's plan, the constraints read again, repair at both corners
CTS_INPUTS := $(BUILD)/placed.stamp flow/lib/load.tcl flow/lib/clock.tcl flow/lib/report.tcl flow/lib/checks.tcl \
	$(SETUP) flow/$(TOP)/cts.tcl $(CONSTRAINTS)
$(BUILD)/cts.stamp: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),$(FAST_LIBS))

$(BUILD)/cts.odb: $(BUILD)/cts.stamp | $(BUILD)/placed.odb
	STAGE_DIR=$(BUILD) $(PNR) flow/$(TOP)/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -30 $(BUILD)/cts.log; exit 1; }
	$(CHECK_LOG) layout $(BUILD)/cts.log
	@cat $(BUILD)/cts.summary $(BUILD)/cts.clock

cts: $(BUILD)/cts.odb

# global route and repair on its wires; an overflow or a far missed clock stops here
GROUTE_INPUTS := $(BUILD)/cts.stamp flow/lib/load.tcl flow/lib/report.tcl flow/lib/checks.tcl flow/lib/clock.tcl $(SETUP) \
	flow/$(TOP)/groute.tcl $(CONSTRAINTS)
$(BUILD)/groute.stamp: $(GROUTE_INPUTS) FORCE
	$(call stamp,$(GROUTE_INPUTS),)

$(BUILD)/groute.odb: $(BUILD)/groute.stamp | $(BUILD)/cts.odb
	STAGE_DIR=$(BUILD) $(PNR) flow/$(TOP)/groute.tcl > $(BUILD)/groute.log 2>&1 || { tail -30 $(BUILD)/groute.log; exit 1; }
	$(CHECK_LOG) layout $(BUILD)/groute.log
	@cat $(BUILD)/groute.summary

groute: $(BUILD)/groute.odb

# detailed route, fillers, timing on extracted wires
ROUTE_INPUTS := $(BUILD)/groute.stamp flow/lib/load.tcl flow/lib/report.tcl flow/lib/checks.tcl flow/lib/clock.tcl $(SETUP) \
	flow/lib/extract.tcl flow/lib/extract_session.tcl flow/$(TOP)/route.tcl $(CONSTRAINTS)
$(BUILD)/routed.stamp: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),)

$(BUILD)/routed.odb: $(BUILD)/routed.stamp | $(BUILD)/groute.odb
	STAGE_DIR=$(BUILD) $(PNR) flow/$(TOP)/route.tcl > $(BUILD)/route.log 2>&1 || { tail -30 $(BUILD)/route.log; exit 1; }
	$(CHECK_LOG) layout $(BUILD)/route.log
	@cat $(BUILD)/routed.summary

route: $(BUILD)/routed.odb

# ECO on the routed database, on extracted wires at both corners: a pass for each mode, func first,
# then shift and capture. A pass that finds nothing to repair copies its input unchanged.
ECO_INPUTS := $(BUILD)/routed.stamp flow/lib/load.tcl flow/lib/report.tcl flow/lib/checks.tcl flow/lib/clock.tcl \
	flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/extract_session.tcl $(SETUP) flow/$(TOP)/eco.tcl $(CONSTRAINTS)
$(BUILD)/final.stamp: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),)

eco_pass = STAGE_DIR=$(BUILD) ECO_MODE=$(1) ECO_FROM=$(2) ECO_TO=$(3) $(PNR) flow/$(TOP)/eco.tcl \
		> $(BUILD)/eco_$(1).log 2>&1 || { tail -30 $(BUILD)/eco_$(1).log; exit 1; }; \
	$(CHECK_LOG) layout $(BUILD)/eco_$(1).log

$(BUILD)/final.odb: $(BUILD)/final.stamp | $(BUILD)/routed.odb
	$(call eco_pass,func,routed,eco_func)
	$(call eco_pass,shift,eco_func,eco_shift)
	$(call eco_pass,capture,eco_shift,final)
	@cat $(BUILD)/eco_func.changes $(BUILD)/eco_shift.changes $(BUILD)/final.changes

eco: $(BUILD)/final.odb

# GDS: the final DEF with the cells' own layouts, merged by KLayout with the platform's layer map
$(BUILD)/$(TOP).gds: $(BUILD)/final.stamp flow/lib/gds.py | $(BUILD)/final.odb
	$(MERGE_GDS) flow/lib/gds.py $(BUILD)/final.def $(PLATFORM_DIR)/KLayout/asap7.lyt $@ $(CELL_GDS) > $(BUILD)/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/gds.log; exit 1; }
	@tail -2 $(BUILD)/gds.log

gds: $(BUILD)/$(TOP).gds

# placed layout picture
runs/$(TOP)_placed.png: $(BUILD)/placed.stamp | $(BUILD)/placed.odb
	DEF=$(BUILD)/placed.def IMAGE=$@ $(SNAPSHOT) flow/lib/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail $(BUILD)/picture.log; exit 1; }

picture: runs/$(TOP)_placed.png

# floorplan and scan targets held against the placed layout and the flow's settings
check-floorplan: $(BUILD)/placed.odb
	STAGE_DIR=$(BUILD) DEF=$(BUILD)/placed.def $(CHECK_FLOORPLAN) checks/floorplan_check.tcl

ci-flow: place check-floorplan

# a stage's netlist against the RTL: placed by default, EQUIVALENCE_STAGE=routed for the routed one
EQUIVALENCE_STAGE ?= placed
equivalence: $(BUILD)/$(EQUIVALENCE_STAGE).odb
	$(PROVE) $(TOP) $(LANES) $(BUILD)/$(EQUIVALENCE_STAGE).v $(BUILD)/synth.files $(BUILD)/synth_stages \
		$(BUILD)/equivalence

# sign-off's early checks on the placed layout
early: $(BUILD)/placed.odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD)/placed.def

# cell counts at four and six lanes
trial:
	$(MAKE) synth LANES=4 BUILD=build/trial/lanes4
	$(MAKE) synth LANES=6 BUILD=build/trial/lanes6

clean-flow:
	rm -rf $(BUILD) build/trial

# model, vectors, bench and sign-off targets
-include $(wildcard mk/*.mk)
