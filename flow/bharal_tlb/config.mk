# Top build settings

export PLATFORM        = asap7
export DESIGN_NAME     = bharal_tlb
export DESIGN_NICKNAME = bharal_tlb

LEVEL_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)
SLICE_VIEW_STAGE ?= abstract
SLICE_VIEWS  := $(PROJECT_ROOT)/build/tlb_slice/$(SLICE_VIEW_STAGE)

# Sources. The slice is the black box of its abstract's Liberty cell: its RTL is left out because
# the front end would keep the RTL's parameter on each instance, which the cell does not have.
export VERILOG_FILES    = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/bharal_tlb.sdc
export ADDITIONAL_LEFS  = $(SLICE_VIEWS)/tlb_slice.lef
export ADDITIONAL_LIBS  = $(SLICE_VIEWS)/tlb_slice_slow.lib

# The SRAM wrappers in the common sources name the fakeram macros, so the front end needs their
# cells even though only the slice uses them
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS_FAST = $(SLICE_VIEWS)/tlb_slice_fast.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SYNTH_BLACKBOXES = tlb_slice
export ADDITIONAL_GDS   = $(PROJECT_ROOT)/build/tlb_slice/final.gds
export GDS_ALLOW_EMPTY  = fakeram.*

# Constraints mode of every layout stage: jtag leaves the test control register free
export SIGNOFF_MODE = jtag

# Synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export ABC_AREA                = 1
export SYNTH_ARGS              = -noabc

# Floorplan (microns): the slice outline (255 x 85 um) and a 5 um port strip on each side give the
# width; the 30 um south strip, eight channels of 10 um, each below its slice, and eight slices
# give 790 um, and 1 um above the last slice leaves room for the core margin
export DIE_WIDTH    = 265.0
export DIE_HEIGHT   = 791.0
export CORE_MARGIN  = 0.54
export SOUTH_STRIP  = 30.0
export SIDE_STRIP   = 5.0
export CHANNEL      = 10.0
export MACRO_HALO   = 1.0
# Halo of the slices' macro grid, where the core grid's straps stop. At 1 um the top row of each
# channel has a VSS rail without a strap via (make ir-spread on top-route-6: 20.0 mV below slice 1);
# at 0.5 um the via is there. top-route-7 (0.5 um and the clock stage of 1fd55de) stopped in global
# routing on RSZ-0074, but top-route-8b, with both on the slice of slice-route-8, routed globally
# with an overflow of 39 and passed the repair on which top-route-7 had stopped
export PDN_MACRO_HALO = 0.5
# Cut the top row of each channel (flow/bharal_tlb/macros.tcl), the other cure for that rail: with
# the rows cut and the 1 um halo, top-route-8a overflowed by 124 in global routing, against 39
export CHANNEL_TOP_ROW_CUT = 0

# Bumps (scripts/bump_map.tcl) and the M8 and M9 mesh under them (flow/bharal_tlb/pdn_grid.tcl)
export BUMP_PITCH   = 50.0
export BUMP_PAD     = 16.0
export MESH_PITCH   = 10.0
export MESH_WIDTH   = 1.8

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Scan: the top's flops share the slices' scan enable, and the TAP keeps its plain flops
export SCAN_ENABLE  = u_slice0/scan_en
export SCAN_EXCLUDE = u_tap/*
export SCAN_CHAINS  = 4
export SCAN_FIRST_CHAIN   = 64
export SCAN_SYNC_FIRST    = *stage1_q*
# Synthesis names a synchronizer's second stage after the cell's output
export SCAN_SYNC_PAIR     = stage1_q q
# Chains that change clock go from the half-rate ctl_clk into clk
export SCAN_DOMAIN_ORDER  = ctl_clk/rise clk/rise
export SCAN_LOCKUP_RISE   = DLLx1_ASAP7_75t_L
export SCAN_LOCKUP_FALL   = DHLx1_ASAP7_75t_L
export SCAN_LOCKUP_AT_END = 0

# Placement and reports
export PLACE_DENSITY  = 0.60
export PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
export CONGESTION_ITERATIONS = 3

# Clock tree: a trunk up the column, a root for each channel and each slice, balanced with
# delay buffers. The slices' registers lag their pin by the latency that the slice measured.
export CTS_DETACHED_MACROS =
export CTS_MACRO_CLOCK_PIN = clk
export CTS_BUFFERS         = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER     = BUFx12_ASAP7_75t_L
export CTS_BALANCE_TOLERANCE_PS = 14
export CTS_CONTROL_LAG_PS  = 20
export CTS_DELAY_BUFFER    = BUFx4_ASAP7_75t_L
# Leaf nets wider than this (half-perimeter of their sinks) are split into groups
export CTS_LEAF_SPAN_UM    = 40
export CTS_SLICE_LATENCY_FILE = $(SLICE_VIEWS)/tlb_slice_latency.txt

# Repair margins (ps)
export SETUP_MARGIN_PS = 10
export HOLD_MARGIN_PS  = 8

# Port registers (flow/bharal_tlb/port_registers.tcl, repair and ECO stages): delay buffers of
# about PORT_DELAY_STEP_PS each ahead of a port register clocked more than the port-skew limit (5%
# of the period) less PORT_SKEW_MARGIN_PS before the mean
export PORT_SKEW_PS        = 47.15
export PORT_SKEW_MARGIN_PS = 10
export PORT_DELAY_STEP_PS  = 20

# The core clock's inputs are held this much earlier while hold is repaired, in the repair, global
# route and ECO stages (flow/bharal_tlb/input_hold.tcl): the reference register of a session with
# both corners stood 21.2 ps later than sign-off's at SS on top-route-6; the rest is the hold margin
export INPUT_HOLD_PS = 30

# ECO on the routed top (ps): Vt swaps until setup has ECO_MARGIN_PS, delay cells until hold has
# ECO_HOLD_MARGIN_PS
export ECO_MARGIN_PS       = 6
export ECO_HOLD_MARGIN_PS  = 10

# Routing. The stock global router leaves M7 over the slices unused and overflows M3 there,
# while the CUGR router takes the column's through wires to M7.
export GRT_USE_CUGR       = 1
# Global-route capacity taken off each layer. With 0.25 on every layer the placed top of
# top-trial-5 overflowed by 26 in CUGR, with these by none, and 40 detoured nets fell to 23.
export GRT_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.1 M7 0.1
# Global-route guides that leave their pins' box by more than this count as a detour
export GRT_DETOUR_LIMIT_UM = 20
# Each detoured net is given a corridor this much wider than its pins' box on every layer
export GRT_CORRIDOR_UM     = 3
# Detailed-route passes at most: the layout goes on to sign-off with what is left after them. On
# the grid built before placement the first pass left about 9,000 markers (top-trial-6) against
# 70,419 on top-route-4, whose third pass ended at 725.
export DROUTE_END_ITER    = 6
