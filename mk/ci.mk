# Continuous integration checks

CI_OUT := build/ci
CI_CORES ?= 6
CI_STEPS := ci-slice-function ci-top-function ci-slice-place ci-slice-early ci-top-early ci-floorplan ci-xcheck \
            ci-tap ci-corridors

.PHONY: ci $(CI_STEPS)

# Run every step, count the results and fail on any failure
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed+1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed+1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-slice-function:
	signoff run signoff/tlb_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/slice_function

# The unit's mutants run outside CI (make mutants-top), because they take about
# 15 minutes. They stand at 28 of 30 on the default draw against a bar of 26.
ci-top-function:
	signoff run signoff/bharal_tlb.toml --only lock,design,bench,coverage -j $(CI_CORES) --out $(CI_OUT)/top_function

.PHONY: mutants-top
mutants-top:
	signoff run signoff/bharal_tlb.toml --only mutants -j $(CI_CORES) --out build/mutants_top

ci-slice-place: place-slice

ci-slice-early: place-slice
	signoff run signoff/tlb_slice.toml --early build/tlb_slice/dplace.odb -j $(CI_CORES) --out $(CI_OUT)/slice_early

# The top's early run reads the placed slice's views, since CI does not route the slice
ci-top-early:
	$(MAKE) --no-print-directory synth-top SLICE_VIEW_STAGE=abstract_placed
	signoff run signoff/bharal_tlb.toml --early build/bharal_tlb/synth.v -D slice_views=build/tlb_slice/abstract_placed \
	  -j $(CI_CORES) --out $(CI_OUT)/top_early

ci-floorplan: place-slice
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad check-bump-map-bad

ci-xcheck:
	$(MAKE) --no-print-directory xcheck xcheck-bad

ci-tap:
	$(MAKE) --no-print-directory sim-tap

# The top's routing corridors below M7 (flow/bharal_tlb/detours.tcl) on stand-in pins, with a pin
# inside a slice that must stop the flow
ci-corridors:
	tclsh tests/cases/corridors/corridors.tcl
