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

# spares that the metal-only ECO of release 1.4 took, held against its list of them
MTU_SPARES_DEF ?= build/babbler_vlc_lp_mtu/final.def
MTU_SPARES_USED ?= build/babbler_vlc_lp_mtu/spares_used.txt
MTU_SPARES_FROM ?= build/babbler_vlc_lp/final.def
MTU_SPARES_DIR ?= build/mtu_checks/spares
# spare, input and the net it is moved to: one left out of the list, one listed; and a cell that is no spare
MTU_SPARES_LOOSE ?= spare_u_header_g0_nor2x1_0 A _001684_
MTU_SPARES_TAKEN ?= spare_u_header_g0_invx2_1 A _002738_
MTU_SPARES_STRAY ?= _131852_

# a copy of DEF $(1) as $(2) with a spare's pin taken off its tie net and put on another, $(3) naming all three
define move_spare_pin
	awk -v pin='( $(word 1,$(3)) $(word 2,$(3)) )' -v net='$(word 3,$(3))' ' \
		/^NETS/ { inside = 1 } /^END NETS/ { inside = 0 } \
		inside && (at = index($$0, pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin)); moved++ } \
		inside && $$1 == "-" && $$2 == net { sub(" " net " ", " " net " " pin " "); added++ } \
		{ print } \
		END { if (moved != 1 || added != 1) { print "no single " pin " or net " net > "/dev/stderr"; exit 1 } }' $(1) > $(2)
endef

.PHONY: mtu-check-spares mtu-check-spares-bad

mtu-check-spares:
	$(call spare_check,$(MTU_SPARES_DEF)) --used $(MTU_SPARES_USED)

# On a copy of release 1.3's layout with two spares moved off their ties, the check must fail on the one
# that the list leaves out, pass when the list names both, and fail on a listed cell that is no spare.
mtu-check-spares-bad:
	@rm -rf $(MTU_SPARES_DIR) && mkdir -p $(MTU_SPARES_DIR)
	$(call move_spare_pin,$(MTU_SPARES_FROM),$(MTU_SPARES_DIR)/loose.def,$(MTU_SPARES_LOOSE))
	$(call move_spare_pin,$(MTU_SPARES_DIR)/loose.def,$(MTU_SPARES_DIR)/moved.def,$(MTU_SPARES_TAKEN))
	@rm $(MTU_SPARES_DIR)/loose.def
	@printf '%s\n' $(word 1,$(MTU_SPARES_TAKEN)) > $(MTU_SPARES_DIR)/unlisted.txt
	@printf '%s\n' $(word 1,$(MTU_SPARES_TAKEN)) $(word 1,$(MTU_SPARES_LOOSE)) > $(MTU_SPARES_DIR)/listed.txt
	@printf '%s\n' $(word 1,$(MTU_SPARES_TAKEN)) $(word 1,$(MTU_SPARES_LOOSE)) $(MTU_SPARES_STRAY) > $(MTU_SPARES_DIR)/stray.txt
	@for list in unlisted listed stray; do \
		$(call spare_check,$(MTU_SPARES_DIR)/moved.def) --used $(MTU_SPARES_DIR)/$$list.txt \
			> $(MTU_SPARES_DIR)/$$list.log 2>&1; echo $$? > $(MTU_SPARES_DIR)/$$list.log.status; \
	done
	@grep 'SPARES' $(MTU_SPARES_DIR)/unlisted.log $(MTU_SPARES_DIR)/listed.log $(MTU_SPARES_DIR)/stray.log
	@if [ "$$(cat $(MTU_SPARES_DIR)/unlisted.log.status)" = 1 ] \
		&& grep -q '^SPARES FAIL  1 pins of spares not in the used list wrongly connected, such as $(word 1,$(MTU_SPARES_LOOSE))/$(word 2,$(MTU_SPARES_LOOSE)) not on its group' \
			$(MTU_SPARES_DIR)/unlisted.log \
		&& [ "$$(grep -c '^SPARES FAIL' $(MTU_SPARES_DIR)/unlisted.log)" = 1 ] \
		&& [ "$$(cat $(MTU_SPARES_DIR)/listed.log.status)" = 0 ] \
		&& grep -q '^SPARES PASS .*; 2 used as listed' $(MTU_SPARES_DIR)/listed.log \
		&& [ "$$(cat $(MTU_SPARES_DIR)/stray.log.status)" = 1 ] \
		&& grep -q '^SPARES FAIL  1 names in the used list are not spares, such as $(MTU_SPARES_STRAY) ' $(MTU_SPARES_DIR)/stray.log \
		&& [ "$$(grep -c '^SPARES FAIL' $(MTU_SPARES_DIR)/stray.log)" = 1 ]; then \
		echo "mtu-check-spares-bad: the check failed on $(word 1,$(MTU_SPARES_LOOSE)) left out of the list and on $(MTU_SPARES_STRAY) listed, and passed with both spares listed, as it must"; \
	else echo "mtu-check-spares-bad: the check did not behave as it must, logs in $(MTU_SPARES_DIR)"; exit 1; fi
	@rm $(MTU_SPARES_DIR)/moved.def
