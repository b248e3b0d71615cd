# ccm_port synthesis settings for ORFS

export PLATFORM         = asap7
export DESIGN_NAME      = ccm_port
export DESIGN_NICKNAME  = ccm_port
export PROJECT_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Sources
export SYNTH_HDL_FRONTEND = slang
PORT_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/port/*_pkg.sv)) \
            $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/port/*.sv)))
COMMON_RTL ?= $(filter-out %/ccm_sram_64x256.sv %/ccm_sram_256x64.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)))
export VERILOG_FILES = $(COMMON_RTL) $(PORT_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ccm_port.func.sdc

# Libraries: LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# Synthesis
export SYNTH_HIERARCHICAL     = 1
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 888
export SYNTH_MEMORY_MAX_BITS  = 16384
