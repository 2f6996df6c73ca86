# MURPHI MODELS
MODEL_DIR := build/model
MODEL_NAMES := probe_pipeline page_protocol
MODEL_THREADS := 2

.PHONY: model $(MODEL_NAMES:%=model-%)
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

model: $(MODEL_NAMES:%=model-%)

$(MODEL_DIR)/%.c: murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# The verifier exits non-zero on a failed invariant or assertion, a read of
# an undefined field and a deadlock. The timeout keeps a grown model from
# running past five minutes.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_DIR)/%.verifier
	@timeout 300 $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then tail -n 40 $(MODEL_DIR)/$*.log; echo "model $*: FAILED ($$status)"; exit 1; fi; \
	echo "model $*: $$(grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*//')"
