# Top-level static drop with each slice's current spread over its supply pins (own check)
#
# Sign-off's ir check hands a slice's whole current to the centre of each of its pin shapes; this
# check cuts the pin shapes into pieces, one under each M7 strap of the top, and solves the grid
# again with the same power and bumps. It reads the sign-off runs of both levels. IR_SPREAD_RUN
# names the top's run (build/signoff/bharal_tlb, or build/signoff_bist_top for the BIST load, with
# IR_SPREAD_SLICE_RUN=build/signoff_bist_slice).

IR_SPREAD_RUN       ?= build/signoff/bharal_tlb
IR_SPREAD_SLICE_RUN ?= build/signoff/tlb_slice
IR_SPREAD_SOURCES   ?= build/bharal_tlb/bump_sources.toml
IR_SPREAD_OUT       ?= build/checks/ir_spread
# The top's share of the drop (design specification, power section) and the piece length: the
# pitch of the top's M7 strap pairs
IR_SPREAD_LIMIT_PCT ?= 1.8
IR_SPREAD_PIECE_UM  ?= 10.8

ir_spread_slice_mw = $$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(1)/report.json)

define ir_spread_run
	@mkdir -p $(2)
	@slice_mw=$(call ir_spread_slice_mw,$(IR_SPREAD_SLICE_RUN)) || { echo "FAIL ir-spread: no slice power in $(IR_SPREAD_SLICE_RUN)/report.json"; exit 1; }; \
	test -f $(IR_SPREAD_RUN)/layout/final.odb || { echo "FAIL ir-spread: $(IR_SPREAD_RUN)/layout/final.odb is missing"; exit 1; }; \
	status=0; \
	for net in VDD VSS; do \
	  CHECK_NET=$$net CHECK_DB=$(IR_SPREAD_RUN)/layout/final.odb CHECK_POWER=$(IR_SPREAD_RUN)/power/instances.tsv \
	  CHECK_SLICE_MW=$$slice_mw CHECK_SOURCES=$(1) CHECK_LIMIT_PCT=$(IR_SPREAD_LIMIT_PCT) CHECK_VOLTS=0.7 \
	  CHECK_OUT=$(2) SPREAD_PIECE_UM=$(IR_SPREAD_PIECE_UM) \
	    openroad -exit -no_init -no_splash -threads 1 scripts/ir_spread.tcl > $(2)/$$net.log 2>&1 || status=1; \
	  grep -E "^(ir-spread|PASS|FAIL)" $(2)/$$net.log; \
	  grep -qE "^(PASS|FAIL) ir-spread" $(2)/$$net.log || { tail -5 $(2)/$$net.log; echo "FAIL ir-spread: no verdict for $$net"; status=1; }; \
	done; \
	exit $$status
endef

.PHONY: ir-spread ir-spread-bist ir-spread-bad

ir-spread:
	$(call ir_spread_run,$(IR_SPREAD_SOURCES),$(IR_SPREAD_OUT))

# The BIST load, from the runs of ir-bist-slice and ir-bist-top
ir-spread-bist:
	@$(MAKE) --no-print-directory IR_SPREAD_RUN=$(IR_BIST_TOP_OUT) IR_SPREAD_SLICE_RUN=$(IR_BIST_SLICE_OUT) \
	  IR_SPREAD_OUT=$(IR_SPREAD_OUT)_bist ir-spread

# One bump a net must fail
ir-spread-bad:
	@if $(MAKE) --no-print-directory IR_SPREAD_SOURCES=tests/cases/ir_spread_bad/sources.toml \
	    IR_SPREAD_OUT=$(IR_SPREAD_OUT)_bad ir-spread; then \
	  echo "ir-spread-bad: the bad case passed"; exit 1; \
	fi
	@for net in VDD VSS; do \
	  grep -q "^FAIL ir-spread: $$net worst drop" $(IR_SPREAD_OUT)_bad/$$net.log \
	    || { echo "ir-spread-bad: the bad case failed for another reason on $$net"; exit 1; }; \
	done
	@echo "ir-spread-bad: one bump a net fails the check"
