# Ordering protocol models

MODEL_BUILD := build/model
MODEL_NAMES := kva_messages kva_pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300

.PHONY: model
model:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MODEL_NAMES); do \
	  echo "model: $$name: generating C"; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection off \
	    --output $(MODEL_BUILD)/$$name.c model/murphi/$$name.m; \
	  echo "model: $$name: compiling"; \
	  gcc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  echo "model: $$name: checking (limit $(MODEL_SECONDS) s)"; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$name.log | tail -1); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name: FAIL, ran past $(MODEL_SECONDS) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log || true; \
	    echo "model: $$name: FAIL ($(MODEL_BUILD)/$$name.log)"; exit 1; \
	  fi; \
	  echo "model: $$name: PASS, $$states, $$seconds s"; \
	done
