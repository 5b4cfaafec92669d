# Slice build settings

export PLATFORM        = asap7
export DESIGN_NAME     = tlb_slice
export DESIGN_NICKNAME = tlb_slice

LEVEL_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)

# Sources
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/slice/*.sv))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/tlb_slice.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export ABC_AREA                = 1
export SYNTH_ARGS              = -noabc

# Floorplan (microns)
export DIE_WIDTH     = 255.0
export DIE_HEIGHT    = 85.0
export CORE_MARGIN   = 0.54
export TARGET_UTILIZATION    = 54
export UTILIZATION_TOLERANCE = 2

# Macro placement (microns)
export MACRO_HALO     = 2.0
export INPUT_COLUMN   = 11.0
export DESC_CHANNEL   = 12.0
export BANK_CHANNEL   = 8.32
export RESULT_COLUMN  = 14.0

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
export POWER_PIN_LAYER       = M6

# Scan
export SCAN_ENABLE  = scan_en
export SCAN_EXCLUDE =
export SCAN_CHAINS  = 8

# Placement and reports
export PLACE_DENSITY  = 0.60
export PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
export CONGESTION_ITERATIONS = 10
