# mask layers of the metal-only ECO against release 1.3's

MASKS_FROM ?= build/babbler_vlc_lp/babbler_vlc.gds
MASKS_TO ?= build/babbler_vlc_lp_mtu/babbler_vlc.gds
MASKS_DIR ?= build/mtu_checks
MASKS_THREADS ?= 4
MASKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASKS_BAD_DIR := $(MASKS_DIR)/masks_bad
MASKS_BAD_BASE ?= 7/0
MASKS_BAD_BASE_NAME ?= Gate drawing
MASKS_BAD_METAL ?= 20/0
MASKS_BAD_METAL_NAME ?= M2 drawing
MASKS_BAD_DROP ?= 90/2
MASKS_BAD_DROP_NAME ?= M9 label

masks = $(MASKS_PYTHON) eco/lp_mtu/masks.py compare $(1) $(2) $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--threads $(MASKS_THREADS) > $(3) 2>&1; echo $$? > $(3).status
masks_alter = $(MASKS_PYTHON) eco/lp_mtu/masks.py alter $(MASKS_FROM) $(MASKS_BAD_DIR)/$(1).gds $(2)

.PHONY: mtu-masks mtu-masks-bad

mtu-masks:
	@mkdir -p $(MASKS_DIR)
	@$(call masks,$(MASKS_FROM),$(MASKS_TO),$(MASKS_DIR)/masks.txt)
	@cat $(MASKS_DIR)/masks.txt
	@test "$$(cat $(MASKS_DIR)/masks.txt.status)" = 0 && grep -q '^MASKS PASS' $(MASKS_DIR)/masks.txt

# a gate shape added must fail on that layer alone, an M2 shape moved must pass with M2 changed, and a
# layer dropped must fail as missing
mtu-masks-bad:
	@rm -rf $(MASKS_BAD_DIR) && mkdir -p $(MASKS_BAD_DIR)
	$(call masks_alter,base,$(MASKS_BAD_BASE) --add)
	$(call masks_alter,metal,$(MASKS_BAD_METAL) --move 0.01)
	$(call masks_alter,dropped,$(MASKS_BAD_DROP) --drop)
	@for copy in base metal dropped; do \
		echo "comparing with $$copy.gds"; \
		$(call masks,$(MASKS_FROM),$(MASKS_BAD_DIR)/$$copy.gds,$(MASKS_BAD_DIR)/$$copy.txt); \
	done
	@grep -H -E '^(masks: [0-9]|MASKS)' $(MASKS_BAD_DIR)/base.txt $(MASKS_BAD_DIR)/metal.txt $(MASKS_BAD_DIR)/dropped.txt
	@if [ "$$(cat $(MASKS_BAD_DIR)/base.txt.status)" = 1 ] \
		&& grep -q '^MASKS FAIL  base layer $(MASKS_BAD_BASE) $(MASKS_BAD_BASE_NAME) changed within' $(MASKS_BAD_DIR)/base.txt \
		&& [ "$$(grep -c '^MASKS FAIL' $(MASKS_BAD_DIR)/base.txt)" = 1 ] \
		&& [ "$$(cat $(MASKS_BAD_DIR)/metal.txt.status)" = 0 ] \
		&& grep -qxF 'MASKS PASS  no base layer changed; metal layers changed: $(MASKS_BAD_METAL) $(MASKS_BAD_METAL_NAME)' \
			$(MASKS_BAD_DIR)/metal.txt \
		&& [ "$$(cat $(MASKS_BAD_DIR)/dropped.txt.status)" = 1 ] \
		&& grep -qxF 'MASKS FAIL  layer $(MASKS_BAD_DROP) $(MASKS_BAD_DROP_NAME) is only in the from layout' \
			$(MASKS_BAD_DIR)/dropped.txt \
		&& [ "$$(grep -c '^MASKS FAIL' $(MASKS_BAD_DIR)/dropped.txt)" = 1 ]; then \
		echo "mtu-masks-bad: the comparison failed on $(MASKS_BAD_BASE_NAME) and on the dropped $(MASKS_BAD_DROP_NAME), and passed with $(MASKS_BAD_METAL_NAME) changed, as it must"; \
	else echo "mtu-masks-bad: the comparison did not behave as it must, reports in $(MASKS_BAD_DIR)"; exit 1; fi
	@rm -f $(MASKS_BAD_DIR)/*.gds
