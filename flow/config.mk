# DESIGN
export PLATFORM         = asap7
export DESIGN_NAME      = bse
export DESIGN_NICKNAME  = bse

BSE_ROOT               := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES   ?= $(sort $(wildcard $(BSE_ROOT)/rtl/*.sv))
export SDC_FILE         = $(BSE_ROOT)/constraints/bse_func.sdc

BSE_MACROS              = fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS  = $(foreach m,$(BSE_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(BSE_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# SYNTHESIS
# LVT first, so that flip-flops and clock buffers are LVT. The stock adder map
# and the default ABC pre-pass leave the multipliers short of 1 ns at SS.
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT
export SYNTH_HDL_FRONTEND  = slang
# Unpacked register arrays become one register per word before synthesis,
# so that their flip-flops keep the RTL's names (see the script).
export SYNTH_CANONICALIZE_TCL = $(BSE_ROOT)/flow/scripts/synth_canonicalize.tcl
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc
export ABC_AREA            = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SKIP_REPORT_METRICS = 1

# Passed on make's command line, because the platform overwrites it. DFFHQx4
# has no scan twin, so flip-flops must map to DFFHQN.
BSE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# TIMING VIEWS
BSE_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
BSE_VT_TAGS = L R SL
export BSE_SLOW_LIBS = $(foreach vt,$(BSE_VT_TAGS), \
  $(BSE_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(BSE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(BSE_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(BSE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(BSE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(ADDITIONAL_LIBS)
export BSE_DONT_USE

# HIERARCHY
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
