# Murphi models, run outside CI

MODEL_DIR := build/model
MODEL_NAMES := messages pipeline
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

.PHONY: model model-force
.SECONDARY:

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Fail on any error, a missing summary or a run past the time limit.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/% model-force
	@echo "model: checking $*"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1; status=$$?; \
	end=$$(date +%s); \
	tail -n 8 $@.part; \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED, over $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: $* FAILED, exit $$status"; exit 1; fi; \
	grep -q "No error found" $@.part || { echo "model: $* FAILED, no summary"; exit 1; }; \
	echo "model: $* passed in $$((end - start)) s"; \
	mv $@.part $@
