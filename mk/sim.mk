# Top-level testbench and four-state reset check

SIM_TOP_OUT     := build/bench_top
SIM_TOP_PERIOD  := 0.943
SIM_TOP_THREADS ?= 3

# One entry per run, the same as the bench's plusargs in design.json
SIM_TOP_RUNS := test=workload test=misses test=control test=resets test=reset_ops test=bist test=bist_fault \
                test=bist_trst test=latency_after_miss test=model_cases test=random+seed=1 \
                test=control_under_load

# Packages first, then the RTL, the macro models, the reference model and the bench
SIM_TOP_RTL   := $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv))
SIM_TOP_RTL   := $(filter %_pkg.sv,$(SIM_TOP_RTL)) $(filter-out %_pkg.sv,$(SIM_TOP_RTL))
SIM_TOP_MACRO := tb/tlb_fault_pkg.sv $(sort $(wildcard tb/macros/*.sv))
SIM_TOP_FILES := $(SIM_TOP_RTL) $(SIM_TOP_MACRO) model/tlb_ref_pkg.sv tb/bharal_tlb_tb.sv

# Kit cells that the wrappers instantiate, read as libraries
SIM_TOP_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

SIM_TOP_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                     -j $(SIM_TOP_THREADS) --top-module bharal_tlb_tb $(addprefix -v ,$(SIM_TOP_CELLS))

XCHECK_OUT     := $(SIM_TOP_OUT)/xcheck
XCHECK_ICARUS  := iverilog -g2012 -gsupported-assertions $(addprefix -l ,$(SIM_TOP_CELLS))
XCHECK_FILES   := $(SIM_TOP_RTL) $(SIM_TOP_MACRO) tb/xcheck_tb.sv

.PHONY: sim sim-build sim-tap xcheck xcheck-bad

sim-build:
	@test -n "$(SIM_TOP_CELLS)" || { echo "no ASAP7 cell models under FLOW_HOME=$(FLOW_HOME)"; exit 1; }
	@mkdir -p $(SIM_TOP_OUT)
	@echo "building the top-level bench"
	$(SIM_TOP_VERILATOR) --Mdir $(SIM_TOP_OUT)/obj -o bharal_tlb_tb $(SIM_TOP_FILES) > $(SIM_TOP_OUT)/build.log 2>&1 \
	  || { tail -n 30 $(SIM_TOP_OUT)/build.log; exit 1; }

# Run every entry as the sign-off command does, from the root with the period added last.
# Verilator's own closing lines follow the verdict and are skipped.
sim: sim-build
	@failed=0; total=0; \
	for run in $(SIM_TOP_RUNS); do \
	  args="+$$(echo $$run | sed 's/+/ +/g')"; \
	  log=$(SIM_TOP_OUT)/$$(echo $$run | tr '+=' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(SIM_TOP_OUT)/obj/bharal_tlb_tb $$args +period_ns=$(SIM_TOP_PERIOD) > $$log 2>&1; \
	  took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$took" | bc); \
	  if [ "$$(grep -v '^- \|^FIGURE ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q "BENCH FAIL\|%Error\|%Fatal\|Assertion failed" $$log; then \
	    printf "%-32s pass  %6.1f s\n" "$$args" $$took; \
	  else \
	    printf "%-32s FAIL  %6.1f s  %s\n" "$$args" $$took "$$(grep -m 1 "MISMATCH\|%Error\|BENCH FAIL" $$log)"; \
	    failed=$$((failed+1)); \
	  fi; \
	done; \
	printf "%d runs failed, %.1f s of simulation in all\n" $$failed $$total; \
	test $$failed -eq 0

# No control output unknown once each reset has acted
xcheck:
	@mkdir -p $(XCHECK_OUT)
	$(XCHECK_ICARUS) -s xcheck_tb -o $(XCHECK_OUT)/xcheck.vvp $(XCHECK_FILES) > $(XCHECK_OUT)/build.log 2>&1 \
	  || { grep -v "sorry" $(XCHECK_OUT)/build.log | tail -n 20; exit 1; }
	vvp -n $(XCHECK_OUT)/xcheck.vvp > $(XCHECK_OUT)/xcheck.log 2>&1; \
	  tail -n 12 $(XCHECK_OUT)/xcheck.log; \
	  grep -q "^XCHECK PASS" $(XCHECK_OUT)/xcheck.log

# The same check without a core reset must fail
xcheck-bad:
	@mkdir -p $(XCHECK_OUT)
	$(XCHECK_ICARUS) -s xcheck_no_core_reset -o $(XCHECK_OUT)/bad.vvp $(XCHECK_FILES) tests/cases/xcheck_no_core_reset.sv \
	  > $(XCHECK_OUT)/bad_build.log 2>&1 || { grep -v "sorry" $(XCHECK_OUT)/bad_build.log | tail -n 20; exit 1; }
	vvp -n $(XCHECK_OUT)/bad.vvp > $(XCHECK_OUT)/bad.log 2>&1; \
	  tail -n 3 $(XCHECK_OUT)/bad.log; \
	  if grep -q "^XCHECK FAIL" $(XCHECK_OUT)/bad.log; then echo "xcheck-bad: failed as expected"; \
	  else echo "xcheck-bad: the check passed without a core reset"; exit 1; fi

# The TAP's test controls with the two test control flops settling apart, in Icarus
SIM_TAP_OUT := $(SIM_TOP_OUT)/tap

sim-tap:
	@mkdir -p $(SIM_TAP_OUT)
	iverilog -g2012 -s jtag_tap_tb -o $(SIM_TAP_OUT)/tap.vvp rtl/common/sync_cell.sv rtl/top/jtag_tap.sv tb/jtag_tap_tb.sv \
	  > $(SIM_TAP_OUT)/build.log 2>&1 || { grep -v "sorry" $(SIM_TAP_OUT)/build.log | tail -n 20; exit 1; }
	vvp -n $(SIM_TAP_OUT)/tap.vvp > $(SIM_TAP_OUT)/tap.log 2>&1; \
	  grep -v "^tb/" $(SIM_TAP_OUT)/tap.log | tail -n 10; \
	  test "$$(grep -v '^tb/' $(SIM_TAP_OUT)/tap.log | tail -n 1)" = "BENCH PASS"
