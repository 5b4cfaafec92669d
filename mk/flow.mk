# Physical flow, synthesis through placement

# Threads of each stage. The count is not part of a stage's hash. A rebuild does not repeat a
# recorded layout exactly whatever the count: the slice's repair stage writes the same cells,
# places and nets in another internal order from run to run (22 bytes of its database differed
# between two runs in one directory on one thread, run repair-order-1), and the next stage's
# repairs then choose other cells (release-try-2). Each stage runs on the count of the recorded
# run all the same: the slice of slice-route-8 on 6, the top of top-route-8 on 14, and its
# final and gds stages on 8. The detailed router gave the same markers after its first two passes
# at 6 and 14 threads on one input (threads-1), so the slice's droute runs on 14, and so do the
# top's hold_trim and hold_fix stages from top-route-13 on (on 8, as in top-route-10, a pass of
# hold_trim's route over the whole die took about 30 minutes on top-route-13's first attempt).
# FLOW_THREADS on the command line sets every stage.
FLOW_THREADS_tlb_slice        ?= 6
FLOW_THREADS_tlb_slice_droute ?= 14
FLOW_THREADS_bharal_tlb       ?= 14
FLOW_THREADS_bharal_tlb_final ?= 8
FLOW_THREADS_bharal_tlb_gds ?= 8
flow_threads = $(or $(FLOW_THREADS),$(FLOW_THREADS_$(1)_$(2)),$(FLOW_THREADS_$(1)))
FLOW_STAGE   := flow/common/stage.sh

# The platform's own list is replaced on the command line, so it is repeated here with the
# Q-output flops added: they have no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

SLICE_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
SLICE_SDC ?= constraints/tlb_slice.sdc
TOP_RTL   ?= $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TOP_SDC   ?= constraints/bharal_tlb.sdc

# Set for a trial synthesis of the slice at another replay depth, e.g. REPLAY_DEPTH=8
REPLAY_DEPTH ?=

# The top reads the routed slice's views, or those of the placed slice for an early run
# (SLICE_VIEW_STAGE=abstract_placed)
SLICE_VIEW_STAGE ?= abstract
SLICE_VIEWS := $(foreach view,tlb_slice.lef tlb_slice_slow.lib tlb_slice_fast.lib tlb_slice_latency.txt,build/tlb_slice/$(SLICE_VIEW_STAGE)/$(view))

# Run one stage of a level: level, stage, previous stage, extra inputs
define flow_stage
	@FLOW_THREADS=$(call flow_threads,$(1),$(3)) \
	SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE) \
	FLOW_DONT_USE='$(FLOW_DONT_USE)' \
	FLOW_RTL='$(abspath $($(2)_RTL))' \
	FLOW_SDC='$(abspath $($(2)_SDC))' \
	FLOW_TOP_PARAMS='$(if $(and $(filter SLICE,$(2)),$(REPLAY_DEPTH)),REPLAY_DEPTH $(REPLAY_DEPTH))' \
	FLOW_SETTINGS='$($(2)_RTL) $($(2)_SDC) $(FLOW_DONT_USE) $(if $(filter SLICE,$(2)),$(REPLAY_DEPTH),$(SLICE_VIEW_STAGE))' \
	$(FLOW_STAGE) $(1) $(3) $(4) $(5)

endef

.PHONY: synth-slice floorplan-slice place-slice route-slice abstract-slice abstract-slice-placed
.PHONY: synth-top floorplan-top place-top route-top place route check-floorplan check-floorplan-bad

synth-slice:
	$(call flow_stage,tlb_slice,SLICE,synth,-,$(SLICE_RTL) $(SLICE_SDC))

floorplan-slice: synth-slice
	$(call flow_stage,tlb_slice,SLICE,floorplan,synth,$(SLICE_SDC))
	$(call flow_stage,tlb_slice,SLICE,macros,floorplan,$(SLICE_SDC))
	$(call flow_stage,tlb_slice,SLICE,pins,macros,$(SLICE_SDC))
	$(call flow_stage,tlb_slice,SLICE,pdn,pins,$(SLICE_SDC))
	$(call flow_stage,tlb_slice,SLICE,scan,pdn,$(SLICE_SDC))

