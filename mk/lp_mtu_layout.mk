# release 1.4 layout: the plan from release 1.3's final netlist and layout, the metal-only ECO on its
# routed database with the spare cells, timing in each mode, GDS, views and own checks

MTU_BUILD := build/$(MTU)
MTU_START ?= $(LP_BUILD)/final
MTU_SYNTH := build/$(MTU)_synth
# the changed nets are routed on M2 to M4; wire to reach a pin may use M1, and a new branch may join
# its net's wire on the layer above
MTU_LAYERS ?= M2-M4
MTU_THREADS ?= 4
MTU_FLOW = $(MAKE) --no-print-directory BUILD=$(MTU_BUILD) DESIGN_JSON=$(MTU_SRC)/design.json \
	FLOW_SETTINGS=flow/$(LP)/settings.tcl THREADS=$(MTU_THREADS) PIN_TABLE=views/$(TOP)_pins.rst

.PHONY: mtu-synth mtu-plan mtu-layout mtu-gds mtu-equivalence mtu-views mtu-views-update mtu-check-own mtu-build

# synthesis of the patched RTL, the reference of the equivalence checks
mtu-synth: $(MTU_SRC)/patched
	$(MAKE) --no-print-directory BUILD=$(MTU_SYNTH) DESIGN_JSON=$(MTU_SRC)/design.json \
		FLOW_SETTINGS=flow/$(LP)/settings.tcl synth

# Sub-makes of the ECO's own checks and views run with its folder as BUILD, where the block's own rules
# for these files stand and are never asked for.
ifneq ($(BUILD),$(MTU_BUILD))
MTU_LAYOUT_INPUTS := $(LP_BUILD)/final.stamp eco/lp_mtu/plan.py eco/lp_mtu/eco.tcl flow/lib/netlist_patch.py flow/lib/load.tcl \
	flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/report.tcl flow/lib/checks.tcl flow/lib/clock.tcl $(SETUP) \
	flow/$(LP)/settings.tcl $(CONSTRAINTS) tools/tools.mk
$(MTU_BUILD)/final.stamp: $(MTU_LAYOUT_INPUTS) FORCE
	$(call stamp,$(MTU_LAYOUT_INPUTS),$(MTU_START) $(MTU_LAYERS) $(MTU_THREADS))

mtu_run = STAGE_DIR=$(MTU_BUILD) THREADS=$(MTU_THREADS) FLOW_SETTINGS=flow/$(LP)/settings.tcl MTU_START=$(MTU_START) \
	MTU_PLAN=$(MTU_BUILD)/plan.txt MTU_LAYERS=$(MTU_LAYERS) $(1) $(PNR) eco/lp_mtu/eco.tcl > $(MTU_BUILD)/$(2).log 2>&1 \
		|| { tail -30 $(MTU_BUILD)/$(2).log; exit 1; }; \
	$(CHECK_LOG) layout $(MTU_BUILD)/$(2).log

$(MTU_BUILD)/final.odb: $(MTU_BUILD)/final.stamp
	@for suffix in odb def v; do test -f $(MTU_START).$$suffix \
		|| { echo "mtu-layout: $(MTU_START).$$suffix missing, run make lp-gds"; exit 1; }; done
	rm -rf $(MTU_BUILD)/plan.* $(MTU_BUILD)/patched.* $(MTU_BUILD)/spares_used.txt \
		$(filter-out $(MTU_BUILD)/final.stamp,$(wildcard $(MTU_BUILD)/final.* $(MTU_BUILD)/final_*))
	mkdir -p $(MTU_BUILD)
	$(PYTHON) eco/lp_mtu/plan.py $(MTU_START).v $(MTU_START).def --liberty $(SLOW_LIBS) $(MACRO_LIBS) \
		--lef $(CELL_LEFS) $(MACRO_LEFS) --registers u_cdc.mtu u_regs.mtu --old 1400 --new 1200 \
		--out $(MTU_BUILD)/plan.txt --table $(MTU_BUILD)/plan.table > $(MTU_BUILD)/plan.log 2>&1 \
		|| { cat $(MTU_BUILD)/plan.log; exit 1; }
	$(call mtu_run,,route)
	$(call mtu_run,MTU_STEP=timing MTU_MODE=func,timing_func)
	$(call mtu_run,MTU_STEP=timing MTU_MODE=shift,timing_shift)
	$(call mtu_run,MTU_STEP=timing MTU_MODE=capture,timing_capture)
	@cat $(MTU_BUILD)/patched.changes $(MTU_BUILD)/final.cells $(MTU_BUILD)/final_*.timing | grep -v '^  '

mtu-layout: $(MTU_BUILD)/final.odb

