MODEL_SOURCES := $(wildcard model/*.m)
MODEL_DIR := build/model
MODEL_VERIFIERS := $(patsubst model/%.m,$(MODEL_DIR)/%,$(MODEL_SOURCES))
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CC ?= cc

# each flag reproduces one counterexample of the rules as first written
MODEL_VARIANTS := \
	link_protocol:STALE_REPLAY_HEADER \
	link_protocol:NAK_SENT_AT_BUILD \
	tx_pipeline:LITERAL_NAK_FLAG \
	tx_pipeline:LITERAL_REPLAY_FLUSH \
	tx_pipeline:LITERAL_WINDOW \
	tx_pipeline:LITERAL_TIMER \
	tx_pipeline:LITERAL_ROOM

.PHONY: model model-variants

model: $(MODEL_VERIFIERS)
	@for verifier in $(MODEL_VERIFIERS); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $$verifier > $$verifier.log 2>&1; status=$$?; \
	  echo "$$verifier: $$(grep -A 2 '^Status' $$verifier.log | tail -n 1 | tr -d '\t.'), $$(grep -o '[0-9]* states' $$verifier.log | tail -n 1), $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 124 ]; then echo "$$verifier timed out after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "$$verifier failed, see $$verifier.log"; exit 1; fi; \
	done

$(MODEL_DIR)/%: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

# every variant must fail, otherwise its check has gone blind
model-variants:
	@mkdir -p $(MODEL_DIR)/variants
	@for variant in $(MODEL_VARIANTS); do \
	  name=$${variant%%:*}; flag=$${variant##*:}; out=$(MODEL_DIR)/variants/$$name-$$flag; \
	  sed "s/^  $$flag: false;/  $$flag: true;/" model/$$name.m > $$out.m; \
	  grep -q "^  $$flag: true;" $$out.m || { echo "$$flag not found in model/$$name.m"; exit 1; }; \
	  rumur --threads $(MODEL_THREADS) --output $$out.c $$out.m && \
	  $(MODEL_CC) -O2 -mcx16 -o $$out $$out.c -lpthread || exit 1; \
	  timeout $(MODEL_TIME_LIMIT) $$out > $$out.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "$$name $$flag: $$(grep -m 1 -E 'Assertion failed|invariant .* failed|liveness .* failed' $$out.log | sed -e 's/.*: //' -e 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$name $$flag: expected a counterexample, verifier exit $$status"; exit 1; \
	  fi; \
	done
