# Project sign-off checks

CHECK_OUT     := build/checks
CHECK_THREADS ?= 4
CHECK_LEVELS  := tlb_slice bharal_tlb

# Set to 1 while the layout is not built: the database checks read the placed databases, and flat
# timing reads netlists written from them, with ideal clocks and without parasitics unless given
CHECK_DEV ?= 0

# Slow and fast corners of the kit, in the Vt flavors that synthesis uses
CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_corner_libs = $(foreach vt,R L SL, \
  $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

# The fakeram macros have only a typical view, read at every corner
CHECK_MACRO_LIBS := $(CHECK_LIB_DIR)/fakeram7_64x256.lib $(CHECK_LIB_DIR)/fakeram_256x64.lib

# Flat timing inputs, from the sign-off runs of both levels
CHECK_DEV_OUT        := $(CHECK_OUT)/dev
FLAT_SIGNOFF         ?= build/signoff
ifeq ($(CHECK_DEV),1)
FLAT_SLICE_NETLIST   ?= $(CHECK_DEV_OUT)/tlb_slice.v
FLAT_TOP_NETLIST     ?= $(CHECK_DEV_OUT)/bharal_tlb.v
FLAT_SLICE_SPEF_SLOW ?=
FLAT_SLICE_SPEF_FAST ?=
FLAT_TOP_SPEF_SLOW   ?=
FLAT_TOP_SPEF_FAST   ?=
else
FLAT_SLICE_NETLIST   ?= $(FLAT_SIGNOFF)/tlb_slice/layout/final.v
FLAT_TOP_NETLIST     ?= $(FLAT_SIGNOFF)/bharal_tlb/layout/final.v
FLAT_SLICE_SPEF_SLOW ?= $(FLAT_SIGNOFF)/tlb_slice/parasitics/SS.spef
FLAT_SLICE_SPEF_FAST ?= $(FLAT_SIGNOFF)/tlb_slice/parasitics/FF.spef
FLAT_TOP_SPEF_SLOW   ?= $(FLAT_SIGNOFF)/bharal_tlb/parasitics/SS.spef
FLAT_TOP_SPEF_FAST   ?= $(FLAT_SIGNOFF)/bharal_tlb/parasitics/FF.spef
endif
FLAT_LIBS_SLOW ?= $(call check_corner_libs,SS) $(CHECK_MACRO_LIBS)
FLAT_LIBS_FAST ?= $(call check_corner_libs,FF) $(CHECK_MACRO_LIBS)
FLAT_SDC       ?= constraints/bharal_tlb.sdc
FLAT_SLICES    ?= u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7
FLAT_MODES     ?= func bist shift capture jtag
FLAT_CORNERS   ?= slow fast
FLAT_PATHS     ?= 5
FLAT_EDIT      ?=
FLAT_RUN_DIR   ?= $(CHECK_OUT)/flat

# Cells that have no logic and so no Liberty view
FLAT_PHYSICAL_CELLS ?= TAPCELL_* FILLER* DECAP*

# Database checks, on the final layout of each level
ifeq ($(CHECK_DEV),1)
CHECK_DB_tlb_slice  ?= build/tlb_slice/dplace.odb
CHECK_DB_bharal_tlb ?= build/bharal_tlb/dplace.odb
else
CHECK_DB_tlb_slice  ?= build/tlb_slice/final.odb
CHECK_DB_bharal_tlb ?= build/bharal_tlb/final.odb
endif
CHECK_EDIT ?=
CELL_MIX_DIR    ?= $(CHECK_OUT)/cell_mix
UTILIZATION_DIR ?= $(CHECK_OUT)/utilization

# SLVT share of standard-cell area and of the cell count, and hold cells' share of the area. The
# plan's bars are 32% of cells and 8% of area; the area share is held to 30%.
CELL_MIX_SLVT_MAX       ?= 30
CELL_MIX_SLVT_COUNT_MAX ?= 32
CELL_MIX_HOLD_MAX       ?= 8

# Utilization ceilings, cells with taps plus macros over the core. The slice is placed at 54%, and
# the clock tree and repairs may add up to 10 points. The top is mostly slices: 8 of 255 x 85 um
# in a core of about 264 x 774 um are 85% before any cell, and 90% leaves the top three times its
# placed cell area.
UTILIZATION_MAX_tlb_slice  ?= 64
UTILIZATION_MAX_bharal_tlb ?= 90

export CHECK_THREADS CHECK_LEVELS CHECK_DEV CHECK_EDIT CHECK_DB_tlb_slice CHECK_DB_bharal_tlb
export FLAT_SLICE_NETLIST FLAT_TOP_NETLIST FLAT_SLICE_SPEF_SLOW FLAT_SLICE_SPEF_FAST
export FLAT_TOP_SPEF_SLOW FLAT_TOP_SPEF_FAST FLAT_LIBS_SLOW FLAT_LIBS_FAST FLAT_SDC FLAT_SLICES
export FLAT_MODES FLAT_CORNERS FLAT_PATHS FLAT_EDIT FLAT_PHYSICAL_CELLS
export CELL_MIX_SLVT_MAX CELL_MIX_SLVT_COUNT_MAX CELL_MIX_HOLD_MAX UTILIZATION_MAX_tlb_slice UTILIZATION_MAX_bharal_tlb

CHECK_DEV_VIEWS := $(foreach level,$(CHECK_LEVELS),$(CHECK_DEV_OUT)/$(level).v)

.PHONY: checks check-flat check-cell-mix check-utilization checks-dev-views checks-bad

# Run every check, even after a failure, and count the results
checks:
	@passed=0; failed=0; \
	for check in check-cell-mix check-utilization check-flat; do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-flat: $(if $(filter 1,$(CHECK_DEV)),$(CHECK_DEV_VIEWS))
	@FLAT_OUT_DIR=$(FLAT_RUN_DIR) FLAT_DEV=$(CHECK_DEV) scripts/checks/flat_timing.sh

check-cell-mix:
	@CHECK_OUT=$(CELL_MIX_DIR) scripts/checks/levels.sh cell-mix scripts/checks/cell_mix.tcl

check-utilization:
	@CHECK_OUT=$(UTILIZATION_DIR) scripts/checks/levels.sh utilization scripts/checks/utilization.tcl

# Write a netlist and a placement-estimate SPEF from each placed database, for CHECK_DEV=1
checks-dev-views: $(CHECK_DEV_VIEWS)

$(CHECK_DEV_OUT)/%.v: build/%/dplace.odb scripts/checks/dev_views.tcl
	@mkdir -p $(CHECK_DEV_OUT)
	@CHECK_LEVEL=$* CHECK_DB=$< CHECK_DEV_OUT=$(CHECK_DEV_OUT) \
	  CHECK_LIBS='$(call check_corner_libs,SS) $(if $(filter tlb_slice,$*),$(CHECK_MACRO_LIBS))' \
	  openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/checks/dev_views.tcl \
	  > $(CHECK_DEV_OUT)/$*.log 2>&1 || { tail -20 $(CHECK_DEV_OUT)/$*.log; exit 1; }
	@grep -E "^(dev views|FAIL)" $(CHECK_DEV_OUT)/$*.log

# Each case must make its check fail, for the reason that the case names
checks-bad: $(CHECK_DEV_VIEWS)
	@scripts/checks/bad_cases.sh $(CHECK_OUT)/bad
