# Hand-off views of both levels

VIEWS_DIR     ?= build/views
VIEWS_RUN     ?=
VIEWS_THREADS ?= 2
VIEWS_LEVELS  := tlb_slice bharal_tlb
VIEWS_CORNERS := SS TT FF
VIEWS_TOOL     = nice openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS)

# Final layout of each level
VIEWS_DB_tlb_slice   ?= build/tlb_slice/final.odb
VIEWS_DB_bharal_tlb  ?= build/bharal_tlb/final.odb
VIEWS_GDS_tlb_slice  ?= build/tlb_slice/final.gds
VIEWS_GDS_bharal_tlb ?= build/bharal_tlb/final.gds

# The slice views that the top was built and signed off on, by the flow's corner names
VIEWS_SLICE_VIEWS ?= build/tlb_slice/abstract
VIEWS_ROLE_SS := slow
VIEWS_ROLE_TT := typical
VIEWS_ROLE_FF := fast

# Each level's timing model is written in the mode of its layout stages, which leaves the test
# controls free so that the model keeps the scan arcs
VIEWS_MODEL_MODE_tlb_slice  := flow
VIEWS_MODEL_MODE_bharal_tlb := jtag

# Sign-off's modes of each level, from its configuration
views_modes = $(shell python3 -c 'import sys, tomllib; print(*(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb")).get("mode", [])))' signoff/$(1).toml 2> /dev/null)
VIEWS_MODES_tlb_slice  := $(call views_modes,tlb_slice)
VIEWS_MODES_bharal_tlb := $(call views_modes,bharal_tlb)

# Kit and fakeram Liberty of a level at a corner, with the slice's views at the top. The kit's
# sequential files are read with their clock gates mended, as sign-off reads them.
VIEWS_KIT_DIR ?= $(VIEWS_DIR)/kit
views_kit_libs = $(foreach lib,$(call check_corner_libs,$(1)), \
  $(if $(findstring _SEQ_,$(notdir $(lib))),$(VIEWS_KIT_DIR)/$(notdir $(lib)),$(lib)))
views_libs = $(call views_kit_libs,$(2)) $(CHECK_MACRO_LIBS) \
  $(if $(filter bharal_tlb,$(1)),$(VIEWS_SLICE_VIEWS)/tlb_slice_$(VIEWS_ROLE_$(2)).lib)
VIEWS_KIT_MENDED := $(foreach corner,$(VIEWS_CORNERS),$(filter $(VIEWS_KIT_DIR)/%,$(call views_kit_libs,$(corner))))

VIEWS_RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_SCRIPTS   := scripts/views

.PHONY: views views-check views-check-bad views-run-name

views: $(foreach level,$(VIEWS_LEVELS),$(VIEWS_DIR)/$(level)/manifest.txt)

$(VIEWS_KIT_DIR)/%.lib: $(CHECK_LIB_DIR)/%.lib $(VIEWS_SCRIPTS)/mend_clock_gates.py
	@python3 $(VIEWS_SCRIPTS)/mend_clock_gates.py $< $@

# Write the views of one level: level
define views_level
VIEWS_FILES_$(1) := $(VIEWS_DIR)/$(1)/$(1).gds $(VIEWS_DIR)/$(1)/$(1).lef \
  $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1).pg.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef $(VIEWS_DIR)/$(1)/$(1)_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES_$(1)),$(VIEWS_DIR)/$(1)/$(1)_$(mode).sdc)

$(VIEWS_DIR)/$(1)/$(1).gds: $(VIEWS_GDS_$(1))
	@mkdir -p $$(@D)
	@cp $$< $$@ || { rm -f $$@; exit 1; }
	@echo "views $(1): copied $$<"

VIEWS_LAYOUT_$(1) := $(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1).pg.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef)

$$(VIEWS_LAYOUT_$(1)) &: $(VIEWS_DB_$(1)) $(VIEWS_SCRIPTS)/layout.tcl $(VIEWS_SCRIPTS)/names.tcl
	@mkdir -p $(VIEWS_DIR)/$(1)/work
	@echo "views $(1): LEF, netlists and SPEF from $(VIEWS_DB_$(1))"
	@PROJECT_ROOT=$(CURDIR) VIEWS_LEVEL=$(1) VIEWS_DB=$(VIEWS_DB_$(1)) VIEWS_LEVEL_DIR=$(VIEWS_DIR)/$(1) \
	  VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) VIEWS_CORNERS='$(VIEWS_CORNERS)' \
	  $(VIEWS_TOOL) $(VIEWS_SCRIPTS)/layout.tcl > $(VIEWS_DIR)/$(1)/work/layout.log 2>&1 \
	  || { rm -f $$(VIEWS_LAYOUT_$(1)); tail -20 $(VIEWS_DIR)/$(1)/work/layout.log; echo "views $(1): FAIL, see $(VIEWS_DIR)/$(1)/work/layout.log"; exit 1; }
	@grep -E "^(views|FAIL) " $(VIEWS_DIR)/$(1)/work/layout.log