place-slice: floorplan-slice
	$(call flow_stage,tlb_slice,SLICE,gplace,scan,$(SLICE_SDC))
	$(call flow_stage,tlb_slice,SLICE,dplace,gplace,$(SLICE_SDC))
	$(call flow_stage,tlb_slice,SLICE,report,dplace,$(SLICE_SDC))

route-slice: place-slice
	$(call flow_stage,tlb_slice,SLICE,cts,dplace,$(SLICE_SDC) flow/common/clock_leaves.tcl)
	$(call flow_stage,tlb_slice,SLICE,stitch,cts,$(SLICE_SDC))
	$(call flow_stage,tlb_slice,SLICE,repair,stitch,$(SLICE_SDC))
	$(call flow_stage,tlb_slice,SLICE,groute,repair,$(SLICE_SDC))
	$(call flow_stage,tlb_slice,SLICE,droute,groute,$(SLICE_SDC))
	$(call flow_stage,tlb_slice,SLICE,eco,droute,$(SLICE_SDC))
	$(call flow_stage,tlb_slice,SLICE,final,eco,$(SLICE_SDC))
	$(call flow_stage,tlb_slice,SLICE,gds,final,$(SLICE_SDC))

abstract-slice: route-slice
	$(call flow_stage,tlb_slice,SLICE,abstract,final,$(SLICE_SDC) flow/tlb_slice/abstract_view.tcl)

abstract-slice-placed: place-slice
	$(call flow_stage,tlb_slice,SLICE,abstract_placed,dplace,$(SLICE_SDC) flow/tlb_slice/abstract.tcl flow/tlb_slice/abstract_view.tcl)

synth-top: $(if $(filter abstract_placed,$(SLICE_VIEW_STAGE)),abstract-slice-placed,abstract-slice)
	$(call flow_stage,bharal_tlb,TOP,synth,-,$(TOP_RTL) $(TOP_SDC) $(SLICE_VIEWS))

floorplan-top: synth-top
	$(call flow_stage,bharal_tlb,TOP,floorplan,synth,$(TOP_SDC) $(SLICE_VIEWS))
	$(call flow_stage,bharal_tlb,TOP,macros,floorplan,$(TOP_SDC) $(SLICE_VIEWS))
	$(call flow_stage,bharal_tlb,TOP,pins,macros,$(TOP_SDC) $(SLICE_VIEWS))
	$(call flow_stage,bharal_tlb,TOP,pdn,pins,$(TOP_SDC) $(SLICE_VIEWS) flow/bharal_tlb/pdn_grid.tcl scripts/bump_map.tcl)
	$(call flow_stage,bharal_tlb,TOP,scan,pdn,$(TOP_SDC) $(SLICE_VIEWS))

place-top: floorplan-top
	$(call flow_stage,bharal_tlb,TOP,gplace,scan,$(TOP_SDC) $(SLICE_VIEWS))
	$(call flow_stage,bharal_tlb,TOP,dplace,gplace,$(TOP_SDC) $(SLICE_VIEWS))
	$(call flow_stage,bharal_tlb,TOP,report,dplace,$(TOP_SDC) $(SLICE_VIEWS))

