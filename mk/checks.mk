include tools/sim.mk

CHECK_DIR ?= build/checks
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v $(BUILD)/routed.v $(BUILD)/cts.v) $(BUILD)/placed.v)
CHECK_DEF ?= $(firstword $(wildcard $(BUILD)/final.def $(BUILD)/routed.def $(BUILD)/cts.def) $(BUILD)/placed.def)
CHECK_SPEF ?= $(wildcard $(basename $(CHECK_DEF)).spef)
CHECK_RTL ?= $(RTL_FILES)
RESET_NETLIST ?= $(BUILD)/synth.v
MACRO_MODELS := $(wildcard macros/*.sv)
ALL_CELL_LEFS := $(LEF_LIST) $(wildcard $(LEF_DIR)/asap7sc7p5t_28_SL_1x_*.lef)

# exit 0 and a verdict line
verdict = status=$$(cat $(1).status 2>/dev/null); grep -v -E '^\[(INFO|WARNING) (ODB|STA-1212)' $(1) | tail -$(3); \
	test "$$status" = 0 && grep -q -E '^$(2)' $(1) || { echo "$@: failed (exit $$status), log in $(1)"; exit 1; }

.PHONY: check-scan check-clocks check-cells check-reset-x check-own

check-scan:
	@rm -rf $(CHECK_DIR)/scan && mkdir -p $(CHECK_DIR)/scan
	@echo "scan chains of $(CHECK_NETLIST)"
	$(PYTHON) checks/scan_shift.py $(CHECK_NETLIST) $(CHECK_DIR)/scan
	$(SIM_MODELS) $(CHECK_NETLIST) $(CHECK_DIR)/scan $(CELL_MODEL_DIR) $(MACRO_MODELS)
	$(SIMULATE_GATES) -f $(CHECK_DIR)/scan/files.f checks/scan_shift.sv +incdir+$(CHECK_DIR)/scan \
		--top scan_shift_tb > $(CHECK_DIR)/scan/sim.log 2>&1; echo $$? > $(CHECK_DIR)/scan/sim.log.status
	@$(call verdict,$(CHECK_DIR)/scan/sim.log,SCAN PASS,19)

check-clocks:
	@mkdir -p $(CHECK_DIR)
	@echo "clock tree of $(CHECK_DEF)"
	DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) EXTRACTED=$(CHECK_DIR)/clocks.spef SDC=constraints/func.sdc \
		$(MEASURE_CLOCKS) checks/clock_tree.tcl > $(CHECK_DIR)/clocks.log 2>&1; echo $$? > $(CHECK_DIR)/clocks.log.status
	@$(call verdict,$(CHECK_DIR)/clocks.log,CLOCKS (PASS|NOT JUDGED),16)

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
	@failed=""; for check in check-scan check-clocks check-cells check-reset-x; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "check-own: failed:$$failed"; exit 1; fi; echo "check-own: no check failed"
