# reference model, vectors, conformance, bench and protocol models

CASES_DIR := tests/cases
MODEL_SOURCES := $(wildcard model/*.py)

.PHONY: vectors check-vectors conformance selftest bench bench-signoff model signoff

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

model:
	sh model/murphi/run.sh build/murphi

# every stage from the RTL to the GDS, the views, the whole sign-off and the own checks;
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/$(TOP).gds
	$(MAKE) --no-print-directory views
	@status=0; $(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-own || status=1; \
	if [ $$status != 0 ]; then echo "signoff: the sign-off or an own check failed"; exit 1; fi
