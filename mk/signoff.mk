# Sign-off of both levels and the project's own checks

SIGNOFF_CORES ?= 8
SIGNOFF_OUT   := build/signoff_summary
SIGNOFF_ARGS  ?=

# Each step runs even after an earlier failure, and the summary counts them. The slice's run comes
# first, because the top's 'levels' check needs it. Power and IR drop are checked at both loads: the
# sign-off runs take the workload, ir-bist-slice and ir-bist-top the BIST load, and ir-spread and
# ir-spread-bist stand in for the top's ir check at each.
SIGNOFF_STEPS := signoff-slice ir-bist-slice check-bump-map signoff-top ir-bist-top check-flat check-cell-mix \
                 check-utilization scan-shift-slice scan-shift-top bist-gate xcheck check-floorplan \
                 check-floorplan-top ir-spread ir-spread-bist

.PHONY: signoff signoff-slice signoff-top $(addprefix signoff-step-,$(SIGNOFF_STEPS))

signoff: route abstract-slice
	@mkdir -p $(SIGNOFF_OUT)
	@passed=0; failed=0; : > $(SIGNOFF_OUT)/steps.txt; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed+1)); echo "pass $$step" >> $(SIGNOFF_OUT)/steps.txt; echo "=== $$step passed"; \
	  else \
	    failed=$$((failed+1)); echo "FAIL $$step" >> $(SIGNOFF_OUT)/steps.txt; echo "=== $$step FAILED"; \
	  fi; \
	done; \
	cat $(SIGNOFF_OUT)/steps.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every check of each level, every mode at every corner. SIGNOFF OPEN (all misses pending) exits 0.
signoff-slice: route-slice
	signoff run signoff/tlb_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-top: route-top
	signoff run signoff/bharal_tlb.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
