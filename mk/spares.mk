# spare groups of a placed layout, and the check shown failing on copies without them

SPARES_DEF ?= $(BUILD)/placed.def
SPARE_SHARE ?= 0.01
SPARES_DIR ?= $(CHECK_DIR)/spares
# the smallest unit, whose one group no other lies beside
SPARES_BAD_UNIT ?= u_sys_rst_sync

spare_check = $(PYTHON) checks/spare_check.py $(1) $(LEF_LIST) --share $(SPARE_SHARE)

# a copy of the DEF without the spare components whose names start with $(2)
define drop_spares
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		!(inside && $$1 == "-" && index($$2, "$(2)") == 1)' $(SPARES_DEF) > $(1)
endef

.PHONY: check-spares check-spares-bad

check-spares:
	$(call spare_check,$(SPARES_DEF))

# without any spare the count must fail; without one unit's groups, the spread must fail on that unit alone
check-spares-bad:
	@rm -rf $(SPARES_DIR) && mkdir -p $(SPARES_DIR)
	$(call drop_spares,$(SPARES_DIR)/none.def,spare_)
	$(call drop_spares,$(SPARES_DIR)/unit.def,spare_$(SPARES_BAD_UNIT)_g)
	-$(call spare_check,$(SPARES_DIR)/none.def) > $(SPARES_DIR)/none.log 2>&1; echo $$? > $(SPARES_DIR)/none.log.status
	-$(call spare_check,$(SPARES_DIR)/unit.def) > $(SPARES_DIR)/unit.log 2>&1; echo $$? > $(SPARES_DIR)/unit.log.status
	@grep 'SPARES' $(SPARES_DIR)/none.log $(SPARES_DIR)/unit.log
	@if [ "$$(cat $(SPARES_DIR)/none.log.status)" = 1 ] && grep -q '^SPARES FAIL  count 0 outside' $(SPARES_DIR)/none.log \
		&& [ "$$(cat $(SPARES_DIR)/unit.log.status)" = 1 ] \
		&& grep -qxF 'SPARES FAIL  no group in the region of 1 of 16 units: $(SPARES_BAD_UNIT)' $(SPARES_DIR)/unit.log \
		&& [ "$$(grep -c '^SPARES FAIL' $(SPARES_DIR)/unit.log)" = 1 ]; then \
		echo "check-spares-bad: the check failed on the count without spares and on $(SPARES_BAD_UNIT) without its groups, as it must"; \
	else echo "check-spares-bad: the check did not fail as it must, logs in $(SPARES_DIR)"; exit 1; fi
