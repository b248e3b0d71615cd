# ccm_top synthesis settings for ORFS

export PLATFORM         = asap7
export DESIGN_NAME      = ccm_top
export DESIGN_NICKNAME  = ccm_top
export PROJECT_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Sources. ccm_port comes in as the hardened partition's Liberty view, which
# makes it a black box with an area.
export SYNTH_HDL_FRONTEND = slang
TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
COMMON_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))
export VERILOG_FILES   = $(COMMON_RTL) $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ccm_top.func.sdc

# SRAM macros and the partition, from their Liberty views
PORT_VIEWS ?= $(PROJECT_ROOT)/build/ccm_port/placed_views
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PORT_VIEWS)/ccm_port_slow.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PORT_VIEWS)/ccm_port.lef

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
# Register arrays become flops before the memory pass can widen them, so
# that each flop keeps its element's name (see the script)
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/ccm_top/synth_canonicalize.tcl
