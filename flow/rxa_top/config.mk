# ORFS synthesis of the top level, with the engine as a black box

export DESIGN_NAME = rxa_top
export DESIGN_NICKNAME = rxa_top
export PLATFORM = asap7
export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/rxa_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_BLACKBOXES = rxa_engine

# Payload banks and flow-table ways
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Slow corner, LVT flops and clock buffers, without the stock adder map
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
