# power derivative babbler_vlc_lp: the block's flow at 979.2 MHz on its own file list, in which each SRAM
# wrapper gates the SRAM's clock, with its own settings

LP := $(TOP)_lp
LP_BUILD := build/$(LP)
# four threads whatever the block's build uses, so that the derivative's layout repeats exactly
LP_THREADS ?= 4
LP_FLOW = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) DESIGN_JSON=design_lp.json \
	FLOW_SETTINGS=flow/$(LP)/settings.tcl THREADS=$(LP_THREADS) PIN_TABLE=views/$(TOP)_pins.rst

.PHONY: lp-synth lp-place lp-cts lp-groute lp-route lp-eco lp-gds lp-check-own lp-picture lp-equivalence \
	lp-check-floorplan lp-check-spares lp-check-spares-bad

lp-synth lp-place lp-cts lp-groute lp-route lp-eco lp-gds lp-equivalence lp-check-floorplan:
	$(LP_FLOW) $(patsubst lp-%,%,$@)

# spare groups on the placed layout, and the check failing on copies without them
lp-check-spares lp-check-spares-bad: lp-place
	$(LP_FLOW) $(patsubst lp-%,%,$@) CHECK_DIR=build/checks_lp

# reset from X on the derivative's RTL and final netlist
lp-check-own:
	$(LP_FLOW) check-own CHECK_DIR=build/checks_lp RESET_NETLIST=$(LP_BUILD)/final.v

# Pins and outline are release 1.0.1's, so the abstract must come out as its own, header line included.
LP_VIEWS := build/views_lp
.PHONY: lp-views lp-views-update

lp-views:
	$(LP_FLOW) views VIEWS_DIR=$(LP_VIEWS) VIEWS_TARGET="make lp-views-update" VIEWS_LEF_TARGET="make views-update"
	@cmp $(LP_VIEWS)/$(TOP).lef views/$(TOP).lef && cmp $(LP_VIEWS)/$(TOP)_pins.rst views/$(TOP)_pins.rst \
		|| { echo "lp-views: the abstract or pin table differs from release 1.0.1's"; exit 1; }
	@echo "lp-views: abstract and pin table equal release 1.0.1's"

lp-views-update: lp-views
	mkdir -p views_lp
	cp $(foreach corner,$(VIEW_CORNERS),$(LP_VIEWS)/$(TOP)_$(corner).lib) $(LP_VIEWS)/$(TOP)_chains.rst views_lp/

# the derivative's routed picture, cells coloured by unit
lp-picture:
	$(LP_FLOW) picture-routed PICTURE_DEF=$(LP_BUILD)/final.def PICTURE_PNG=runs/$(LP)_routed.png

# The locked bench cannot see an SRAM clock that runs on every cycle, since the SRAM acts on no edge
# with ce low. This run counts each gated SRAM clock's edges against its cycles with ce on the workload.
GATE_DIR := build/gate_check
LP_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design_lp.json"))["files"]))')
.PHONY: lp-gate-check lp-gate-check-bad

define gate_run
	@mkdir -p $(dir $(2))
	@$(SIMULATE) $(1) $(MACRO_MODELS) tb/babbler_vlc_tb.sv tb/gate_check.sv +test=workload > $(2) 2>&1; \
		echo $$? > $(2).status
	@grep -E '^(BENCH|GATE) ' $(2) | cut -c1-160
endef

lp-gate-check:
	$(call gate_run,$(LP_RTL_FILES),$(GATE_DIR)/sim.log)
	@test "$$(cat $(GATE_DIR)/sim.log.status)" = 0 && grep -q '^BENCH PASS' $(GATE_DIR)/sim.log \
		&& grep -q '^GATE PASS' $(GATE_DIR)/sim.log && ! grep -q '^GATE FAIL' $(GATE_DIR)/sim.log \
		|| { echo "lp-gate-check: failed, log in $(GATE_DIR)/sim.log"; exit 1; }

# the banks' gates held open through their test enable must fail the check on the twelve banks alone
lp-gate-check-bad:
	@mkdir -p $(GATE_DIR)/bad
	sed 's/\.test_en (test_en)/.test_en (1'"'"'b1)/' rtl/lp/vlc_sram_64x256.sv > $(GATE_DIR)/bad/vlc_sram_64x256.sv
	@! cmp -s $(GATE_DIR)/bad/vlc_sram_64x256.sv rtl/lp/vlc_sram_64x256.sv \
		|| { echo "lp-gate-check-bad: no test enable to hold"; exit 1; }
	$(call gate_run,$(subst rtl/lp/vlc_sram_64x256.sv,$(GATE_DIR)/bad/vlc_sram_64x256.sv,$(LP_RTL_FILES)),$(GATE_DIR)/bad/sim.log)
	@if grep -q '^BENCH PASS' $(GATE_DIR)/bad/sim.log && [ "$$(grep -c '^GATE FAIL g_lane' $(GATE_DIR)/bad/sim.log)" = 12 ] \
		&& [ "$$(grep -c '^GATE FAIL' $(GATE_DIR)/bad/sim.log)" = 12 ]; then \
		echo "lp-gate-check-bad: the bench passed and the check failed on the twelve open bank clocks, as it must"; \
	else echo "lp-gate-check-bad: the check did not fail as it must, log in $(GATE_DIR)/bad/sim.log"; exit 1; fi
