# hand-off views of the final layout; VIEWS_FROM=$(BUILD)/routed reads the routed one instead
VIEWS_FROM ?= $(BUILD)/final
VIEWS_DIR ?= build/views
VIEWS_TARGET := make views-update
VIEWS_LEF_TARGET ?= $(VIEWS_TARGET)
VIEW_CORNERS := ss tt ff
VIEW_LIBS_ss := $(SLOW_LIBS)
VIEW_LIBS_tt := $(TT_LIBS)
VIEW_LIBS_ff := $(FAST_LIBS)
VIEW_MODES := func shift views
# clock and data transitions (ps) at which the models are compared with the block, in pairs
VIEWS_TRANSITIONS ?= 0 0

VIEW_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_TABLES := $(VIEWS_DIR)/$(TOP)_pins.rst $(VIEWS_DIR)/$(TOP)_chains.rst
VIEW_FILES := $(VIEW_LEF) $(VIEW_LIBERTY) $(VIEW_TABLES)
VIEWS_INPUTS := flow/views/layout.tcl flow/lib/extract.tcl flow/lib/extract_session.tcl flow/views/timing.tcl flow/views/abstract.py flow/views/liberty.py \
	flow/views/chains.py flow/views/compare.py checks/scan_shift.py $(SETUP) tools/tools.mk \
	$(foreach mode,$(VIEW_MODES),$(SDC_DIR)/$(mode).sdc) constraints/$(TOP).sdc

# the check's inputs; views-check-bad points them at damaged copies
VIEWS_CHECK_LEF ?= $(VIEW_LEF)
VIEWS_CHECK_LIBS ?= $(VIEW_LIBERTY)
VIEWS_CHECK_LOG ?= $(VIEWS_DIR)/logs/check.log
VIEWS_CHECK = timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -no_splash
CHECK_TIMEOUT ?= 1800

.PHONY: views views-update views-check views-check-bad views-compare views-compare-bad

views: $(VIEW_FILES)
	@$(MAKE) --no-print-directory views-check
	@$(MAKE) --no-print-directory views-compare

# the built views become the committed ones; sign-off's rebuilt check compares the two afterwards
views-update: views
	mkdir -p views
	cp $(VIEW_FILES) views/

# A copy of the source layout, so that a stage that writes it meanwhile cannot mix two layouts in the
# views; the views are redone when the copy's content changes.
VIEW_SOURCE := $(VIEWS_DIR)/source/$(TOP)
$(VIEWS_DIR)/source.stamp: FORCE
	@test -f $(VIEWS_FROM).odb -a -f $(VIEWS_FROM).def || { echo "views: $(VIEWS_FROM).odb or .def is missing;" \
		"until the final layout is written, make views VIEWS_FROM=$(BUILD)/routed"; exit 1; }
	@mkdir -p $(dir $(VIEW_SOURCE))
	@origin="$(VIEWS_FROM) $$(stat -c '%s %Y' $(VIEWS_FROM).odb $(VIEWS_FROM).def)"; \
	if [ "$$origin" != "$$(cat $(VIEW_SOURCE).origin 2>/dev/null)" ]; then \
		echo "views: copying $(VIEWS_FROM).odb and .def"; rm -f $(VIEW_SOURCE).origin; \
		cp $(VIEWS_FROM).odb $(VIEW_SOURCE).odb && cp $(VIEWS_FROM).def $(VIEW_SOURCE).def \
		&& echo "$$origin" > $(VIEW_SOURCE).origin; fi
	$(call stamp,$(VIEW_SOURCE).odb $(VIEW_SOURCE).def $(VIEWS_INPUTS),$(VIEWS_TARGET) $(VIEWS_FROM) $(LEF_LIST) $(SLOW_LIBS) $(TT_LIBS) $(FAST_LIBS) $(VIEWS_TRANSITIONS))