# Drop set_driving_cell from the model's constraints, as the slice abstract does: the model would
# otherwise count the clock port's driver into every arc
$(VIEWS_DIR)/$(1)/work/model.sdc: constraints/$(1).sdc $(VIEWS_SCRIPTS)/no_driving_cell.awk
	@mkdir -p $$(@D)
	@awk -f $(VIEWS_SCRIPTS)/no_driving_cell.awk $$< > $$@ || { rm -f $$@; exit 1; }
	@if grep -q set_driving_cell $$@; then rm $$@; echo "views $(1): FAIL, set_driving_cell is left in the model's constraints"; exit 1; fi

$(VIEWS_DIR)/$(1)/manifest.txt: $$(VIEWS_FILES_$(1)) $(VIEWS_DIR)/$(1)/work/run.txt $(VIEWS_SCRIPTS)/manifest.sh
	@VIEWS_LEVEL=$(1) VIEWS_LEVEL_DIR=$(VIEWS_DIR)/$(1) VIEWS_DB=$(VIEWS_DB_$(1)) VIEWS_GDS=$(VIEWS_GDS_$(1)) \
	  VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_MODES='$(VIEWS_MODES_$(1))' VIEWS_MODEL_MODE=$(VIEWS_MODEL_MODE_$(1)) \
	  VIEWS_SLICE_LIBS='$(if $(filter bharal_tlb,$(1)),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE_VIEWS)/tlb_slice_$(VIEWS_ROLE_$(corner)).lib))' \
	  VIEWS_RUN_FILE=$(VIEWS_DIR)/$(1)/work/run.txt $(VIEWS_SCRIPTS)/manifest.sh

# Keep the run name apart, so that naming a run rewrites the manifest alone. A new database
# takes the name given with it, or none.
$(VIEWS_DIR)/$(1)/work/run.txt: views-run-name $(VIEWS_DB_$(1))
	@mkdir -p $$(@D)
	@if [ ! -f $$@ ] || [ -n '$$(filter $(VIEWS_DB_$(1)),$$?)' ] \
	    || { [ -n '$(VIEWS_RUN)' ] && [ "$$$$(cat $$@)" != '$(VIEWS_RUN)' ]; }; then echo '$(VIEWS_RUN)' > $$@; fi
endef

# Write one corner's timing model: level, corner
define views_model
$(VIEWS_DIR)/$(1)/$(1)_$(2).lib: $(VIEWS_DB_$(1)) $(VIEWS_DIR)/$(1)/$(1)_$(2).spef $(VIEWS_DIR)/$(1)/work/model.sdc \
    $(filter-out $(CHECK_LIB_DIR)/%,$(call views_libs,$(1),$(2))) $(VIEWS_SCRIPTS)/timing_model.tcl $(VIEWS_SCRIPTS)/names.tcl
	@echo "views $(1): $(2) timing model"
	@PROJECT_ROOT=$(CURDIR) VIEWS_LEVEL=$(1) VIEWS_CORNER=$(2) VIEWS_DB=$(VIEWS_DB_$(1)) \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(2).spef VIEWS_MODEL_SDC=$(VIEWS_DIR)/$(1)/work/model.sdc \
	  VIEWS_MODEL_MODE=$(VIEWS_MODEL_MODE_$(1)) VIEWS_LIBS='$(call views_libs,$(1),$(2))' VIEWS_LIB=$$@ \
	  $(VIEWS_TOOL) $(VIEWS_SCRIPTS)/timing_model.tcl > $(VIEWS_DIR)/$(1)/work/model_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $(VIEWS_DIR)/$(1)/work/model_$(2).log; echo "views $(1): FAIL, see $(VIEWS_DIR)/$(1)/work/model_$(2).log"; exit 1; }
	@grep -E "^(views|FAIL) " $(VIEWS_DIR)/$(1)/work/model_$(2).log
endef

# Write one mode's effective constraints, with every corner loaded: level, mode
define views_constraints
$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc: $(VIEWS_DB_$(1)) constraints/$(1).sdc \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef $(filter-out $(CHECK_LIB_DIR)/%,$(call views_libs,$(1),$(corner)))) \
    $(VIEWS_SCRIPTS)/constraints.tcl $(VIEWS_SCRIPTS)/names.tcl
	@echo "views $(1): $(2) constraints"
	@PROJECT_ROOT=$(CURDIR) VIEWS_LEVEL=$(1) VIEWS_MODE=$(2) VIEWS_DB=$(VIEWS_DB_$(1)) \
	  VIEWS_CONSTRAINTS=constraints/$(1).sdc VIEWS_SDC=$$@ VIEWS_CORNERS='$(VIEWS_CORNERS)' \
	  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)='$(call views_libs,$(1),$(corner))' \
	    VIEWS_SPEF_$(corner)=$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef) \
	  $(VIEWS_TOOL) $(VIEWS_SCRIPTS)/constraints.tcl > $(VIEWS_DIR)/$(1)/work/constraints_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $(VIEWS_DIR)/$(1)/work/constraints_$(2).log; echo "views $(1): FAIL, see $(VIEWS_DIR)/$(1)/work/constraints_$(2).log"; exit 1; }
	@grep -E "^(views|FAIL) " $(VIEWS_DIR)/$(1)/work/constraints_$(2).log
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))
$(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(level),$(corner)))))
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES_$(level)),$(eval $(call views_constraints,$(level),$(mode)))))

