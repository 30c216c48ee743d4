# ORFS synthesis of the engine partition

export DESIGN_NAME = rxa_engine
export DESIGN_NICKNAME = rxa_engine
export PLATFORM = asap7
export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/rxa_engine_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Rule tables
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Slow corner, LVT flops and clock buffers, without the stock adder map
# The flow's ABC pass maps for delay after Yosys's own optimisation, which meets the period at this size.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
