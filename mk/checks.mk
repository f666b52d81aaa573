include tools/sim.mk

CHECK_DIR ?= build/checks
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v $(BUILD)/routed.v $(BUILD)/cts.v) $(BUILD)/placed.v)
CHECK_DEF ?= $(firstword $(wildcard $(BUILD)/final.def $(BUILD)/routed.def $(BUILD)/cts.def) $(BUILD)/placed.def)
CHECK_SPEF ?= $(wildcard $(basename $(CHECK_DEF)).spef)
CHECK_RTL ?= $(RTL_FILES)
RESET_NETLIST ?= $(BUILD)/synth.v
MACRO_MODELS := $(wildcard macros/*.sv)
CAPTURE_LIBS ?= $(TT_LIBS) $(MACRO_LIBS)
ALL_CELL_LEFS := $(LEF_LIST) $(wildcard $(LEF_DIR)/asap7sc7p5t_28_SL_1x_*.lef)

# exit 0 and a verdict line
verdict = status=$$(cat $(1).status 2>/dev/null); grep -v -E '^\[(INFO|WARNING) (ODB|STA-1212)' $(1) | tail -$(3); \
	test "$$status" = 0 && grep -q -E '^$(2)' $(1) || { echo "$@: failed (exit $$status), log in $(1)"; exit 1; }

.PHONY: check-scan check-scan-bad check-clocks check-clocks-bad check-cells check-reset-x check-own

# chains, expected capture and simulation in folder $(1), with options $(2) for the capture script
define scan_run
	@rm -rf $(1) && mkdir -p $(1)
	@echo "scan chains of $(CHECK_NETLIST)"
	$(PYTHON) checks/scan_shift.py $(CHECK_NETLIST) $(1)
	$(PYTHON) checks/scan_capture.py $(2) $(CHECK_NETLIST) $(1) $(CAPTURE_LIBS)
	$(SIM_MODELS) $(CHECK_NETLIST) $(1) $(CELL_MODEL_DIR) $(MACRO_MODELS)
	$(SIMULATE_GATES) -f $(1)/files.f checks/scan_shift.sv +incdir+$(1) \
		--top scan_shift_tb > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.log.status
endef

check-scan:
	$(call scan_run,$(CHECK_DIR)/scan,)
	@$(call verdict,$(CHECK_DIR)/scan/sim.log,SCAN PASS,21)

# must fail on exactly the register whose expected bit is inverted
check-scan-bad:
	$(call scan_run,$(CHECK_DIR)/scan_bad,--invert-one)
	@register=$$(cat $(CHECK_DIR)/scan_bad/inverted.txt); log=$(CHECK_DIR)/scan_bad/sim.log; \
	grep -E '^(capture|CAPTURE|SCAN)|SCAN FAIL' $$log; \
	if [ "$$(cat $$log.status)" != 0 ] && grep -q 'SCAN FAIL' $$log && grep -qF "capture $$register " $$log \
		&& grep -q '^CAPTURE clk .* 1 wrong;' $$log && grep -q '^CAPTURE sys_clk PASS' $$log; then \
		echo "check-scan-bad: capture failed on $$register alone, as it must"; \
	else echo "check-scan-bad: the capture did not fail on $$register alone, log in $$log"; exit 1; fi

# a placed layout may have ideal clocks, any later one must have its tree
CLOCK_TREE_REQUIRED ?= $(if $(filter placed.def,$(notdir $(CHECK_DEF))),0,1)
CLOCKS_VERDICT := $(if $(filter 0,$(CLOCK_TREE_REQUIRED)),CLOCKS (PASS|NOT JUDGED),CLOCKS PASS)

check-clocks:
	@mkdir -p $(CHECK_DIR)
	@echo "clock tree of $(CHECK_DEF)"
	DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) EXTRACTED=$(CHECK_DIR)/clocks.spef SDC=$(SDC_DIR)/func.sdc CLOCK_REGISTERS="$(CLOCK_REGISTERS)" \
		CLOCK_TREE_REQUIRED=$(CLOCK_TREE_REQUIRED) $(MEASURE_CLOCKS) checks/clock_tree.tcl > $(CHECK_DIR)/clocks.log 2>&1; \
		echo $$? > $(CHECK_DIR)/clocks.log.status
	@$(call verdict,$(CHECK_DIR)/clocks.log,$(CLOCKS_VERDICT),16)

# The check on a copy of a layout after the tree in which every sys_clk sink hangs on the port net;
# passes only when the check fails for want of a tree.
CLOCKS_BAD_DIR := $(CHECK_DIR)/clocks_bad
check-clocks-bad:
	@test "$(CLOCK_TREE_REQUIRED)" = 1 || { echo "check-clocks-bad: $(CHECK_DEF) is a placed layout"; exit 1; }
	@rm -rf $(CLOCKS_BAD_DIR) && mkdir -p $(CLOCKS_BAD_DIR)
	DEF=$(CHECK_DEF) SDC=$(SDC_DIR)/func.sdc CLOCK=sys_clk BAD_DEF=$(CLOCKS_BAD_DIR)/$(notdir $(CHECK_DEF)) \
		$(MEASURE_CLOCKS) checks/clock_port_net.tcl > $(CLOCKS_BAD_DIR)/rewire.log 2>&1 \
		|| { tail -5 $(CLOCKS_BAD_DIR)/rewire.log; echo "check-clocks-bad: no copy written"; exit 1; }
	@grep '^moved' $(CLOCKS_BAD_DIR)/rewire.log
	@if $(MAKE) --no-print-directory check-clocks CHECK_DEF=$(CLOCKS_BAD_DIR)/$(notdir $(CHECK_DEF)) CHECK_SPEF= \
		CHECK_DIR=$(CLOCKS_BAD_DIR) CLOCK_TREE_REQUIRED=1 CLOCK_REGISTERS=; then \
		echo "check-clocks-bad: the check passed a layout whose sys_clk sinks hang on the port net"; exit 1; fi
	@grep -q '^CLOCKS FAIL  no clock tree on a layout after clock-tree synthesis: sys_clk' $(CLOCKS_BAD_DIR)/clocks.log \
		|| { echo "check-clocks-bad: failed for another reason, log in $(CLOCKS_BAD_DIR)/clocks.log"; exit 1; }
	@echo "check-clocks-bad: the check failed on the layout without a sys_clk tree, as it must"

check-cells:
	$(PYTHON) checks/cells.py $(CHECK_DEF) $(ALL_CELL_LEFS)

# RTL, then RESET_NETLIST if set
check-reset-x:
	@rm -rf $(CHECK_DIR)/reset_x && mkdir -p $(CHECK_DIR)/reset_x
	@echo "reset from x: RTL"
	$(SIMULATE) $(CHECK_RTL) $(MACRO_MODELS) checks/reset_x.sv --top reset_x_tb > $(CHECK_DIR)/reset_x/rtl.log 2>&1; \
		echo $$? > $(CHECK_DIR)/reset_x/rtl.log.status
	-@$(call verdict,$(CHECK_DIR)/reset_x/rtl.log,RESET-X PASS,6) && touch $(CHECK_DIR)/reset_x/rtl.pass
ifneq ($(RESET_NETLIST),)
	@echo "reset from x: $(RESET_NETLIST)"
	$(SIM_MODELS) $(RESET_NETLIST) $(CHECK_DIR)/reset_x $(CELL_MODEL_DIR) $(MACRO_MODELS) && \
	$(SIMULATE_GATES) -f $(CHECK_DIR)/reset_x/files.f checks/reset_x.sv --top reset_x_tb \
		> $(CHECK_DIR)/reset_x/netlist.log 2>&1; echo $$? > $(CHECK_DIR)/reset_x/netlist.log.status
	-@$(call verdict,$(CHECK_DIR)/reset_x/netlist.log,RESET-X PASS,6) && touch $(CHECK_DIR)/reset_x/netlist.pass
endif
	@test -f $(CHECK_DIR)/reset_x/rtl.pass $(if $(RESET_NETLIST),-a -f $(CHECK_DIR)/reset_x/netlist.pass) \
		|| { echo "check-reset-x: failed"; exit 1; }

check-own:
	@failed=""; for check in check-scan check-clocks $(if $(filter 1,$(CLOCK_TREE_REQUIRED)),check-clocks-bad) check-cells \
		check-reset-x; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "check-own: failed:$$failed"; exit 1; fi; echo "check-own: no check failed"
