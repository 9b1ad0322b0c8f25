# OpenROAD-flow-scripts settings for tmu on ASAP7

export TMU_HOME := $(abspath $(dir $(DESIGN_CONFIG))..)
export TMU_FLOW = $(TMU_HOME)/flow

export PLATFORM = asap7
export DESIGN_NAME = tmu
export DESIGN_NICKNAME = tmu

# Sources
export VERILOG_FILES ?= $(TMU_HOME)/rtl/tmu_pkg.sv \
  $(filter-out $(TMU_HOME)/rtl/tmu_pkg.sv,$(sort $(wildcard $(TMU_HOME)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TMU_HOME)/constraints/tmu.sdc
# The flow drops SDC_FILE after synthesis; the tree step reads the SDC again.
export TMU_SDC = $(SDC_FILE)

# Macros
MACROS = fakeram7_64x28 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Corners
# Synthesis maps at the slow corner. Repair sees both corners, each with the
# macros' only (typical) view.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The first Vt gives the flops and the clock buffers. Above 20,000 cells the
# stock adder map and ABC pre-pass gave slow arithmetic at this period.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(TMU_FLOW)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 889

# Layout stages
include $(TMU_FLOW)/layout.mk
