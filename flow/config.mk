# pnc synthesis settings for OpenROAD-flow-scripts

export DESIGN_NAME = pnc
export DESIGN_NICKNAME = pnc
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(PNC_RTL_FILES)
export VERILOG_TOP_PARAMS = $(PNC_TOP_PARAMS)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PNC_ROOT)/constraints/pnc_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941.18

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Library corner and flavours
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Hierarchy
# Every module is kept, however small, so that lanes and wrappers keep their instance names.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Arithmetic mapping
# The kit's full-adder map and ABC's pre-mapping pass both lose timing on the multipliers.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
