# Murphi protocol models, checked with rumur

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS := acc_lines acc_pipeline

.PHONY: model bank-map
model: bank-map $(MODELS:%=$(MODEL_BUILD)/%.log)

# The bank map against the read-to-write distance, by enumeration
bank-map:
	$(PYTHON) model/bank_map.py

$(MODEL_BUILD)/%.c: model/%.m mk/model.mk
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --colour off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The log is kept only for a run that ends with no error, so that make runs a failed
# or unfinished model again. Its failing output stays in the .fail file.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	rm -f $@ $(MODEL_BUILD)/$*.fail
	status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.fail 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.fail; then \
	  mv $(MODEL_BUILD)/$*.fail $@; \
	  grep -E 'states, .* rules fired' $@; \
	elif [ $$status -eq 124 ]; then \
	  echo "$*: no result within $(MODEL_TIMEOUT) s"; exit 1; \
	else \
	  grep -E -A2 'error trace for|violated|not hit' $(MODEL_BUILD)/$*.fail | head -20; \
	  echo "$*: failed, see $(MODEL_BUILD)/$*.fail"; exit 1; \
	fi

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
