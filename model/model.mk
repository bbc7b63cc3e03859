# Protocol models

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --pack-state off --colour off
MODEL_CC := cc -O2 -mcx16

# The message model ends every run in a quiet block with a rule that fires
# in place, so only a state with no rule at all counts as a deadlock there.
MODEL_DEADLOCK_ssc_messages := stuck
MODEL_DEADLOCK_ssc_credits := stuck
MODEL_DEADLOCK_ssc_pipeline := stuttering

.PHONY: model model-messages model-credits model-pipeline
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: model-messages model-credits model-pipeline

# Run a verifier under the time limit and pass only on its own verdict
define model_run
	@echo "model: checking $(1) (limit $(MODEL_SECONDS) s, $(MODEL_THREADS) threads)"
	@status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1).verifier > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	  grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log | grep -v '^[[:space:]]*$$' || true; \
	  grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | tail -n 1 || true; \
	  if [ $$status -eq 124 ]; then echo "model: $(1) FAIL (time-out)"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "model: $(1) FAIL (exit $$status, see $(MODEL_BUILD)/$(1).log)"; exit 1; fi; \
	  if ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then echo "model: $(1) FAIL (no verdict in the log)"; exit 1; fi; \
	  echo "model: $(1) PASS"
endef

model-messages: $(MODEL_BUILD)/ssc_messages.verifier
	$(call model_run,ssc_messages)

model-credits: $(MODEL_BUILD)/ssc_credits.verifier
	$(call model_run,ssc_credits)

model-pipeline: $(MODEL_BUILD)/ssc_pipeline.verifier
	$(call model_run,ssc_pipeline)

# Fill the credits with three requests in flight and no receive resets
$(MODEL_BUILD)/ssc_credits.m: model/ssc_messages.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  FABRIC_OUTSTANDING: 2;/  FABRIC_OUTSTANDING: 3;/' \
	    -e 's/^  RECEIVE_RESETS: true;/  RECEIVE_RESETS: false;/' $< > $@.tmp
	grep -q '^  FABRIC_OUTSTANDING: 3;' $@.tmp
	grep -q '^  RECEIVE_RESETS: false;' $@.tmp
	mv $@.tmp $@

# Generate and compile a verifier
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating the $* verifier"
	$(MODEL_RUMUR) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@echo "model: generating the $* verifier"
	$(MODEL_RUMUR) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread
