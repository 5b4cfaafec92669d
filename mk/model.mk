# Murphi models

MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline

.PHONY: model model-tool $(MODEL_NAMES:%=model-%)
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_NAMES:%=model-%)

# Install rumur where the machine lacks it
model-tool:
	@command -v rumur >/dev/null 2>&1 || { echo "model: installing rumur"; apt-get update && apt-get install -y rumur; }

# Generate each verifier with two threads
$(MODEL_BUILD)/%.c: model/murphi/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $@"
	rumur --threads 2 --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Check one model within five minutes, failing on an error or a time-out
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $* (log in $(MODEL_BUILD)/$*.log)"
	@status=0; timeout 300 $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E '^[[:space:]]*cover ' $(MODEL_BUILD)/$*.log | tail -n 1 || true; \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log || true; \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED, over 300 s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -E 'failed|violated|Assertion|deadlock|error' $(MODEL_BUILD)/$*.log | head -n 5; \
	  echo "model: $* FAILED (exit $$status)"; exit 1; \
	fi; \
	echo "model: $* passed"
