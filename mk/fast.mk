# speed grade babbler_vlc_fast: the block's flow at 1,101.6 MHz with its own constraints and settings

FAST := $(TOP)_fast
FAST_BUILD := build/$(FAST)
FAST_VTS ?= L R SL
FAST_FLOW = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) SDC_DIR=constraints/$(FAST) \
	FLOW_SETTINGS=$(wildcard flow/$(FAST)/settings.tcl) VTS="$(FAST_VTS)"

.PHONY: fast-synth fast-place fast-cts fast-groute fast-route fast-eco fast-gds fast-check-own

fast-synth fast-place fast-cts fast-groute fast-route fast-eco fast-gds:
	$(FAST_FLOW) $(patsubst fast-%,%,$@)

fast-check-own:
	$(FAST_FLOW) check-own CHECK_DIR=build/checks_fast
