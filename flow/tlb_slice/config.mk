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
export ADDITIONAL_LIBS_FAST = $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# Constraints mode of every layout stage: test controls free, functional clock
export SIGNOFF_MODE = flow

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
export SCAN_FIRST_CHAIN   = 0
export SCAN_SYNC_FIRST    = *stage1_q*
export SCAN_SYNC_PAIR     = stage1_q stage2_q
export SCAN_LOCKUP_RISE   = DLLx1_ASAP7_75t_L
export SCAN_LOCKUP_FALL   = DHLx1_ASAP7_75t_L
export SCAN_LOCKUP_AT_END = 0

# Placement and reports
export PLACE_DENSITY  = 0.60
export PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
export CONGESTION_ITERATIONS = 10

# Clock tree
export CTS_DETACHED_MACROS =
export CTS_MACRO_CLOCK_PIN = clk
export CTS_BUFFERS         = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER     = BUFx12_ASAP7_75t_L
# Leaf nets wider than this (half-perimeter of their sinks) are split into groups
export CTS_LEAF_SPAN_UM    = 40

# Repair margins (ps). Hold inside a partition reads a few ps worse in flat timing.
export SETUP_MARGIN_PS = 10
export HOLD_MARGIN_PS  = 8
# Buffer that feeds clock-gate enables from an input port's first buffer
export ENABLE_FEED_BUFFER = BUFx12f_ASAP7_75t_L

# ECO on the routed slice: Vt swaps until setup and hold have this margin (ps), and the leaf
# buffers of clock nets whose register pins see more slew than this at SS (ps) to SLVT
export ECO_MARGIN_PS      = 6
export ECO_CLOCK_SLEW_PS  = 80

# Routing
export ROUTING_ADJUSTMENT = 0.25
export GRT_USE_CUGR       = 0
