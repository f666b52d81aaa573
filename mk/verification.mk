# reference model, vectors, conformance, bench and protocol models

CASES_DIR := tests/cases
MODEL_SOURCES := $(wildcard model/*.py)

.PHONY: vectors check-vectors conformance selftest bench bench-signoff bench-monitor bench-monitor-bad model signoff

selftest:
	$(PYTHON) model/selftest.py

vectors:
	$(PYTHON) model/make_cases.py --out $(CASES_DIR)

# the committed vectors must be what the model writes now
check-vectors:
	rm -rf build/vectors
	$(PYTHON) model/make_cases.py --out build/vectors
	diff -r -q $(CASES_DIR) build/vectors --exclude README.rst

conformance:
	$(PYTHON) model/conformance.py --out build/conformance

bench-signoff:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

# The STATUS sweep with the register block monitor bound in, which the sign-off's bench may not hold.
# The bad run uses a copy of the register block in which the clear wins, and passes only if the bench fails.
MONITOR_DIR := build/monitor
MONITOR_TESTS := status_clear regs
bench-monitor:
	@mkdir -p $(MONITOR_DIR)
	@for test in $(MONITOR_TESTS); do \
		$(SIMULATE) $(RTL_FILES) $(MACRO_MODELS) tb/babbler_vlc_tb.sv tb/status_check.sv --top babbler_vlc_tb \
			+test=$$test > $(MONITOR_DIR)/$$test.log 2>&1; status=$$?; \
		grep -E '^stats: sweep' $(MONITOR_DIR)/$$test.log; \
		if [ $$status != 0 ] || ! grep -q '^BENCH PASS' $(MONITOR_DIR)/$$test.log \
			|| ! grep -q -E 'sweep .* [1-9][0-9]* coincidences seen in the register block' $(MONITOR_DIR)/$$test.log; then \
			echo "bench-monitor: $$test failed (exit $$status), log in $(MONITOR_DIR)/$$test.log"; exit 1; fi; \
		echo "bench-monitor: $$test passed"; done

bench-monitor-bad:
	@mkdir -p $(MONITOR_DIR)/bad
	sed 's/status <= (status \& ~status_clear) | status_set;/status <= (status | status_set) \& ~status_clear;/' \
		rtl/vlc_regs.sv > $(MONITOR_DIR)/bad/vlc_regs.sv
	@! cmp -s rtl/vlc_regs.sv $(MONITOR_DIR)/bad/vlc_regs.sv || { echo "bench-monitor-bad: no STATUS update to change"; exit 1; }
	@if $(SIMULATE) $(subst rtl/vlc_regs.sv,$(MONITOR_DIR)/bad/vlc_regs.sv,$(RTL_FILES)) $(MACRO_MODELS) \
		tb/babbler_vlc_tb.sv tb/status_check.sv --top babbler_vlc_tb +test=status_clear > $(MONITOR_DIR)/bad/sim.log 2>&1; then \
		echo "bench-monitor-bad: the bench passed a register block in which the clear wins"; exit 1; fi
	@grep -m1 'BENCH FAIL' $(MONITOR_DIR)/bad/sim.log || { echo "bench-monitor-bad: failed for another reason"; exit 1; }
	@echo "bench-monitor-bad: the bench failed on the changed register block, as it must"

model:
	sh model/murphi/run.sh build/murphi

# Every stage from the RTL to the GDS and the views of release 1.0.1, the ECO nonref on that layout with
# its GDS and views, the speed grade and the power derivative with theirs, and the ECO lp_mtu on the
# derivative's layout; then the whole sign-offs, two side by side on seven cores each, the two releases
# first, the speed grade and the derivative next and the ECO alone last, and the own checks of the five
# layouts. SIGNOFF_FLAGS=--record renews every configuration's rows of runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES_$(TOP) ?= 0-6
SIGNOFF_CORES_$(TOP)_nonref ?= 7-13
SIGNOFF_CORES_$(TOP)_fast ?= 0-6
SIGNOFF_CORES_$(TOP)_lp ?= 7-13
SIGNOFF_THREADS_$(TOP) ?= 7
SIGNOFF_THREADS_$(TOP)_nonref ?= 7
SIGNOFF_THREADS_$(TOP)_fast ?= 7
SIGNOFF_THREADS_$(TOP)_lp ?= 7
SIGNOFF_CORES_$(TOP)_lp_mtu ?= 0-13
SIGNOFF_THREADS_$(TOP)_lp_mtu ?= 14
SIGNOFF_CONFIGS := $(TOP) $(TOP)_nonref $(TOP)_fast $(TOP)_lp $(TOP)_lp_mtu

# two side by side peaked at 45.6 GB of the machine's 47 GB, so never three
SIGNOFF_FIRST := $(TOP) $(TOP)_nonref
SIGNOFF_SECOND := $(TOP)_fast $(TOP)_lp
SIGNOFF_THIRD := $(TOP)_lp_mtu

SIGNOFF_CHECKS_$(TOP) := check-own
SIGNOFF_CHECKS_$(TOP)_nonref := check-own-nonref
SIGNOFF_CHECKS_$(TOP)_fast := fast-check-own
SIGNOFF_CHECKS_$(TOP)_lp := lp-check-own
SIGNOFF_CHECKS_$(TOP)_lp_mtu := mtu-checks

# started a minute apart, so that two do not read the layout at the same time
define signoff_start
taskset -c $(SIGNOFF_CORES_$(1)) $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_THREADS_$(1)) $(SIGNOFF_FLAGS) \
	> build/logs/signoff_$(1).log 2>&1 & pids="$$pids $$!"; sleep 60;
endef

signoff: $(BUILD)/$(TOP).gds
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory nonref-build
	$(MAKE) --no-print-directory fast-gds fast-views
	$(MAKE) --no-print-directory lp-gds lp-views
	$(MAKE) --no-print-directory mtu-build
	@mkdir -p build/logs
	@status=0; echo "signoff: $(foreach config,$(SIGNOFF_CONFIGS),$(config) on cores $(SIGNOFF_CORES_$(config)),)" \
		"logs in build/logs"; \
	pids=""; $(foreach config,$(SIGNOFF_FIRST),$(call signoff_start,$(config))) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	pids=""; $(foreach config,$(SIGNOFF_SECOND),$(call signoff_start,$(config))) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	pids=""; $(foreach config,$(SIGNOFF_THIRD),$(call signoff_start,$(config))) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do log=build/logs/signoff_$$config.log; grep -E '^(FAIL|OPEN|ERROR) ' $$log; tail -n 1 $$log; \
		tail -n 1 $$log | grep -q '^SIGNOFF PASS' || status=1; done; \
	case "$(SIGNOFF_FLAGS)" in *--record*) for config in $(SIGNOFF_CONFIGS); do \
		grep -q "^$$config," runs/signoff.csv || { echo "signoff: runs/signoff.csv has no rows of $$config"; status=1; }; \
		done;; esac; \
	for check in $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_CHECKS_$(config))); do \
		$(MAKE) --no-print-directory $$check || status=1; done; \
	if [ $$status != 0 ]; then echo "signoff: a sign-off or an own check failed"; exit 1; fi
