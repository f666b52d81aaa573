# hand-off views of the final layout; VIEWS_FROM=$(BUILD)/routed reads the routed one instead
VIEWS_FROM ?= $(BUILD)/final
VIEWS_DIR ?= build/views
VIEWS_TARGET := make views-update
VIEWS_LEF_TARGET ?= $(VIEWS_TARGET)
VIEW_CORNERS := ss tt ff
VIEW_LIBS_ss := $(SLOW_LIBS)
VIEW_LIBS_tt := $(TT_LIBS)
VIEW_LIBS_ff := $(FAST_LIBS)
VIEW_MODES := func shift capture
# clock and data transitions (ps) at which the models are compared with the block, in pairs
VIEWS_TRANSITIONS ?= 0 0

VIEW_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_TABLES := $(VIEWS_DIR)/$(TOP)_pins.rst $(VIEWS_DIR)/$(TOP)_chains.rst
VIEW_FILES := $(VIEW_LEF) $(VIEW_LIBERTY) $(VIEW_TABLES)
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sdc/$(TOP)_$(mode)_$(corner).sdc))
VIEWS_INPUTS := flow/views/layout.tcl flow/lib/extract.tcl flow/lib/extract_session.tcl flow/views/timing.tcl flow/views/abstract.py flow/views/liberty.py \
	flow/views/chains.py flow/views/compare.py checks/scan_shift.py $(SETUP) tools/tools.mk \
	$(foreach mode,$(VIEW_MODES) views,$(SDC_DIR)/$(mode).sdc) constraints/$(TOP).sdc

# the check's inputs; views-check-bad points them at damaged copies
VIEWS_CHECK_LEF ?= $(VIEW_LEF)
VIEWS_CHECK_LIBS ?= $(VIEW_LIBERTY)
VIEWS_CHECK_LOG ?= $(VIEWS_DIR)/logs/check.log
VIEWS_CHECK = timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -no_splash
CHECK_TIMEOUT ?= 1800

.PHONY: views views-update views-check views-check-bad views-compare views-compare-bad views-sdc-check views-sdc-check-bad

views: $(VIEW_FILES) $(VIEW_SDC)
	@$(MAKE) --no-print-directory views-check
	@$(MAKE) --no-print-directory views-compare
	@$(MAKE) --no-print-directory views-sdc-check
	@$(MAKE) --no-print-directory views-sdc-check-bad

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

