# Slice testbench runs

SIM_SLICE_OUT     := build/bench_slice
SIM_SLICE_PERIOD  := 0.943
SIM_SLICE_THREADS ?= 3
SIM_SLICE_DEPTHS  := 8 24

# One run a word, plusargs joined by commas
SIM_SLICE_RUNS       ?= hits misses request_order latency_after_miss control reset bist reset,stride=1
SIM_SLICE_DEPTH_RUNS ?= misses

# Packages first, then the slice RTL, the macro models and the bench
SIM_SLICE_RTL   := $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
SIM_SLICE_FILES := $(filter %_pkg.sv,$(SIM_SLICE_RTL)) $(filter-out %_pkg.sv,$(SIM_SLICE_RTL)) \
                   tb/tlb_fault_pkg.sv $(sort $(wildcard tb/macros/*.sv)) model/tlb_ref_pkg.sv tb/tlb_slice_tb.sv

# Kit cells that the wrappers instantiate, read as a library
SIM_SLICE_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

SIM_SLICE_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                       -j $(SIM_SLICE_THREADS) --top-module tlb_slice_tb $(addprefix -v ,$(SIM_SLICE_CELLS))

# Run a built bench once per run word in a folder, and print each verdict: binary, folder, runs
define sim_slice_runs
	@failed=0; \
	for run in $(3); do \
	  log=$(2)/$$(echo $$run | tr ',=' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(1) +test=$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_SLICE_PERIOD) > $$log 2>&1; \
	  took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	    printf "%-24s pass  %6.1f s  %s\n" $$run $$took "$$(grep -m 1 '^FIGURE cycles' $$log)"; \
	  else \
	    printf "%-24s FAIL  %6.1f s  %s\n" $$run $$took "$$(grep -m 1 'ERROR\|%Error\|watchdog' $$log)"; \
	    failed=$$((failed+1)); \
	  fi; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: sim-slice sim-depths

# Build the bench once, then run every test
sim-slice:
	@mkdir -p $(SIM_SLICE_OUT)
	$(SIM_SLICE_VERILATOR) --Mdir $(SIM_SLICE_OUT)/obj -o tlb_slice_tb $(SIM_SLICE_FILES) > $(SIM_SLICE_OUT)/build.log 2>&1 \
	  || { tail -n 30 $(SIM_SLICE_OUT)/build.log; exit 1; }
	$(call sim_slice_runs,$(SIM_SLICE_OUT)/obj/tlb_slice_tb,$(SIM_SLICE_OUT),$(SIM_SLICE_RUNS))

# Verilator's -G reaches only the top module, so the bench hands the depth to its slice instance
sim-depths: $(addprefix sim-depth-,$(SIM_SLICE_DEPTHS))

sim-depth-%:
	@mkdir -p $(SIM_SLICE_OUT)/depth$*
	$(SIM_SLICE_VERILATOR) -GREPLAY_DEPTH=$* '+define+SLICE_PARAMETERS=#(.REPLAY_DEPTH(REPLAY_DEPTH))' \
	  --Mdir $(SIM_SLICE_OUT)/depth$*/obj -o tlb_slice_tb $(SIM_SLICE_FILES) > $(SIM_SLICE_OUT)/depth$*/build.log 2>&1 \
	  || { tail -n 30 $(SIM_SLICE_OUT)/depth$*/build.log; exit 1; }
	$(call sim_slice_runs,$(SIM_SLICE_OUT)/depth$*/obj/tlb_slice_tb,$(SIM_SLICE_OUT)/depth$*,$(SIM_SLICE_DEPTH_RUNS))
