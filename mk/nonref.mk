# release 1.1 non-reference P pictures, built from eco/nonref patches on a copy of the released sources

NONREF_DIR := build/babbler_vlc_nonref
NONREF_PATCHES := $(sort $(wildcard eco/nonref/*.patch))
NONREF_INPUTS := eco/nonref/design.py $(NONREF_PATCHES) $(RTL_FILES) $(wildcard model/*.py) $(wildcard tb/*.sv) $(wildcard macros/*.sv) \
	design.json
NONREF_MACROS = $(wildcard macros/*.sv)
NONREF_BENCH_FILES ?= tb/babbler_vlc_tb.sv
# every run of the released bench, and the non-reference one once the bench patch lets header byte 0x01 pass
NONREF_TESTS ?= workload syntax levels mtu_edges stale wide narrow boundary stress core_reset sys_reset regs status_clear \
	$(if $(wildcard eco/nonref/tb.patch),nonref)
NONREF_RELEASED_CASES := $(filter-out README.rst,$(notdir $(wildcard tests/cases/*)))

.PHONY: nonref-sources nonref-selftest nonref-vectors nonref-check-vectors nonref-lint nonref-lint-bad nonref-bench \
	nonref-bench-bad nonref-bench-kind7-bad nonref-bench-edges-bad nonref-header-check nonref-header-check-bad nonref-conformance nonref-conformance-bad nonref-synth \
	nonref-synth-released nonref-paths

# patch fails on any hunk that needs fuzz or does not apply, and leaves no reject files
$(NONREF_DIR)/patched: $(NONREF_INPUTS)
	@test -f eco/nonref/rtl.patch && test -f eco/nonref/model.patch \
		|| { echo "nonref-sources: eco/nonref needs rtl.patch and model.patch"; exit 1; }
	rm -rf $(NONREF_DIR)
	mkdir -p $(NONREF_DIR)/tests $(NONREF_DIR)/logs
	cp -r rtl model tb macros design.json $(NONREF_DIR)/
	cp -r tests/cases $(NONREF_DIR)/tests/
	rm -rf $(NONREF_DIR)/model/__pycache__
	@for patch in $(NONREF_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - -d $(NONREF_DIR) < $$patch \
			|| { echo "nonref-sources: $$patch does not apply cleanly"; exit 1; }; \
	done
	$(PYTHON) eco/nonref/design.py $(NONREF_DIR)/design.json $(NONREF_DIR) $(NONREF_DIR)/design_root.json
	touch $@

nonref-sources: $(NONREF_DIR)/patched

nonref-selftest: $(NONREF_DIR)/patched
	cd $(NONREF_DIR) && $(PYTHON) model/selftest.py

# the non-reference case from the patched model
$(NONREF_DIR)/tests/cases/nonref/nal.hex: $(NONREF_DIR)/patched
	cd $(NONREF_DIR) && $(PYTHON) model/make_cases.py nonref

nonref-vectors: $(NONREF_DIR)/tests/cases/nonref/nal.hex

# the patched model must still write every released case exactly
nonref-check-vectors: $(NONREF_DIR)/patched
	rm -rf $(NONREF_DIR)/vectors
	cd $(NONREF_DIR) && $(PYTHON) model/make_cases.py $(NONREF_RELEASED_CASES) --out vectors
	diff -r -q tests/cases $(NONREF_DIR)/vectors --exclude README.rst
	@echo "nonref-check-vectors: $(words $(NONREF_RELEASED_CASES)) released cases unchanged"

# the simulator elaborates the patched block and runs it without a clock
nonref-lint: $(NONREF_DIR)/patched
	cd $(NONREF_DIR) && $(SIMULATE) $(RTL_FILES) $(NONREF_MACROS) --top $(TOP) > logs/lint.log 2>&1 \
		|| { tail -20 logs/lint.log; echo "nonref-lint: the patched RTL does not compile"; exit 1; }
	@echo "nonref-lint: the patched RTL compiles"

# the same on a copy of the NAL writer with one semicolon taken out
nonref-lint-bad: $(NONREF_DIR)/patched
	mkdir -p $(NONREF_DIR)/lint_bad
	sed 's/head_p_slice = head_data\[60 - 2 \* i\];/head_p_slice = head_data[60 - 2 * i]/' \
		$(NONREF_DIR)/rtl/vlc_nal_writer.sv > $(NONREF_DIR)/lint_bad/vlc_nal_writer.sv
	@! cmp -s $(NONREF_DIR)/rtl/vlc_nal_writer.sv $(NONREF_DIR)/lint_bad/vlc_nal_writer.sv \
		|| { echo "nonref-lint-bad: no line to change"; exit 1; }
	@if (cd $(NONREF_DIR) && $(SIMULATE) $(subst rtl/vlc_nal_writer.sv,lint_bad/vlc_nal_writer.sv,$(RTL_FILES)) \
		$(NONREF_MACROS) --top $(TOP) > logs/lint_bad.log 2>&1); then \
		echo "nonref-lint-bad: a NAL writer without a semicolon compiled"; exit 1; fi
	@grep -m1 'vlc_nal_writer.sv' $(NONREF_DIR)/logs/lint_bad.log \
		|| { echo "nonref-lint-bad: failed for another reason"; exit 1; }
	@echo "nonref-lint-bad: the broken copy does not compile, as it must"

nonref-bench: $(NONREF_DIR)/tests/cases/nonref/nal.hex
	@for test in $(NONREF_TESTS); do \
		log=logs/bench_$$test.log; \
		(cd $(NONREF_DIR) && $(SIMULATE) $(RTL_FILES) $(NONREF_MACROS) $(NONREF_BENCH_FILES) --top babbler_vlc_tb \
			+test=$$test > $$log 2>&1); status=$$?; \
		if [ $$status != 0 ] || [ "$$(tail -n 1 $(NONREF_DIR)/$$log)" != "BENCH PASS" ]; then \
			grep -m1 'BENCH FAIL' $(NONREF_DIR)/$$log; \
			echo "nonref-bench: $$test failed (exit $$status), log in $(NONREF_DIR)/$$log"; exit 1; fi; \
		echo "nonref-bench: $$test passed"; done

# the released RTL must fail the non-reference case
nonref-bench-bad: $(NONREF_DIR)/tests/cases/nonref/nal.hex
	@if (cd $(NONREF_DIR) && $(SIMULATE) $(addprefix $(CURDIR)/,$(RTL_FILES)) $(NONREF_MACROS) $(NONREF_BENCH_FILES) \
		--top babbler_vlc_tb +test=nonref > logs/bench_released.log 2>&1); then \
		echo "nonref-bench-bad: the released RTL passed the non-reference case"; exit 1; fi
	@grep -m1 'BENCH FAIL' $(NONREF_DIR)/logs/bench_released.log \
		|| { echo "nonref-bench-bad: failed for another reason"; exit 1; }
	@echo "nonref-bench-bad: the released RTL fails the non-reference case, as it must"

# a copy of the patched ingress that takes a record with mb_kind 7 as any other must fail the regs run
nonref-bench-kind7-bad: $(NONREF_DIR)/tests/cases/nonref/nal.hex
	mkdir -p $(NONREF_DIR)/kind7_bad
	sed 's/end else if (head_mb_kind == 3.d7) begin/end else if (1'"'"'b0) begin/' \
		$(NONREF_DIR)/rtl/vlc_ingress.sv > $(NONREF_DIR)/kind7_bad/vlc_ingress.sv
	@! cmp -s $(NONREF_DIR)/rtl/vlc_ingress.sv $(NONREF_DIR)/kind7_bad/vlc_ingress.sv \
		|| { echo "nonref-bench-kind7-bad: no line to change"; exit 1; }
	@if (cd $(NONREF_DIR) && $(SIMULATE) $(subst rtl/vlc_ingress.sv,kind7_bad/vlc_ingress.sv,$(RTL_FILES)) \
		$(NONREF_MACROS) $(NONREF_BENCH_FILES) --top babbler_vlc_tb +test=regs > logs/bench_kind7_bad.log 2>&1); then \
		echo "nonref-bench-kind7-bad: an ingress that ignores mb_kind 7 passed"; exit 1; fi
	@grep -m1 'BENCH FAIL.*mb_kind 7' $(NONREF_DIR)/logs/bench_kind7_bad.log \
		|| { grep -m1 'BENCH FAIL' $(NONREF_DIR)/logs/bench_kind7_bad.log; echo "nonref-bench-kind7-bad: failed for another reason"; exit 1; }
	@echo "nonref-bench-kind7-bad: the changed ingress fails the mb_kind 7 check, as it must"

# copies of the patched packer with one slice-size fault each must fail the nonref run at the picture
# that holds the edge: an MTU read without bit 0 (picture 11, P(6) = MTU 513), a commit at P(n) = MTU + 1
# (picture 12), and a bound that takes an empty accumulator for a full word (picture 13, B = 4,096)
define nonref_edge_bad
	mkdir -p $(NONREF_DIR)/edge_bad_$(1)
	sed $(NONREF_EDGE_$(1)) $(NONREF_DIR)/rtl/vlc_packer.sv > $(NONREF_DIR)/edge_bad_$(1)/vlc_packer.sv
	@! cmp -s $(NONREF_DIR)/rtl/vlc_packer.sv $(NONREF_DIR)/edge_bad_$(1)/vlc_packer.sv \
		|| { echo "nonref-bench-edges-bad: no line to change for $(1)"; exit 1; }
	@if (cd $(NONREF_DIR) && $(SIMULATE) $(subst rtl/vlc_packer.sv,edge_bad_$(1)/vlc_packer.sv,$(RTL_FILES)) \
		$(NONREF_MACROS) $(NONREF_BENCH_FILES) --top babbler_vlc_tb +test=nonref > logs/bench_edge_bad_$(1).log 2>&1); then \
		echo "nonref-bench-edges-bad: the packer with $(1) passed"; exit 1; fi
	@grep -m1 'BENCH FAIL.*$(2)' $(NONREF_DIR)/logs/bench_edge_bad_$(1).log \
		|| { grep -m1 'BENCH FAIL' $(NONREF_DIR)/logs/bench_edge_bad_$(1).log; \
		echo "nonref-bench-edges-bad: $(1) failed for another reason"; exit 1; }
endef

NONREF_EDGE_even_mtu := "s/size_room <= {3'b000, mtu}/size_room <= {3'b000, mtu[11:1], 1'b0}/"
NONREF_EDGE_mtu_plus_one := "s/size_room <= {3'b000, mtu}/size_room <= {3'b000, mtu} + 15'd1/"
NONREF_EDGE_empty_word := "s/tail_fill = {1'b0, acc_bits} + tail_bits;/tail_fill = {1'b0, acc_bits} + tail_bits + (acc_bits == 6'd0 ? 7'd64 : 7'd0);/; \
	s/{2'b00, slice_words, 3'b000}/{2'b00, slice_words - 10'(acc_bits == 6'd0), 3'b000}/"

nonref-bench-edges-bad: $(NONREF_DIR)/tests/cases/nonref/nal.hex
	$(call nonref_edge_bad,even_mtu,picture 11)
	$(call nonref_edge_bad,mtu_plus_one,picture 12)
	$(call nonref_edge_bad,empty_word,picture 13)
	@echo "nonref-bench-edges-bad: each changed packer fails at its own edge, as it must"

# the NAL writer alone: header byte for every tag and slice_type, first_mb_in_slice with 0 to 16 leading zeros
NONREF_HEADER_CHECK = cd $(NONREF_DIR) && $(SIMULATE) $(1) $(CURDIR)/eco/nonref/nal_header_check.sv --top nal_header_check

nonref-header-check: $(NONREF_DIR)/patched
	$(call NONREF_HEADER_CHECK,rtl/vlc_nal_writer.sv) > logs/header_check.log 2>&1 \
		|| { tail -5 $(NONREF_DIR)/logs/header_check.log; exit 1; }
	@grep -m1 'NAL HEADER CHECK PASS' $(NONREF_DIR)/logs/header_check.log \
		|| { echo "nonref-header-check: no pass line"; exit 1; }

# the same on a NAL writer whose search stops at 15 leading zeros
nonref-header-check-bad: $(NONREF_DIR)/patched
	mkdir -p $(NONREF_DIR)/header_bad
	sed 's/for (int i = 16; i >= 0; i--)/for (int i = 15; i >= 0; i--)/' \
		$(NONREF_DIR)/rtl/vlc_nal_writer.sv > $(NONREF_DIR)/header_bad/vlc_nal_writer.sv
	@! cmp -s $(NONREF_DIR)/rtl/vlc_nal_writer.sv $(NONREF_DIR)/header_bad/vlc_nal_writer.sv \
		|| { echo "nonref-header-check-bad: no line to change"; exit 1; }
	@if ($(call NONREF_HEADER_CHECK,header_bad/vlc_nal_writer.sv) > logs/header_check_bad.log 2>&1); then \
		echo "nonref-header-check-bad: the check passed a writer that misses 16 leading zeros"; exit 1; fi
	@grep -m1 'NAL HEADER CHECK FAIL' $(NONREF_DIR)/logs/header_check_bad.log \
		|| { echo "nonref-header-check-bad: failed for another reason"; exit 1; }
	@echo "nonref-header-check-bad: the check fails on the changed writer, as it must"

nonref-conformance: $(NONREF_DIR)/tests/cases/nonref/nal.hex
	cd $(NONREF_DIR) && $(PYTHON) model/conformance.py --only nonref --out conformance

# a model that writes header byte 0x61 in non-reference pictures must fail in the decoder, since the
# slice headers then lack the dec_ref_pic_marking that nal_ref_idc 3 calls for
NONREF_BAD := $(NONREF_DIR)/bad
nonref-conformance-bad: $(NONREF_DIR)/tests/cases/nonref/nal.hex
	rm -rf $(NONREF_BAD)
	mkdir -p $(NONREF_BAD)/tests/cases
	cp -r $(NONREF_DIR)/model $(NONREF_BAD)/
	cp -r $(NONREF_DIR)/tests/cases/nonref $(NONREF_BAD)/tests/cases/
	sed -i 's/ else 0x01 if self.non_ref else 0x61$$/ else 0x61/' $(NONREF_BAD)/model/slicer.py
	@! cmp -s $(NONREF_DIR)/model/slicer.py $(NONREF_BAD)/model/slicer.py \
		|| { echo "nonref-conformance-bad: no header byte line to change"; exit 1; }
	cd $(NONREF_BAD) && $(PYTHON) model/slicer.py tests/cases/nonref --write tests/cases/nonref
	@if (cd $(NONREF_BAD) && $(PYTHON) model/conformance.py --only nonref --out conformance > conformance.log 2>&1); then \
		echo "nonref-conformance-bad: the decoder took the changed model's stream"; exit 1; fi
	@grep -m2 'decoder' $(NONREF_BAD)/conformance.log \
		|| { cat $(NONREF_BAD)/conformance.log; echo "nonref-conformance-bad: failed for another reason"; exit 1; }
	@echo "nonref-conformance-bad: the decoder rejects the changed model's stream, as it must"

# synthesis of the patched and the released RTL with the same script and threads, for the register and
# cell counts the layout ECO adds
define nonref_synth
	rm -rf $(1)
	mkdir -p $(1)
	printf '$(2)%s\n' $(RTL_FILES) > $(1)/synth.files
	$(SYNTHESIZE) $(TOP) $(LANES) $(1)/synth.files $(1) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	$(CHECK_LOG) synth $(1)/synth.log
	@grep -E '^(cells|registers|area|worst slack)' $(1)/synth.log
endef

nonref-synth: $(NONREF_DIR)/patched
	$(call nonref_synth,build/nonref_synth,$(NONREF_DIR)/)

nonref-synth-released:
	$(call nonref_synth,build/nonref_synth_released,)

# setup slack at the registers the change reaches, on both synthesis netlists (ideal clocks, slow corner)
nonref-paths:
	@for netlist in build/nonref_synth_released build/nonref_synth; do \
		test -f $$netlist/synth.v || { echo "nonref-paths: $$netlist/synth.v missing, run make nonref-synth nonref-synth-released"; exit 1; }; \
		echo "== $$netlist"; \
		NETLIST=$$netlist/synth.v timeout 900 $(OPENROAD) -exit -no_init -no_splash eco/nonref/paths.tcl > $$netlist/paths.rpt 2>&1 \
			|| { tail -20 $$netlist/paths.rpt; exit 1; }; \
		grep -E '^prefix|\(MET\)|\(VIOLATED\)' $$netlist/paths.rpt; done

# Layout ECO of the change on the released layout: a patch from the released netlist and the patched
# synthesis is placed in free sites and routed with every other cell held, then the ECO stage's passes
# run in func, shift and capture, each with the released cells held at the places in patched.places.
# The last pass's database becomes final.*, and final.changes holds the patch, the passes and the
# timing of the start and the end in each mode.
NONREF_START ?= $(BUILD)/final
NONREF_SYNTH := build/nonref_synth
NONREF_LAYOUT := build/babbler_vlc_nonref_layout
NETLIST_PATCH = $(PYTHON) flow/lib/netlist_patch.py
NONREF_LIBS = --liberty $(SLOW_LIBS) $(MACRO_LIBS)
# setup aim of the ECO passes at SS: the release's 48.0 ps less the plan's 10 ps, with 2 ps in hand
NONREF_SETUP_MARGIN ?= 40

nonref_layout_run = STAGE_DIR=$(NONREF_LAYOUT) $(1) $(PNR) flow/$(TOP)/$(2) > $(NONREF_LAYOUT)/$(3).log 2>&1 \
		|| { tail -30 $(NONREF_LAYOUT)/$(3).log; exit 1; }; \
	$(CHECK_LOG) layout $(NONREF_LAYOUT)/$(3).log
nonref_eco_pass = $(call nonref_layout_run,ECO_MODE=$(1) ECO_FROM=$(2) ECO_TO=$(3) \
	ECO_KEEP_PLACES=$(NONREF_LAYOUT)/patched.places ECO_SETUP_MARGIN=$(NONREF_SETUP_MARGIN),eco.tcl,$(3))
nonref_timing = $(call nonref_layout_run,NONREF_STEP=timing NONREF_MODE=$(2) NONREF_DB=$(1) \
	NONREF_RECORD=$(NONREF_LAYOUT)/$(3)_$(2).timing,eco_nonref.tcl,$(3)_$(2)_timing)

.PHONY: nonref-layout nonref-layout-compare nonref-layout-compare-bad nonref-layout-equivalence

nonref-layout:
	@for suffix in odb v spef; do test -f $(NONREF_START).$$suffix \
		|| { echo "nonref-layout: $(NONREF_START).$$suffix missing"; exit 1; }; done
	@test -f $(NONREF_SYNTH)/synth.v || { echo "nonref-layout: run make nonref-synth first"; exit 1; }
	rm -rf $(NONREF_LAYOUT)
	mkdir -p $(NONREF_LAYOUT)
	$(NETLIST_PATCH) patch $(NONREF_START).v $(NONREF_SYNTH)/synth.v $(NONREF_LIBS) --prefix nonref \
		--out $(NONREF_LAYOUT)/patch.txt > $(NONREF_LAYOUT)/patch.log 2>&1 || { cat $(NONREF_LAYOUT)/patch.log; exit 1; }
	@grep -E '^(released|patch|patched)' $(NONREF_LAYOUT)/patch.log
	$(call nonref_timing,$(NONREF_START),func,start)
	$(call nonref_timing,$(NONREF_START),shift,start)
	$(call nonref_timing,$(NONREF_START),capture,start)
	$(call nonref_layout_run,NONREF_STEP=patch NONREF_START=$(NONREF_START) NONREF_PATCH=$(NONREF_LAYOUT)/patch.txt,eco_nonref.tcl,patched)
	$(call nonref_eco_pass,func,patched,eco_func)
	$(call nonref_eco_pass,shift,eco_func,eco_shift)
	$(call nonref_eco_pass,capture,eco_shift,eco_capture)
	for suffix in odb def v spef; do cp $(NONREF_LAYOUT)/eco_capture.$$suffix $(NONREF_LAYOUT)/final.$$suffix; done
	$(call nonref_timing,$(NONREF_LAYOUT)/final,func,final)
	$(call nonref_timing,$(NONREF_LAYOUT)/final,shift,final)
	$(call nonref_timing,$(NONREF_LAYOUT)/final,capture,final)
	{ echo "start $(NONREF_START)"; for mode in func shift capture; do sed 's/^/  /' $(NONREF_LAYOUT)/start_$$mode.timing; done; \
		for pass in patched eco_func eco_shift eco_capture; do cat $(NONREF_LAYOUT)/$$pass.changes; done; \
		echo "final $(NONREF_LAYOUT)/final"; for mode in func shift capture; do sed 's/^/  /' $(NONREF_LAYOUT)/final_$$mode.timing; done; \
		} > $(NONREF_LAYOUT)/final.changes
	@grep -v '^    ' $(NONREF_LAYOUT)/final.changes

# the layout's netlist against the patched synthesis by random simulation, and the released netlist, which must fail
nonref-layout-compare:
	$(NETLIST_PATCH) compare $(NONREF_LAYOUT)/final.v $(NONREF_SYNTH)/synth.v $(NONREF_LIBS) --seed 7

nonref-layout-compare-bad:
	@if $(NETLIST_PATCH) compare $(NONREF_START).v $(NONREF_SYNTH)/synth.v $(NONREF_LIBS) --seed 7 \
		> $(NONREF_LAYOUT)/compare_bad.log 2>&1; then \
		echo "nonref-layout-compare-bad: the released netlist matched the patched synthesis"; exit 1; fi
	@grep -E '^(compare|  )' $(NONREF_LAYOUT)/compare_bad.log
	@grep -q 'differs u_slice_header.sh_bits\[0\]' $(NONREF_LAYOUT)/compare_bad.log \
		|| { echo "nonref-layout-compare-bad: failed for another reason"; exit 1; }
	@echo "nonref-layout-compare-bad: the released netlist differs from the patched synthesis, as it must"

# the proof of the layout's netlist against the patched RTL
nonref-layout-equivalence:
	$(PROVE) $(TOP) $(LANES) $(NONREF_LAYOUT)/final.v $(NONREF_SYNTH)/synth.files $(NONREF_SYNTH)/synth_stages \
		$(NONREF_LAYOUT)/equivalence