route-top: place-top
	$(call flow_stage,bharal_tlb,TOP,cts,dplace,$(TOP_SDC) $(SLICE_VIEWS) flow/common/clock_leaves.tcl)
	$(call flow_stage,bharal_tlb,TOP,stitch,cts,$(TOP_SDC) $(SLICE_VIEWS))
	$(call flow_stage,bharal_tlb,TOP,repair,stitch,$(TOP_SDC) $(SLICE_VIEWS) flow/bharal_tlb/port_registers.tcl flow/bharal_tlb/input_hold.tcl)
	$(call flow_stage,bharal_tlb,TOP,groute,repair,$(TOP_SDC) $(SLICE_VIEWS) flow/bharal_tlb/detours.tcl flow/bharal_tlb/input_hold.tcl)
	$(call flow_stage,bharal_tlb,TOP,reroute,groute,$(TOP_SDC) $(SLICE_VIEWS) flow/bharal_tlb/detours.tcl)
	$(call flow_stage,bharal_tlb,TOP,droute,reroute,$(TOP_SDC) $(SLICE_VIEWS) flow/bharal_tlb/eco_route.tcl)
	$(call flow_stage,bharal_tlb,TOP,eco,droute,$(TOP_SDC) $(SLICE_VIEWS) flow/bharal_tlb/eco_route.tcl flow/bharal_tlb/route_markers.tcl flow/bharal_tlb/route_round.tcl flow/bharal_tlb/detours.tcl flow/common/clock_leaves.tcl flow/bharal_tlb/port_registers.tcl flow/bharal_tlb/input_hold.tcl)
	$(call flow_stage,bharal_tlb,TOP,hold_swap,eco,$(TOP_SDC) $(SLICE_VIEWS))
	$(call flow_stage,bharal_tlb,TOP,hold_trim,hold_swap,$(TOP_SDC) $(SLICE_VIEWS) $(HOLD_TRIM_INPUTS))
	$(call flow_stage,bharal_tlb,TOP,hold_fix,hold_trim,$(TOP_SDC) $(SLICE_VIEWS) flow/bharal_tlb/eco_route.tcl flow/bharal_tlb/route_markers.tcl flow/bharal_tlb/marker_corridors.tcl flow/bharal_tlb/route_round.tcl flow/bharal_tlb/detours.tcl)
	$(call flow_stage,bharal_tlb,TOP,final,hold_fix,$(TOP_SDC) $(SLICE_VIEWS))
	$(call flow_stage,bharal_tlb,TOP,gds,final,$(TOP_SDC) $(SLICE_VIEWS) build/tlb_slice/final.gds)

# The hold_trim stage times the top flat, in the flat check's sessions, with the slice's final
# netlist and its extracted wires: HOLD_TRIM_JOBS sessions side by side (about 4.3 GB each; the
# count does not change the result)
HOLD_TRIM_JOBS      ?= 5
HOLD_TRIM_INPUTS := flow/bharal_tlb/hold_trim.py flow/bharal_tlb/hold_trim_session.tcl flow/bharal_tlb/eco_route.tcl flow/bharal_tlb/route_markers.tcl flow/bharal_tlb/marker_corridors.tcl flow/bharal_tlb/route_round.tcl flow/bharal_tlb/detours.tcl \
  scripts/checks/flat_timing.tcl scripts/checks/stitch_spef.py build/tlb_slice/final.v \
  build/tlb_slice/abstract/tlb_slice_slow.spef build/tlb_slice/abstract/tlb_slice_fast.spef
export HOLD_TRIM_JOBS
export TRIM_LIBS_SLOW = $(FLAT_LIBS_SLOW)
export TRIM_LIBS_FAST = $(FLAT_LIBS_FAST)

place: place-slice place-top

route: route-slice route-top

# Hold the placed slice and the placed top to their floorplan targets
FLOORPLAN_CHECK = openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl

check-floorplan: place-slice
	CHECK_DB=build/tlb_slice/dplace.odb CHECK_CONFIG=flow/tlb_slice/config.mk $(FLOORPLAN_CHECK)

# The bad case breaks every target once, so each check must report a failure
check-floorplan-bad: place-slice
	@mkdir -p build/check_floorplan
	@if CHECK_DB=build/tlb_slice/dplace.odb \
	    CHECK_CONFIG="flow/tlb_slice/config.mk tests/cases/floorplan_bad/config.mk" \
	    CHECK_EDIT=tests/cases/floorplan_bad/edit.tcl \
	    $(FLOORPLAN_CHECK) > build/check_floorplan/bad.log 2>&1; then \
	  cat build/check_floorplan/bad.log; echo "check-floorplan-bad: the bad case passed"; exit 1; \
	fi
	@grep "^FAIL" build/check_floorplan/bad.log
	@for check in utilization keep-out pin-side orientation layers scan; do \
	  grep -q "^FAIL $$check:" build/check_floorplan/bad.log \
	    || { echo "check-floorplan-bad: no failure reported for $$check"; exit 1; }; \
	done
	@echo "check-floorplan-bad: every planted fault was reported"

