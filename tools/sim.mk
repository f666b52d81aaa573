POPPY ?= poppy
CHECK_TIMEOUT ?= 1800
CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell

# four-state, specify blocks off
SIMULATE = timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads 4
SIMULATE_GATES = $(SIMULATE) -nospecify
SIM_MODELS = $(PYTHON) tools/sim_models.py

MEASURE_CLOCKS = timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -no_splash
