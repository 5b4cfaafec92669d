# Gate-level simulations of the final netlists

GATESIM_OUT     := build/gatesim
GATESIM_THREADS ?= 4
GATESIM_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_CELLS   := $(GATESIM_OUT)/cells/asap7_cells.v

SCAN_SLICE_NETLIST ?= build/tlb_slice/final.v
SCAN_TOP_NETLIST   ?= build/bharal_tlb/final.v
SCAN_SLICE_CHAINS  ?= build/tlb_slice/scan_chains.txt
SCAN_TOP_CHAINS    ?= build/bharal_tlb/scan_chains.txt
BIST_SLICE_NETLIST ?= build/tlb_slice/final.v
BIST_TOP_NETLIST   ?= build/bharal_tlb/final.v

SCAN_SHIFT       := scripts/gatesim/scan_shift.sh
SCAN_BREAK       := tests/cases/gatesim_scan_break/break_link.py
BIST_GATE_OUT    := $(GATESIM_OUT)/bist
BIST_GATE_RUNS   := test=bist test=bist_fault test=bist_trst
BIST_GATE_PERIOD := 0.943
BIST_BAD_CASE    := tests/cases/gatesim_bist_wrong_flag

.PHONY: gatesim-cells scan-shift-slice scan-shift-top scan-shift-slice-bad scan-shift-top-bad
.PHONY: bist-gate-build bist-gate bist-gate-bad

# Kit cells in all three flavours, with the project's sequential models
gatesim-cells:
	@test -d $(GATESIM_KIT) || { echo "no ASAP7 cell models under FLOW_HOME=$(FLOW_HOME)"; exit 1; }
	@python3 scripts/gatesim/cell_library.py --kit $(GATESIM_KIT) --sequential tb/gate/asap7_seq.v --out $(GATESIM_CELLS)

scan-shift-slice: gatesim-cells
	@$(SCAN_SHIFT) $(GATESIM_OUT)/scan_slice $(GATESIM_CELLS) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS)

scan-shift-top: gatesim-cells
	@$(SCAN_SHIFT) $(GATESIM_OUT)/scan_top $(GATESIM_CELLS) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS) \
	  $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS)

# A broken link must fail the check on its own chain: the slice's for the slice, a top chain for the unit
scan-shift-slice-bad: gatesim-cells
	@mkdir -p $(GATESIM_OUT)/scan_slice_bad
	@python3 $(SCAN_BREAK) $(SCAN_SLICE_NETLIST) $(GATESIM_OUT)/scan_slice_bad/netlist.v
	@if $(SCAN_SHIFT) $(GATESIM_OUT)/scan_slice_bad $(GATESIM_CELLS) $(GATESIM_OUT)/scan_slice_bad/netlist.v \
	    $(SCAN_SLICE_CHAINS); then \
	  echo "scan-shift-slice-bad: FAIL, the check passed with a broken link"; exit 1; \
	fi
	@scripts/gatesim/expect_lost.sh $(GATESIM_OUT)/scan_slice_bad/scan_shift.log 1 scan-shift-slice-bad

scan-shift-top-bad: gatesim-cells
	@mkdir -p $(GATESIM_OUT)/scan_top_bad
	@python3 $(SCAN_BREAK) $(SCAN_TOP_NETLIST) $(GATESIM_OUT)/scan_top_bad/netlist.v
	@if $(SCAN_SHIFT) $(GATESIM_OUT)/scan_top_bad $(GATESIM_CELLS) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS) \
	    $(GATESIM_OUT)/scan_top_bad/netlist.v $(SCAN_TOP_CHAINS); then \
	  echo "scan-shift-top-bad: FAIL, the check passed with a broken link"; exit 1; \
	fi
	@scripts/gatesim/expect_lost.sh $(GATESIM_OUT)/scan_top_bad/scan_shift.log 1 scan-shift-top-bad

# The unit bench on the top and slice netlists, in place of the RTL
bist-gate-build: gatesim-cells
	@scripts/gatesim/bist_build.sh $(BIST_GATE_OUT) $(GATESIM_CELLS) $(BIST_TOP_NETLIST) $(BIST_SLICE_NETLIST) \
	  $(GATESIM_THREADS)

bist-gate: bist-gate-build
	@failed=0; \
	for run in $(BIST_GATE_RUNS); do \
	  scripts/gatesim/bench_run.sh $(BIST_GATE_OUT)/obj/bharal_tlb_tb $(BIST_GATE_OUT)/$${run#test=}.log \
	    $(BIST_GATE_PERIOD) "+$$run" || failed=$$((failed+1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "BIST GATE PASS: $(words $(BIST_GATE_RUNS)) runs on the netlists"; \
	else echo "BIST GATE FAIL: $$failed of $(words $(BIST_GATE_RUNS)) runs failed"; exit 1; fi

# The fault moved to another macro than the bench expects must fail the run, on the flags of both
bist-gate-bad: bist-gate-build
	@if scripts/gatesim/bench_run.sh $(BIST_GATE_OUT)/obj/bharal_tlb_tb $(BIST_GATE_OUT)/bad.log $(BIST_GATE_PERIOD) \
	    $$(cat $(BIST_BAD_CASE)/plusargs); then \
	  echo "bist-gate-bad: FAIL, the run passed with the fault in another macro"; exit 1; \
	fi
	@missing=0; \
	while read -r line; do \
	  grep -qF "$$line" $(BIST_GATE_OUT)/bad.log || { echo "bist-gate-bad: no '$$line' in the log"; missing=1; }; \
	done < $(BIST_BAD_CASE)/expected; \
	if [ $$missing -eq 0 ]; then echo "bist-gate-bad: pass, the check failed on the moved fault as expected"; \
	else echo "bist-gate-bad: FAIL, the run failed for another reason"; exit 1; fi
