ACCESS_DIR := build/access
ACCESS_TEST ?= workload
ACCESS_COUNTER ?= tb/access_count.sv
BENCH_FILES ?= $(or $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null),tb/babbler_vlc_tb.sv)

.PHONY: bench-access

# chip enable cycles of every SRAM over one bench run, the counter as a second top level
bench-access:
	@mkdir -p $(ACCESS_DIR)
	@rm -f $(ACCESS_DIR)/access.txt
	@$(SIMULATE) $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) $(ACCESS_COUNTER) +test=$(ACCESS_TEST) \
		> $(ACCESS_DIR)/sim.log 2>&1; status=$$?; \
	if [ $$status != 0 ] || ! grep -q '^BENCH PASS' $(ACCESS_DIR)/sim.log || grep -q 'BENCH FAIL' $(ACCESS_DIR)/sim.log; then \
		echo "bench-access: the $(ACCESS_TEST) run failed (exit $$status), log in $(ACCESS_DIR)/sim.log"; exit 1; fi; \
	grep '^ACCESS ' $(ACCESS_DIR)/sim.log > $(ACCESS_DIR)/access.new; \
	if [ ! -s $(ACCESS_DIR)/access.new ]; then rm -f $(ACCESS_DIR)/access.new; \
		echo "bench-access: no ACCESS line in $(ACCESS_DIR)/sim.log"; exit 1; fi; \
	mv $(ACCESS_DIR)/access.new $(ACCESS_DIR)/access.txt; cat $(ACCESS_DIR)/access.txt; \
	echo "bench-access: $(ACCESS_TEST) passed, counts in $(ACCESS_DIR)/access.txt"
