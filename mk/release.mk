# release 1.1: release 1.0.1 with ECO nonref, built on the final layout of release 1.0.1

NONREF_GDS := $(NONREF_LAYOUT)/$(TOP).gds
NONREF_VIEWS := build/views_nonref
NONREF_CHECKS := build/checks_nonref

.PHONY: nonref-build nonref-gds views-nonref views-nonref-update views-nonref-diff views-nonref-diff-bad check-own-nonref

$(NONREF_GDS): $(NONREF_LAYOUT)/final.def flow/lib/gds.py
	$(MERGE_GDS) flow/lib/gds.py $< $(PLATFORM_DIR)/KLayout/asap7.lyt $@ $(CELL_GDS) > $(NONREF_LAYOUT)/gds.log 2>&1 \
		|| { tail -20 $(NONREF_LAYOUT)/gds.log; exit 1; }
	@tail -2 $(NONREF_LAYOUT)/gds.log

nonref-gds: $(NONREF_GDS)

# Pins and outline are frozen, so the abstract must come out as release 1.0.1's, header line included.
views-nonref:
	@$(MAKE) --no-print-directory views VIEWS_FROM=$(NONREF_LAYOUT)/final VIEWS_DIR=$(NONREF_VIEWS) \
		VIEWS_TARGET="make views-nonref-update" VIEWS_LEF_TARGET="make views-update"
	@cmp $(NONREF_VIEWS)/$(TOP).lef views/$(TOP).lef && cmp $(NONREF_VIEWS)/$(TOP)_pins.rst views/$(TOP)_pins.rst \
		|| { echo "views-nonref: the abstract or pin table differs from release 1.0.1's"; exit 1; }
	@echo "views-nonref: abstract and pin table equal release 1.0.1's"

views-nonref-update: views-nonref
	mkdir -p views_nonref
	cp $(foreach corner,$(VIEW_CORNERS),$(NONREF_VIEWS)/$(TOP)_$(corner).lib) $(NONREF_VIEWS)/$(TOP)_chains.rst views_nonref/

# The sources, the patched synthesis, the layout ECO on this build's final layout, its GDS and views.
# The ECO's synthesis and layout keep four threads whatever the release used, so that they repeat exactly.
NONREF_THREADS ?= 4
nonref-build:
	@$(MAKE) --no-print-directory nonref-sources nonref-vectors
	@$(MAKE) --no-print-directory nonref-synth THREADS=$(NONREF_THREADS)
	@$(MAKE) --no-print-directory nonref-layout NONREF_START=$(BUILD)/final THREADS=$(NONREF_THREADS)
	@$(MAKE) --no-print-directory nonref-gds views-nonref views-nonref-diff

# scan, clock tree, cells and reset from X on the ECO layout; reset from X runs the patched RTL and the ECO netlist
check-own-nonref:
	@$(MAKE) --no-print-directory check-own CHECK_DIR=$(NONREF_CHECKS) CHECK_NETLIST=$(NONREF_LAYOUT)/final.v \
		CHECK_DEF=$(NONREF_LAYOUT)/final.def CHECK_RTL="$(addprefix $(NONREF_DIR)/,$(RTL_FILES))" \
		RESET_NETLIST=$(NONREF_LAYOUT)/final.v CLOCK_REGISTERS="u_header.info_non_ref*"

# what moved in the models from release 1.0.1 to the ECO, at the comparison's 0 ps transitions
views-nonref-diff:
	@mkdir -p $(NONREF_VIEWS)/report
	@status=0; for corner in $(VIEW_CORNERS); do \
		$(PYTHON) flow/views/model_diff.py $$corner views/$(TOP)_$$corner.lib $(NONREF_VIEWS)/$(TOP)_$$corner.lib \
			$(NONREF_VIEWS)/report/diff_$$corner.txt || status=1; done; \
	if [ $$status -ne 0 ]; then echo "views-nonref-diff: the models do not have the same pins and arcs"; exit 1; fi

# the same with one pin taken out of a copy of the ECO's slow model
views-nonref-diff-bad:
	@mkdir -p $(NONREF_VIEWS)/bad
	sed '/^    pin("$(VIEWS_DROPPED_PIN)") {$$/,/^    }$$/d' $(NONREF_VIEWS)/$(TOP)_ss.lib > $(NONREF_VIEWS)/bad/$(TOP)_ss.lib
	@! cmp -s $(NONREF_VIEWS)/bad/$(TOP)_ss.lib $(NONREF_VIEWS)/$(TOP)_ss.lib \
		|| { echo "views-nonref-diff-bad: no pin $(VIEWS_DROPPED_PIN) to take out"; exit 1; }
	@if $(PYTHON) flow/views/model_diff.py ss views/$(TOP)_ss.lib $(NONREF_VIEWS)/bad/$(TOP)_ss.lib \
		$(NONREF_VIEWS)/bad/diff_ss.txt > $(NONREF_VIEWS)/bad/diff.log; then \
		echo "views-nonref-diff-bad: the comparison passed a model without $(VIEWS_DROPPED_PIN)"; exit 1; fi
	@grep -F 'gone $(VIEWS_DROPPED_PIN)' $(NONREF_VIEWS)/bad/diff.log \
		|| { echo "views-nonref-diff-bad: failed for another reason"; exit 1; }
	@echo "views-nonref-diff-bad: the comparison fails on the model without $(VIEWS_DROPPED_PIN), as it must"
