# Protocol models (make model)

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := calendar_rtl read_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model model-tools

# Install the model checker when it is missing
model-tools:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

# Generate each verifier, then compile it
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	@echo "Model $*: generating the verifier"
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	@echo "Model $*: compiling"
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Run the models one after the other, so that no more than MODEL_THREADS
# threads run at once even under make -j. A failing model does not stop the next.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@failed=""; \
	for name in $(MODEL_NAMES); do \
	  echo "Model $$name: checking, at most $(MODEL_SECONDS) s"; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep -E "cover|states, " $(MODEL_BUILD)/$$name.log | sed "s/^[[:space:]]*/  /"; \
	  if [ $$status -eq 124 ]; then \
	    echo "Model $$name: did not finish within $(MODEL_SECONDS) s"; failed="$$failed $$name"; continue; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -A 3 "error trace for the error\|liveness property" $(MODEL_BUILD)/$$name.log | head -n 8; \
	    echo "Model $$name: FAILED, see $(MODEL_BUILD)/$$name.log"; failed="$$failed $$name"; continue; \
	  fi; \
	  echo "Model $$name: passed"; \
	done; \
	if [ -n "$$failed" ]; then echo "Models failed:$$failed"; exit 1; fi
