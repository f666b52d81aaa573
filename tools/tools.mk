# tool commands and kit files, included by the top-level Makefile

THREADS ?= 6
GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# threshold voltages the flow may use, as the kit names them (L, R, SL); LVT first because the first
# file sets the units and the flops
VTS ?= L R

# slow corner
SLOW_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
# fast corner, for the clock tree and the stages after it
FAST_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz)
# typical corner, for the block's timing views only
TT_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz)
MACRO_MASTERS := fakeram7_64x256 fakeram7_128x64 fakeram_256x64
MACRO_LIBS := $(foreach m,$(MACRO_MASTERS),$(LIB_DIR)/$(m).lib)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACRO_MASTERS),$(LEF_DIR)/$(m).lef)
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# DFFHQx4 has no scan twin, and the scan flops come in only at the swap after the floorplan
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDF* DHL* DLL*

export PLATFORM_DIR LIB_DIR THREADS
export SLOW_LIBS_LIST := $(SLOW_LIBS)
export FAST_LIBS_LIST := $(FAST_LIBS)
export TT_LIBS_LIST := $(TT_LIBS)
export MACRO_LIBS_LIST := $(MACRO_LIBS)
export LEF_LIST := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
export DONT_USE_LIST := $(DONT_USE)

SYNTHESIZE = $(GATESYN) tools/synth.tcl
PNR = $(LAYPNR) -exit -no_init
SNAPSHOT = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash

# extraction in a session of the extractor that sign-off runs, where a configuration asks for it
export EXTRACT_SESSION := timeout 1800 $(OPENROAD) -exit -no_init -no_splash -threads 1

MERGE_GDS = $(or $(PYTHON_EXE),python3)

CHECK_LOG = tools/check_log.sh
CHECK_FLOORPLAN = $(OPENROAD) -exit -no_init -no_splash
PROVE = tools/eqcheck.sh