$(MTU_BUILD)/$(TOP).gds: $(MTU_BUILD)/final.stamp flow/lib/gds.py | $(MTU_BUILD)/final.odb
	$(MERGE_GDS) flow/lib/gds.py $(MTU_BUILD)/final.def $(PLATFORM_DIR)/KLayout/asap7.lyt $@ $(CELL_GDS) \
		> $(MTU_BUILD)/gds.log 2>&1 || { tail -20 $(MTU_BUILD)/gds.log; exit 1; }
	@tail -2 $(MTU_BUILD)/gds.log

endif

mtu-gds: $(MTU_BUILD)/$(TOP).gds

# the ECO's netlist against the patched RTL
mtu-equivalence: mtu-synth mtu-layout
	$(PROVE) $(TOP) $(LANES) $(MTU_BUILD)/final.v $(MTU_SYNTH)/synth.files $(MTU_SYNTH)/synth_stages \
		$(MTU_BUILD)/equivalence

# Pins and outline are release 1.0.1's, so the abstract must come out as its own, header line included.
MTU_VIEWS := build/views_lp_mtu
mtu-views: mtu-layout
	$(MTU_FLOW) views VIEWS_DIR=$(MTU_VIEWS) VIEWS_TARGET="make mtu-views-update" VIEWS_LEF_TARGET="make views-update"
	@cmp $(MTU_VIEWS)/$(TOP).lef views/$(TOP).lef && cmp $(MTU_VIEWS)/$(TOP)_pins.rst views/$(TOP)_pins.rst \
		|| { echo "mtu-views: the abstract or pin table differs from release 1.0.1's"; exit 1; }
	@echo "mtu-views: abstract and pin table equal release 1.0.1's"

mtu-views-update: mtu-views
	mkdir -p views_lp_mtu
	cp $(foreach corner,$(VIEW_CORNERS),$(MTU_VIEWS)/$(TOP)_$(corner).lib) $(MTU_VIEWS)/$(TOP)_chains.rst views_lp_mtu/

# scan, clocks, cells and reset from X on the ECO's layout
mtu-check-own: mtu-layout
	$(MTU_FLOW) check-own CHECK_DIR=build/checks_lp_mtu RESET_NETLIST=$(MTU_BUILD)/final.v

mtu-build: mtu-synth mtu-gds mtu-views

# the plan must refuse registers whose D logic does not hold the stated old reset value: with 1,404 for
# the old value, bit 2 is taken to change from 1 to 0, where release 1.3 resets it to 0
.PHONY: mtu-plan-bad
mtu-plan-bad:
	@mkdir -p $(MTU_BUILD)/plan_bad
	@if $(PYTHON) eco/lp_mtu/plan.py $(MTU_START).v $(MTU_START).def --liberty $(SLOW_LIBS) $(MACRO_LIBS) \
		--lef $(CELL_LEFS) $(MACRO_LEFS) --registers u_cdc.mtu u_regs.mtu --old 1404 --new 1200 \
		--out $(MTU_BUILD)/plan_bad/plan.txt --table $(MTU_BUILD)/plan_bad/plan.table > $(MTU_BUILD)/plan_bad/plan.log 2>&1; then \
		echo "mtu-plan-bad: the plan took 1,404 for the old reset value"; exit 1; fi
	@grep -m1 'D does not hold 1 under either reset' $(MTU_BUILD)/plan_bad/plan.log \
		|| { cat $(MTU_BUILD)/plan_bad/plan.log; echo "mtu-plan-bad: failed for another reason"; exit 1; }
	@echo "mtu-plan-bad: the plan refuses a reset value that the netlist does not hold, as it must"

# every own check of the ECO's layout: scan, clocks, cells and reset from X, the spares, the masks, the
# patched bench's reset runs on the final netlist and its proof against the patched RTL
MTU_OWN_CHECKS := mtu-check-own mtu-check-spares mtu-masks mtu-bench-netlist mtu-equivalence
.PHONY: mtu-checks
mtu-checks:
	@failed=""; for check in $(MTU_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "mtu-checks: failed:$$failed"; exit 1; fi; echo "mtu-checks: no check failed"

# the ECO's wires around each copy's registers and spares, new and removed shapes against release 1.3
.PHONY: mtu-picture
mtu-picture:
	$(MERGE_GDS) eco/lp_mtu/picture.py $(LP_BUILD)/$(TOP).gds $(MTU_BUILD)/$(TOP).gds $(MTU_BUILD)/final.def \
		$(MTU_BUILD)/plan.txt runs/$(MTU)_eco.png $(CELL_LEFS) $(MACRO_LEFS)