# netlist without fillers, raw abstract, M8 straps, one SPEF for every corner
$(VIEWS_DIR)/layout.done: $(VIEWS_DIR)/source.stamp
	rm -rf $(VIEWS_DIR)/raw $(VIEWS_DIR)/sdc $(VIEWS_DIR)/report $(VIEWS_DIR)/*.spef
	mkdir -p $(VIEWS_DIR)/raw $(VIEWS_DIR)/sdc $(VIEWS_DIR)/report $(VIEWS_DIR)/logs
	VIEWS_FROM=$(VIEW_SOURCE) VIEWS_DIR=$(VIEWS_DIR) $(PNR) flow/views/layout.tcl > $(VIEWS_DIR)/logs/layout.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/logs/layout.log; exit 1; }
	for corner in $(VIEW_CORNERS); do ln -f $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP)_$$corner.spef || exit 1; done
	rm $(VIEWS_DIR)/$(TOP).spef
	touch $@

# the constraints of each mode written out flat, one session a mode and corner
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
$(VIEWS_DIR)/sdc/$(TOP)_%.sdc: $(VIEWS_DIR)/layout.done flow/views/modes.tcl
	MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) CORNER_LIBS_LIST="$(VIEW_LIBS_$(call view_corner,$*))" \
		VIEWS_FROM=$(VIEW_SOURCE) VIEWS_DIR=$(VIEWS_DIR) $(PNR) flow/views/modes.tcl > $(VIEWS_DIR)/logs/sdc_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/logs/sdc_$*.log; exit 1; }
	$(CHECK_LOG) layout $(VIEWS_DIR)/logs/sdc_$*.log
	@tail -1 $(VIEWS_DIR)/logs/sdc_$*.log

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

# Each flat constraint file read alone beside the views' netlist with its corner's Liberty, in a folder
# that holds nothing else, the files side by side. A file fails on an error, on a warning while it is
# read, on a source command and on clocks other than clk and sys_clk.
VIEWS_SDC_CHECK_FILES ?= $(VIEW_SDC)
VIEWS_SDC_CHECK_DIR ?= $(VIEWS_DIR)/sdc_read
sdc_corner = $(or $(filter $(VIEW_CORNERS),$(lastword $(subst _, ,$(basename $(notdir $(1)))))),ss)
sdc_log = $(abspath $(VIEWS_SDC_CHECK_DIR))/$(notdir $(basename $(1))).log
views-sdc-check:
	@rm -rf $(VIEWS_SDC_CHECK_DIR) && mkdir -p $(VIEWS_SDC_CHECK_DIR)/empty
	@$(foreach file,$(VIEWS_SDC_CHECK_FILES),$(call sdc_read,$(abspath $(file)),$(call sdc_log,$(file)),$(VIEW_LIBS_$(call sdc_corner,$(file))))) wait
	@status=0; $(foreach file,$(VIEWS_SDC_CHECK_FILES),$(call sdc_verdict,$(abspath $(file)),$(call sdc_log,$(file)))) \
	if [ $$status != 0 ]; then echo "views-sdc-check: a constraint file cannot be read alone"; exit 1; fi; \
	echo "views-sdc-check: $(words $(VIEWS_SDC_CHECK_FILES)) constraint files read alone"

sdc_read = (cd $(VIEWS_SDC_CHECK_DIR)/empty && SDC=$(1) NETLIST=$(abspath $(VIEWS_DIR)/$(TOP).v) TOP=$(TOP) \
	LIBS="$(abspath $(3) $(MACRO_LIBS))" $(VIEWS_CHECK) $(abspath checks/sdc_read.tcl) > $(2) 2>&1; echo $$? > $(2).status) &

sdc_verdict = result=$$(cat $(2).status); warnings=$$(sed -n '/^sdc read: start/,/^sdc read: end/p' $(2) | grep -c -i -E 'warning|error'); \
	sources=$$(grep -c -E '^[[:space:]]*source[[:space:]]' $(1)); \
	if [ "$$result" = 0 ] && [ $$warnings = 0 ] && [ $$sources = 0 ] && grep -q '^sdc read: clocks' $(2); then \
		echo "SDC PASS  $(notdir $(1)): $$(grep '^sdc read: clocks' $(2) | cut -c 11-)"; \
	else echo "SDC FAIL  $(notdir $(1)): exit $$result, $$warnings warnings, $$sources source commands, log in $(2)"; \
		sed -n '/^sdc read: start/,$$p' $(2) | grep -i -E '^SDC FAIL|warning|error' | head -3; status=1; fi;

# the check on a copy of the source constraints of mode func, which read other files and the
# sign-off's procedures; passes only when the check fails on it
views-sdc-check-bad:
	@rm -rf $(VIEWS_DIR)/sdc_bad && mkdir -p $(VIEWS_DIR)/sdc_bad
	cp $(SDC_DIR)/func.sdc $(VIEWS_DIR)/sdc_bad/$(TOP)_func_ss.sdc
	@if $(MAKE) --no-print-directory views-sdc-check VIEWS_SDC_CHECK_FILES=$(VIEWS_DIR)/sdc_bad/$(TOP)_func_ss.sdc \
		VIEWS_SDC_CHECK_DIR=$(VIEWS_DIR)/sdc_bad/read; then \
		echo "views-sdc-check-bad: the check passed the source constraints of mode func"; exit 1; fi
	@grep -q -E '^SDC FAIL|couldn.t read file' $(VIEWS_DIR)/sdc_bad/read/$(TOP)_func_ss.log \
		|| { echo "views-sdc-check-bad: failed for another reason"; exit 1; }
	@echo "views-sdc-check-bad: the check failed on the source constraints of mode func, as it must"