# netlist without fillers, raw abstract, M8 straps, one SPEF for every corner, the constraints by mode
$(VIEWS_DIR)/layout.done: $(VIEWS_DIR)/source.stamp
	rm -rf $(VIEWS_DIR)/raw $(VIEWS_DIR)/sdc $(VIEWS_DIR)/report $(VIEWS_DIR)/*.spef
	mkdir -p $(VIEWS_DIR)/raw $(VIEWS_DIR)/sdc $(VIEWS_DIR)/report $(VIEWS_DIR)/logs
	VIEWS_FROM=$(VIEW_SOURCE) VIEWS_DIR=$(VIEWS_DIR) $(PNR) flow/views/layout.tcl > $(VIEWS_DIR)/logs/layout.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/logs/layout.log; exit 1; }
	for corner in $(VIEW_CORNERS); do ln -f $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP)_$$corner.spef || exit 1; done
	rm $(VIEWS_DIR)/$(TOP).spef
	cp $(foreach mode,$(VIEW_MODES),$(SDC_DIR)/$(mode).sdc) constraints/$(TOP).sdc $(VIEWS_DIR)/sdc/
	touch $@

# one session a corner, each with only that corner's Liberty
$(VIEWS_DIR)/raw/$(TOP)_%.lib: $(VIEWS_DIR)/layout.done
	CORNER=$* CORNER_LIBS_LIST="$(VIEW_LIBS_$*)" VIEWS_FROM=$(VIEW_SOURCE) VIEWS_DIR=$(VIEWS_DIR) \
		VIEWS_TRANSITIONS="$(VIEWS_TRANSITIONS)" $(PNR) flow/views/timing.tcl > $(VIEWS_DIR)/logs/timing_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/logs/timing_$*.log; exit 1; }
	$(CHECK_LOG) layout $(VIEWS_DIR)/logs/timing_$*.log
	@tail -2 $(VIEWS_DIR)/logs/timing_$*.log

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/raw/$(TOP)_$(corner).lib)

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/raw/$(TOP)_%.lib flow/views/liberty.py flow/views/compare.py
	$(PYTHON) flow/views/liberty.py $< $(VIEWS_DIR)/raw/$(TOP).lef $(VIEWS_DIR)/raw/ports_$*.txt $* "$(VIEWS_TARGET)" $@

$(VIEW_LEF) $(VIEWS_DIR)/$(TOP)_pins.rst &: $(VIEWS_DIR)/layout.done flow/views/abstract.py
	$(PYTHON) flow/views/abstract.py $(VIEWS_DIR)/raw/$(TOP).lef $(VIEWS_DIR)/raw/mesh.txt $(VIEW_SOURCE).def \
		"$(VIEWS_LEF_TARGET)" $(VIEW_LEF) $(VIEWS_DIR)/$(TOP)_pins.rst

$(VIEWS_DIR)/$(TOP)_chains.rst: $(VIEWS_DIR)/layout.done flow/views/chains.py
	$(PYTHON) flow/views/chains.py $(VIEWS_DIR)/$(TOP).v "$(VIEWS_TARGET)" $@

# the abstract and the models read back beside the layout's DEF
views-check:
	@mkdir -p $(dir $(VIEWS_CHECK_LOG))
	@echo "views of $(VIEW_SOURCE).def: $(VIEWS_CHECK_LEF) $(VIEWS_CHECK_LIBS)"
	DEF=$(VIEW_SOURCE).def VIEW_LEF=$(VIEWS_CHECK_LEF) VIEW_LIBS="$(VIEWS_CHECK_LIBS)" \
		$(VIEWS_CHECK) checks/views_check.tcl > $(VIEWS_CHECK_LOG) 2>&1; echo $$? > $(VIEWS_CHECK_LOG).status
	@$(call verdict,$(VIEWS_CHECK_LOG),VIEWS PASS,5)

# the check on copies with one pin taken out, once from the abstract and once from the slow model;
# passes only when the check fails on each and names the pin
VIEWS_DROPPED_PIN ?= m_axis_tvalid
views-check-bad:
	rm -rf $(VIEWS_DIR)/bad && mkdir -p $(VIEWS_DIR)/bad
	sed '/^  PIN $(VIEWS_DROPPED_PIN)$$/,/^  END $(VIEWS_DROPPED_PIN)$$/d' $(VIEW_LEF) > $(VIEWS_DIR)/bad/$(TOP).lef
	sed '/^    pin("$(VIEWS_DROPPED_PIN)") {$$/,/^    }$$/d' $(VIEWS_DIR)/$(TOP)_ss.lib > $(VIEWS_DIR)/bad/$(TOP)_ss.lib
	@! cmp -s $(VIEWS_DIR)/bad/$(TOP).lef $(VIEW_LEF) && ! cmp -s $(VIEWS_DIR)/bad/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ss.lib \
		|| { echo "views-check-bad: no pin $(VIEWS_DROPPED_PIN) to take out"; exit 1; }
	@$(call expect_failure,lef,$(VIEWS_DIR)/bad/$(TOP).lef,$(VIEW_LIBERTY))
	@$(call expect_failure,lib,$(VIEW_LEF),$(VIEWS_DIR)/bad/$(TOP)_ss.lib)
	@echo "views-check-bad: the check failed on both damaged views, as it must"

expect_failure = if $(MAKE) --no-print-directory views-check VIEWS_CHECK_LEF=$(2) VIEWS_CHECK_LIBS="$(3)" \
		VIEWS_CHECK_LOG=$(VIEWS_DIR)/bad/check_$(1).log; then \
		echo "views-check-bad: the check passed a $(1) without $(VIEWS_DROPPED_PIN)"; exit 1; fi; \
	grep -q -F 'VIEWS FAIL' $(VIEWS_DIR)/bad/check_$(1).log && grep -q -F '$(VIEWS_DROPPED_PIN)' $(VIEWS_DIR)/bad/check_$(1).log \
		|| { echo "views-check-bad: the $(1) failed for another reason"; exit 1; }

# Each model against the block's figures of its own session, every corner before the verdict. The
# chip's rule: 5% derates on the model's delay arcs and its own clock uncertainty on the check arcs.
views-compare:
	@mkdir -p $(VIEWS_DIR)/report
	@status=0; for corner in $(VIEW_CORNERS); do \
		$(PYTHON) flow/views/compare.py $$corner $(VIEWS_DIR)/$(TOP)_$$corner.lib $(VIEWS_DIR)/raw/ports_$$corner.txt \
			$(VIEWS_DIR)/report/compare_$$corner.txt || status=1; done; \
	if [ $$status -ne 0 ]; then echo "views-compare: a model is optimistic or unreadable"; exit 1; fi

# The comparison on two damaged inputs: the slow model with the late arc of one output 5 ps faster, and
# the slow figures of the block without their last line. Passes only when the undamaged pair passes
# and each damaged one fails for its own reason.
VIEWS_FASTER_PIN ?= q_redo_valid
VIEWS_FASTER_PS ?= 5
views-compare-bad:
	rm -rf $(VIEWS_DIR)/bad_compare && mkdir -p $(VIEWS_DIR)/bad_compare
	$(PYTHON) flow/views/faster.py $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_FASTER_PIN) $(VIEWS_FASTER_PS) \
		$(VIEWS_DIR)/bad_compare/$(TOP)_ss.lib
	head -n -1 $(VIEWS_DIR)/raw/ports_ss.txt > $(VIEWS_DIR)/bad_compare/ports_ss.txt
	@$(PYTHON) flow/views/compare.py ss $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/raw/ports_ss.txt \
		$(VIEWS_DIR)/bad_compare/compare_good.txt || { echo "views-compare-bad: the undamaged model fails"; exit 1; }
	@$(call expect_optimistic,$(VIEWS_DIR)/bad_compare/$(TOP)_ss.lib,$(VIEWS_DIR)/raw/ports_ss.txt,faster,FAIL $(VIEWS_FASTER_PIN) late clk)
	@$(call expect_optimistic,$(VIEWS_DIR)/$(TOP)_ss.lib,$(VIEWS_DIR)/bad_compare/ports_ss.txt,cut,FAIL cannot read)
	@echo "views-compare-bad: the comparison failed on both damaged inputs, as it must"

expect_optimistic = $(PYTHON) flow/views/compare.py ss $(1) $(2) $(VIEWS_DIR)/bad_compare/compare_$(3).txt \
		> $(VIEWS_DIR)/bad_compare/compare_$(3).log; status=$$?; cat $(VIEWS_DIR)/bad_compare/compare_$(3).log; \
	if [ $$status -eq 0 ]; then echo "views-compare-bad: the comparison passed the $(3) input"; exit 1; fi; \
	grep -q -F '$(4)' $(VIEWS_DIR)/bad_compare/compare_$(3).log \
		|| { echo "views-compare-bad: the $(3) input failed for another reason"; exit 1; }
