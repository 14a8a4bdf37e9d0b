# Synthesis settings shared by every level

export PLATFORM = asap7
PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES := $(shell python3 $(PROJECT_ROOT)/flow/scripts/rtl_files.py $(RTL_DIR) $(DESIGN_NAME))
export SDC_FILE = $(FLOW_SDC)

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/scripts/synth.tcl

# Map at the slow corner, LVT only; repair may later pick SLVT
export CORNER = WC
export ASAP7_USE_VT = LVT
export ABC_CLOCK_PERIOD_IN_PS = 941

# Leave adders to ABC, whose mapping is faster than the full-adder cells here
export ADDER_MAP_FILE =

# Clock gates, from the RVT sequential library
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