# Views check: each level's views loaded as a chip integrator would, timed against its sign-off
# report. Setup is timed at SS and hold at FF, as in the report's figures.
VIEWS_CHECK_LEVELS ?= $(VIEWS_LEVELS)
VIEWS_CHECK_OUT    ?= $(VIEWS_DIR)/check
VIEWS_SIGNOFF      ?= build/signoff
VIEWS_SETUP_CORNER := SS
VIEWS_HOLD_CORNER  := FF

# Largest difference from a sign-off figure that the views may show. The views' constraints pick
# one reference register for the port budgets at every corner, where sign-off picks one at each
# corner; on the layouts of slice-route-6 and top-route-4 that moved slack by up to 0.7 ps.
VIEWS_SLACK_TOLERANCE_PS := 10

VIEWS_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
views_cell_lefs = $(VIEWS_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(VIEWS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(VIEWS_LEF_DIR)/fakeram7_64x256.lef $(VIEWS_LEF_DIR)/fakeram_256x64.lef \
  $(if $(filter bharal_tlb,$(1)),$(VIEWS_SLICE_VIEWS)/tlb_slice.lef)

views-check: views $(VIEWS_KIT_MENDED)
	@failed=0; \
	$(foreach level,$(VIEWS_CHECK_LEVELS), \
	  VIEWS_LEVEL=$(level) VIEWS_LEVEL_DIR=$(VIEWS_DIR)/$(level) VIEWS_CHECK_DIR=$(VIEWS_CHECK_OUT)/$(level) \
	  VIEWS_MODES='$(VIEWS_MODES_$(level))' VIEWS_CORNERS='$(VIEWS_CORNERS)' \
	  VIEWS_SETUP_CORNER=$(VIEWS_SETUP_CORNER) VIEWS_HOLD_CORNER=$(VIEWS_HOLD_CORNER) \
	  VIEWS_LIBS_SETUP='$(call views_libs,$(level),$(VIEWS_SETUP_CORNER))' \
	  VIEWS_LIBS_HOLD='$(call views_libs,$(level),$(VIEWS_HOLD_CORNER))' \
	  VIEWS_CELL_LEFS='$(call views_cell_lefs,$(level))' \
	  VIEWS_REPORT=$(VIEWS_SIGNOFF)/$(level)/report.json VIEWS_CONFIG=signoff/$(level).toml \
	  VIEWS_SLACK_TOLERANCE_PS=$(VIEWS_SLACK_TOLERANCE_PS) VIEWS_THREADS=$(VIEWS_THREADS) \
	  $(VIEWS_SCRIPTS)/check.sh || failed=$$((failed + 1));) \
	if [ $$failed -ne 0 ]; then echo "views-check: FAIL, $$failed of $(words $(VIEWS_CHECK_LEVELS)) levels failed"; exit 1; fi; \
	echo "views-check: PASS, $(words $(VIEWS_CHECK_LEVELS)) levels match sign-off within $(VIEWS_SLACK_TOLERANCE_PS) ps"

# The bad case gives the slice the top's SPEF at SS and a Liberty view short of a pin. The check
# must fail, and for both reasons.
VIEWS_BAD_CASE := tests/cases/views_bad
VIEWS_BAD_DIR  := $(VIEWS_DIR)/bad

views-check-bad: views
	@rm -rf $(VIEWS_BAD_DIR)
	@$(VIEWS_BAD_CASE)/break_views.sh $(VIEWS_DIR) $(VIEWS_BAD_DIR)
	@if $(MAKE) --no-print-directory views-check -o views VIEWS_DIR=$(VIEWS_BAD_DIR) VIEWS_CHECK_LEVELS=tlb_slice \
	    VIEWS_MODES_tlb_slice=func VIEWS_CHECK_OUT=$(VIEWS_BAD_DIR)/check VIEWS_KIT_DIR=$(VIEWS_KIT_DIR) > $(VIEWS_BAD_DIR)/check.log 2>&1; then \
	  cat $(VIEWS_BAD_DIR)/check.log; echo "views-check-bad: FAIL, the check passed on the broken views"; exit 1; \
	fi
	@grep -E "^(FAIL|ok  ) |^views-check: " $(VIEWS_BAD_DIR)/check.log
	@missing=0; \
	while read -r pattern; do \
	  grep -qE -- "$$pattern" $(VIEWS_BAD_DIR)/check.log || { echo "views-check-bad: no line matches '$$pattern'"; missing=1; }; \
	done < $(VIEWS_BAD_CASE)/expected; \
	if [ $$missing -ne 0 ]; then echo "views-check-bad: FAIL, the check failed for another reason"; exit 1; fi; \
	echo "views-check-bad: pass, the check failed on both planted faults"
