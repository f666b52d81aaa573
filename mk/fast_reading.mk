# the released layout timed at the fast grade's period, failing ends sorted by cause
FAST_READING_DEF ?= $(BUILD)/final.def
FAST_READING_SPEF ?= $(BUILD)/final.spef
FAST_READING_SDC ?= constraints/$(TOP)_fast/func.sdc
FAST_READING_CORNERS ?= slow fast
FAST_READING_DIR ?= build/$(TOP)_fast_reading
FAST_READING_MARGIN ?= 50
FAST_READING_OUTPUTS := setup_ends.tsv setup_worst.rpt hold_ends.tsv hold_worst.rpt clock.txt summary.txt

.PHONY: fast-reading

fast-reading:
	@test -f $(FAST_READING_DEF) -a -f $(FAST_READING_SPEF) \
		|| { echo "fast-reading: $(FAST_READING_DEF) or $(FAST_READING_SPEF) is missing"; exit 1; }
	rm -rf $(FAST_READING_DIR)
	mkdir -p $(FAST_READING_DIR)
	DEF=$(FAST_READING_DEF) SPEF=$(FAST_READING_SPEF) SDC=$(FAST_READING_SDC) CORNERS="$(FAST_READING_CORNERS)" \
		SLACK_MAX=$(FAST_READING_MARGIN) OUT_DIR=$(FAST_READING_DIR) $(PNR) flow/$(TOP)_fast/reading.tcl \
		> $(FAST_READING_DIR)/reading.log 2>&1 \
		|| { tail -30 $(FAST_READING_DIR)/reading.log; exit 1; }
	$(CHECK_LOG) layout $(FAST_READING_DIR)/reading.log
	@for name in $(FAST_READING_OUTPUTS); do test -s $(FAST_READING_DIR)/$$name \
		|| { echo "fast-reading: $(FAST_READING_DIR)/$$name was not written"; exit 1; }; done
	$(PYTHON) flow/$(TOP)_fast/classes.py $(FAST_READING_DIR)/setup_ends.tsv $(FAST_READING_DIR)/classes.rst \
		--margin $(FAST_READING_MARGIN)
	@test -s $(FAST_READING_DIR)/classes.rst || { echo "fast-reading: no class table"; exit 1; }
	@cat $(FAST_READING_DIR)/summary.txt $(FAST_READING_DIR)/classes.rst
