# release 1.4 babbler_vlc_lp_mtu: release 1.3 with the MTU resetting to 1,200 bytes, built from the patches
# in eco/lp_mtu on a copy of the derivative's sources and made on release 1.3's routed layout with its
# spare cells, in metal only

MTU := $(TOP)_lp_mtu
MTU_SRC := build/$(MTU)_src
MTU_PATCHES := $(sort $(wildcard eco/lp_mtu/*.patch))
MTU_INPUTS := eco/lp_mtu/design.py $(MTU_PATCHES) $(wildcard rtl/*.sv rtl/lp/*.sv model/*.py tb/*.sv macros/*.sv) \
	design_lp.json
MTU_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(MTU_SRC)/design.json"))["files"]))')

.PHONY: mtu-sources

# patch fails on any hunk that needs fuzz or does not apply, and leaves no reject files
$(MTU_SRC)/patched: $(MTU_INPUTS)
	rm -rf $(MTU_SRC)
	mkdir -p $(MTU_SRC)/tests $(MTU_SRC)/logs
	cp -r rtl model tb macros $(MTU_SRC)/
	cp -r tests/cases $(MTU_SRC)/tests/
	rm -rf $(MTU_SRC)/model/__pycache__
	@for patch in $(MTU_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - -d $(MTU_SRC) < $$patch \
			|| { echo "mtu-sources: $$patch does not apply cleanly"; exit 1; }; \
	done
	$(PYTHON) eco/lp_mtu/design.py design_lp.json $(MTU_SRC) $(MTU_SRC)/design.json
	touch $@

mtu-sources: $(MTU_SRC)/patched

# bench of release 1.4: the mtu_reset case from the patched model, the patched bench's runs of the MTU
# reset value and the released runs that touch registers and resets, and the locked bench with its misses
MTU_BENCH_DIR := build/mtu_bench
MTU_CASES := $(MTU_SRC)/tests/cases
MTU_BENCH := $(MTU_SRC)/tb/babbler_vlc_tb.sv
MTU_NEW_RUNS := mtu_reset_value mtu_core_reset mtu_core_reset_apply mtu_sys_reset mtu_both_resets
MTU_RELEASED_RUNS := regs core_reset sys_reset mtu_edges narrow boundary status_clear
MTU_LOCKED_RUNS = $(patsubst +test=%,%,$(shell $(PYTHON) -c \
	'import json; print(" ".join(json.load(open("design_lp.json"))["bench"]["plusargs"]))'))
MTU_RELEASED_NETLIST = $(LP_BUILD)/final.v
MTU_BENCH_NETLIST ?= build/$(MTU)/final.v
MTU_RTL_SIM = $(SIMULATE) $(MTU_RTL_FILES) $(MACRO_MODELS)
MTU_RELEASED_RTL_SIM = $(SIMULATE) $(LP_RTL_FILES) $(MACRO_MODELS)

# How each new run must end on a block whose MTU still resets to 1,400. The snapshot run reads no reset
# value, so it must pass there.
MTU_OLD_mtu_reset_value := BENCH FAIL MTU in the first cycle after register port reset: expected 000004b0, got 00000578
MTU_OLD_mtu_core_reset := BENCH FAIL slice of picture 0 closed late, .*\(MTU 1200\)
MTU_OLD_mtu_core_reset_apply := BENCH PASS
MTU_OLD_mtu_sys_reset := $(MTU_OLD_mtu_reset_value)
MTU_OLD_mtu_both_resets := $(MTU_OLD_mtu_reset_value)

# the locked bench expects 1,400 after a register port reset, and nothing else may fail
MTU_LOCKED_regs := BENCH FAIL MTU reset value: register 0004 expected 00000578, got 000004b0
MTU_LOCKED_sys_reset := BENCH FAIL MTU after register port reset: register 0004 expected 00000578, got 000004b0
MTU_LOCKED_core_reset := BENCH FAIL MTU after register port reset in test mode: register 0004 expected 00000578, got 000004b0

.PHONY: mtu-vectors mtu-bench mtu-bench-locked mtu-bench-netlist mtu-bench-bad mtu-bench-ci

$(MTU_CASES)/mtu_reset/nal.hex: $(MTU_SRC)/patched
	cd $(MTU_SRC) && $(PYTHON) model/make_cases.py mtu_reset

mtu-vectors: $(MTU_CASES)/mtu_reset/nal.hex

# runs $(2) of bench $(3) with simulator and design $(1) and plusargs $(5), logs in $(4); a run passes with
# exit 0 and BENCH PASS as its last line, and a line for each run goes to $(4)/results.txt
define mtu_runs
	@rm -rf $(4) && mkdir -p $(4)
	@failed=""; for test in $(2); do \
		log=$(4)/$$test.log; start=$$(date +%s%N); \
		$(1) $(3) --top babbler_vlc_tb +test=$$test $(5) > $$log 2>&1; status=$$?; \
		if [ $$status = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=passed; \
		else verdict=failed; failed="$$failed $$test"; fi; \
		tenths=$$((($$(date +%s%N) - start) / 100000000)); \
		echo "$$test $$verdict, exit $$status, $$((tenths / 10)).$$((tenths % 10)) s: $$(grep -m1 -E '^BENCH (PASS|FAIL)' $$log)" \
			| tee -a $(4)/results.txt; done; \
	test -z "$$failed" || { echo "$@: failed:$$failed, logs in $(4)"; exit 1; }
endef

# as mtu_runs with plusargs $(6), but run X must end as MTU_$(5)_X gives: BENCH PASS, or the start of its
# first BENCH FAIL line as an extended expression; a run without an entry must pass
define mtu_expect
	@rm -rf $(4) && mkdir -p $(4)
	@wrong=""; $(foreach test,$(2),expected_$(test)='$(MTU_$(5)_$(test))';) \
	for test in $(2); do \
		log=$(4)/$$test.log; start=$$(date +%s%N); \
		$(1) $(3) --top babbler_vlc_tb +test=$$test $(6) > $$log 2>&1; status=$$?; \
		eval expected=\"\$$expected_$$test\"; \
		line=$$(grep -m1 -E '^BENCH (PASS|FAIL)' $$log); \
		if [ "$$expected" = "BENCH PASS" ]; then \
			[ $$status = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && verdict="passed, as expected" || verdict=wrong; \
		elif [ -z "$$expected" ]; then \
			[ $$status = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && verdict=passed || verdict=wrong; \
		else \
			[ $$status != 0 ] && echo "$$line" | grep -q -E "^$$expected" && verdict="failed, as expected" || verdict=wrong; \
		fi; \
		[ "$$verdict" = wrong ] && wrong="$$wrong $$test"; \
		tenths=$$((($$(date +%s%N) - start) / 100000000)); \
		echo "$$test $$verdict, exit $$status, $$((tenths / 10)).$$((tenths % 10)) s: $$line" | tee -a $(4)/results.txt; done; \
	test -z "$$wrong" || { echo "$@: not as expected:$$wrong, logs in $(4)"; exit 1; }
endef

# the kit's cell models and the SRAM models for a netlist
define mtu_gate_models
	@test -f $(1) || { echo "$@: $(1) missing"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)
	$(SIM_MODELS) $(1) $(2) $(CELL_MODEL_DIR) $(MACRO_MODELS)
endef

mtu-bench: $(MTU_CASES)/mtu_reset/nal.hex
	$(call mtu_runs,$(MTU_RTL_SIM),$(MTU_NEW_RUNS) $(MTU_RELEASED_RUNS),$(MTU_BENCH),$(MTU_BENCH_DIR)/rtl,+cases=$(MTU_CASES))

mtu-bench-locked: $(MTU_SRC)/patched
	$(call mtu_expect,$(MTU_RTL_SIM),$(MTU_LOCKED_RUNS),tb/babbler_vlc_tb.sv,$(MTU_BENCH_DIR)/locked,LOCKED,)

mtu-bench-netlist: $(MTU_CASES)/mtu_reset/nal.hex
	$(call mtu_gate_models,$(MTU_BENCH_NETLIST),$(MTU_BENCH_DIR)/netlist/models)
	$(call mtu_runs,$(SIMULATE_GATES) -f $(MTU_BENCH_DIR)/netlist/models/files.f,$(MTU_NEW_RUNS),$(MTU_BENCH),$(MTU_BENCH_DIR)/netlist/runs,+cases=$(MTU_CASES))

mtu-bench-bad: $(MTU_CASES)/mtu_reset/nal.hex
	$(call mtu_gate_models,$(MTU_RELEASED_NETLIST),$(MTU_BENCH_DIR)/bad/models)
	$(call mtu_expect,$(SIMULATE_GATES) -f $(MTU_BENCH_DIR)/bad/models/files.f,$(MTU_NEW_RUNS),$(MTU_BENCH),$(MTU_BENCH_DIR)/bad/runs,OLD,+cases=$(MTU_CASES))

# new runs on the patched RTL, then on the derivative's own RTL, where they must miss as on its netlist
mtu-bench-ci: $(MTU_CASES)/mtu_reset/nal.hex
	$(call mtu_runs,$(MTU_RTL_SIM),$(MTU_NEW_RUNS),$(MTU_BENCH),$(MTU_BENCH_DIR)/ci,+cases=$(MTU_CASES))
	$(call mtu_expect,$(MTU_RELEASED_RTL_SIM),$(MTU_NEW_RUNS),$(MTU_BENCH),$(MTU_BENCH_DIR)/ci_released,OLD,+cases=$(MTU_CASES))

# The sustained run at the reset value: the workload case written again with an MTU of 1,200 and run
# on the patched RTL with no MTU written, for the figure mb_window_cycles at the new default.
MTU_WINDOW_DIR := $(MTU_BENCH_DIR)/window
.PHONY: mtu-bench-window
mtu-bench-window: $(MTU_SRC)/patched
	rm -rf $(MTU_WINDOW_DIR) && mkdir -p $(MTU_WINDOW_DIR)/cases
	cp -r $(MTU_SRC)/model $(MTU_WINDOW_DIR)/
	sed -i "s/Case('workload', 40, 4, 1400,/Case('workload', 40, 4, 1200,/" $(MTU_WINDOW_DIR)/model/make_cases.py
	@grep -q "Case('workload', 40, 4, 1200," $(MTU_WINDOW_DIR)/model/make_cases.py \
		|| { echo "mtu-bench-window: no workload case to change"; exit 1; }
	cd $(MTU_WINDOW_DIR) && $(PYTHON) model/make_cases.py workload --out cases > make_cases.log 2>&1 \
		|| { cat make_cases.log; exit 1; }
	@grep -q '^mtu 1200$$' $(MTU_WINDOW_DIR)/cases/workload/config.txt
	$(call mtu_runs,$(MTU_RTL_SIM),workload,$(MTU_BENCH),$(MTU_WINDOW_DIR)/runs,+cases=$(MTU_WINDOW_DIR)/cases)
	@grep -h -E '^(test|FIGURE|stats)' $(MTU_WINDOW_DIR)/runs/workload.log