# The top's checks build nothing: they judge the placed top as it stands, so that a check never
# starts a flow run
.PHONY: check-floorplan-top check-floorplan-top-bad
TOP_FLOORPLAN_DB = build/bharal_tlb/dplace.odb

check-floorplan-top:
	@test -f $(TOP_FLOORPLAN_DB) || { echo "check-floorplan-top: $(TOP_FLOORPLAN_DB) is missing"; exit 1; }
	CHECK_DB=$(TOP_FLOORPLAN_DB) CHECK_CONFIG=flow/bharal_tlb/config.mk \
	  UTILIZATION_MAX=$(UTILIZATION_MAX_bharal_tlb) $(FLOORPLAN_CHECK)

check-floorplan-top-bad:
	@test -f $(TOP_FLOORPLAN_DB) || { echo "check-floorplan-top-bad: $(TOP_FLOORPLAN_DB) is missing"; exit 1; }
	@mkdir -p build/check_floorplan
	@if CHECK_DB=$(TOP_FLOORPLAN_DB) \
	    CHECK_CONFIG="flow/bharal_tlb/config.mk tests/cases/floorplan_top_bad/config.mk" \
	    CHECK_EDIT=tests/cases/floorplan_top_bad/edit.tcl \
	    UTILIZATION_MAX=$(UTILIZATION_MAX_bharal_tlb) \
	    $(FLOORPLAN_CHECK) > build/check_floorplan/top_bad.log 2>&1; then \
	  cat build/check_floorplan/top_bad.log; echo "check-floorplan-top-bad: the bad case passed"; exit 1; \
	fi
	@grep "^FAIL" build/check_floorplan/top_bad.log
	@for check in utilization channels column pin-side layers bumps; do \
	  grep -q "^FAIL $$check:" build/check_floorplan/top_bad.log \
	    || { echo "check-floorplan-top-bad: no failure reported for $$check"; exit 1; }; \
	done
	@echo "check-floorplan-top-bad: every planted fault was reported"

# Pictures of the routed layouts for runs/ (committed; made by scripts/layout_picture.tcl)
.PHONY: pictures
pictures:
	@for entry in tlb_slice:slice:700 bharal_tlb:top:260; do \
	  level=$${entry%%:*}; rest=$${entry#*:}; name=$${rest%%:*}; width=$${rest#*:}; \
	  PICTURE_DB=build/$$level/final.odb PICTURE_OUT=runs/$$name-routed.png PICTURE_WIDTH=$$width \
	  QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/layout_picture.tcl || exit 1; \
	done

# Bump map: the sign-off sources come from the top's power stage (scripts/bump_map.tcl)
BUMP_SOURCES := build/bharal_tlb/bump_sources.toml
BUMP_SYNC    := python3 scripts/checks/bump_map_sync.py
BUMP_BAD     := tests/cases/bump_map_bad

.PHONY: bump-map check-bump-map check-bump-map-bad
bump-map:
	@test -f $(BUMP_SOURCES) || { echo "bump-map: $(BUMP_SOURCES) is missing; run the top's power stage"; exit 1; }
	@python3 -c 'import sys; path, new = sys.argv[1:]; \
	  lines = open(path).read().split("\n"); start = lines.index("# bump map begin"); stop = lines.index("# bump map end"); \
	  fresh = [l for l in open(new).read().split("\n") if l.strip()]; \
	  open(path, "w").write("\n".join(lines[:start + 1] + fresh + lines[stop:]))' signoff/bharal_tlb.toml $(BUMP_SOURCES)
	@$(BUMP_SYNC) signoff/bharal_tlb.toml $(BUMP_SOURCES)

check-bump-map:
	@$(BUMP_SYNC) signoff/bharal_tlb.toml $(BUMP_SOURCES)

# A moved feed point and a block without markers must both fail
check-bump-map-bad:
	@for config in signoff.toml no_markers.toml; do \
	  if $(BUMP_SYNC) $(BUMP_BAD)/$$config $(BUMP_BAD)/bump_sources.toml; then \
	    echo "check-bump-map-bad: $$config passed"; exit 1; \
	  fi; \
	done
	@echo "check-bump-map-bad: both planted faults were reported"
