# speed grade babbler_vlc_fast: the block's flow at 1,101.6 MHz with its own constraints and settings

FAST := $(TOP)_fast
FAST_BUILD := build/$(FAST)
FAST_VTS ?= L R SL
# four threads whatever the block's build uses, so that the grade's layout repeats exactly
FAST_THREADS ?= 4
FAST_FLOW = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) SDC_DIR=constraints/$(FAST) \
	FLOW_SETTINGS=$(wildcard flow/$(FAST)/settings.tcl) VTS="$(FAST_VTS)" THREADS=$(FAST_THREADS) \
	PIN_TABLE=views/$(TOP)_pins.rst

.PHONY: fast-synth fast-place fast-cts fast-groute fast-route fast-eco fast-gds fast-check-own fast-picture

fast-synth fast-place fast-cts fast-groute fast-route fast-eco fast-gds:
	$(FAST_FLOW) $(patsubst fast-%,%,$@)

# reset from X on the RTL and on the grade's final netlist
fast-check-own:
	$(FAST_FLOW) check-own CHECK_DIR=build/checks_fast RESET_NETLIST=$(FAST_BUILD)/final.v

# Pins and outline are release 1.0.1's, so the abstract must come out as its own, header line included.
FAST_VIEWS := build/views_fast
.PHONY: fast-views fast-views-update

fast-views:
	$(FAST_FLOW) views VIEWS_DIR=$(FAST_VIEWS) VIEWS_TARGET="make fast-views-update" VIEWS_LEF_TARGET="make views-update"
	@cmp $(FAST_VIEWS)/$(TOP).lef views/$(TOP).lef && cmp $(FAST_VIEWS)/$(TOP)_pins.rst views/$(TOP)_pins.rst \
		|| { echo "fast-views: the abstract or pin table differs from release 1.0.1's"; exit 1; }
	@echo "fast-views: abstract and pin table equal release 1.0.1's"

fast-views-update: fast-views
	mkdir -p views_fast
	cp $(foreach corner,$(VIEW_CORNERS),$(FAST_VIEWS)/$(TOP)_$(corner).lib) $(FAST_VIEWS)/$(TOP)_chains.rst views_fast/

# the grade's routed picture, cells coloured by unit
fast-picture:
	$(FAST_FLOW) picture-routed PICTURE_DEF=$(FAST_BUILD)/final.def PICTURE_PNG=runs/$(FAST)_routed.png
