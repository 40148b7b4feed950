# Ordering protocol models

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_SWITCHES := CLOSE_OLDER_ONLY CLOSE_AFTER_COMMIT ORDER_AT_PORT CLOSED_PAIR_IS_NEW CLOSE_WHILE_WAITING ALLOCATE_CLOSED_ONLY \
  CLOSE_NEWER_WHILE_WAITING CLOSE_UNAPPENDED_NEWER FIRST_BEAT_BEFORE_QUERY CLOSE_NEWER_ON_HOST_ORDER \
  CLOSE_WAITING_QUERIES CLOSE_NEWER_WITH_FIRST_BEAT RECORD_SAME_CYCLE_OVERWRITE

# model name, traffic (legal, or one kind of contract break), deadlock mode, and decode for a
# host that waits for each result before its next append
MODEL_RUNS := \
  kva_messages:legal:stuck \
  kva_messages:order:stuck \
  kva_messages:late:stuck \
  kva_messages:short:stuck \
  kva_messages:legal:stuck:decode \
  kva_messages:late:stuck:decode \
  kva_pipeline:legal:stuttering \
  kva_pipeline:order:stuttering \
  kva_pipeline:late:stuttering \
  kva_pipeline:short:stuttering \
  kva_pipeline:legal:stuttering:decode \
  kva_pipeline:late:stuttering:decode

# Run the checks: $(1) runs, $(2) rule edits, $(3) pass or error expected, $(4) log suffix
define model_check
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@mkdir -p $(MODEL_BUILD)
	@failed=0; for run in $(1); do \
	  IFS=: read -r name kind deadlock host <<< "$$run"; \
	  tag=$$name.$$kind$${host:+.$$host}$(4); \
	  echo "model: $$tag: generating C"; \
	  sed -e "s/^\(\s*$${kind^^}_BREAKS\):\s*false;/\1: true;/" \
	    -e "s/^\(\s*$${host^^}_HOST\):\s*false;/\1: true;/" $(2) model/murphi/$$name.m > $(MODEL_BUILD)/$$tag.m; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection $$deadlock \
	    --output $(MODEL_BUILD)/$$tag.c $(MODEL_BUILD)/$$tag.m || { failed=1; continue; }; \
	  echo "model: $$tag: compiling"; \
	  gcc -O2 -mcx16 -o $(MODEL_BUILD)/$$tag $(MODEL_BUILD)/$$tag.c -lpthread || { failed=1; continue; }; \
	  echo "model: $$tag: checking (limit $(MODEL_SECONDS) s)"; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$tag > $(MODEL_BUILD)/$$tag.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$tag.log | tail -1); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$tag: FAIL, ran past $(MODEL_SECONDS) s"; failed=1; continue; \
	  fi; \
	  found=$$(sed -n '/error trace for/{n;n;p;q}' $(MODEL_BUILD)/$$tag.log | sed 's/^\s*//'); \
	  if [ "$(3)" = error ]; then \
	    if [ -n "$$found" ]; then \
	      echo "model: $$tag: PASS, counterexample found ($$found), $$states, $$seconds s"; \
	    else \
	      echo "model: $$tag: FAIL, no counterexample ($(MODEL_BUILD)/$$tag.log)"; failed=1; \
	    fi; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$tag.log; then \
	    echo "model: $$tag: FAIL, $${found:-verifier exited with $$status}, $$states ($(MODEL_BUILD)/$$tag.log)"; failed=1; \
	  else \
	    echo "model: $$tag: PASS, $$states, $$seconds s"; \
	  fi; \
	done; exit $$failed
endef

# Check the rules as changed, legal traffic and contract breaks
.PHONY: model
model:
	$(call model_check,$(MODEL_RUNS),,pass,)

# Check that the rules as first written still fail at this size
.PHONY: model-stated
model-stated:
	$(call model_check,$(MODEL_RUNS),$(foreach s,$(MODEL_SWITCHES),-e 's/^\(\s*$(s)\):\s*true;/\1: false;/'),error,.stated)
