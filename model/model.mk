# model targets

MODEL_SOURCE := model/murphi
MODEL_BUILD := $(BUILD)/murphi
MODELS := src_protocol src_weight_pipe
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# Each line is a model, a constant to change, its wrong value, and the
# property that must then fail.
define MODEL_WRONG_RULES
src_protocol WRONG_RULE 1 register command executed twice
src_protocol WRONG_RULE 2 replay starts before the weights of complete feedback apply
src_protocol WRONG_RULE 3 replay reads only completed captures
src_protocol WRONG_RULE 4 no stale weight pending or active
src_protocol DECODER_IN_ORDER false feedback is used only against its own counts
src_weight_pipe WRONG_RULE 1 stale weight written into a pass opened for capture
src_weight_pipe WRONG_RULE 2 commit before the last weight write
src_weight_pipe WRONG_RULE 3 weight written after commit or revert
src_weight_pipe WRONG_RULE 4 stale weight written into a pass opened for capture
endef
export MODEL_WRONG_RULES

.PRECIOUS: $(MODEL_BUILD)/%.c

.PHONY: model model-wrong model-tools

model-tools:
	@command -v $(RUMUR) > /dev/null || (apt-get update && apt-get install -y rumur)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tools
	@mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

model: $(MODELS:%=$(MODEL_BUILD)/%.verifier)  ## check the Murphi models of the control protocol
	@set -e; \
	for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -Eo '^[[:space:]]*[0-9]+ states' $$log | tr -d '[:space:]states'); \
	  if [ $$status -eq 124 ]; then \
	    echo "$$name: FAIL, no result within $(MODEL_TIMEOUT) s"; exit 1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    grep -m1 -iE 'failed|not hit|deadlock|error' $$log || true; \
	    echo "$$name: FAIL, trace in $$log"; exit 1; \
	  fi; \
	  echo "$$name: pass, $$states states in $$seconds s"; \
	done

# Patch one rule wrong into a copy under build/, and expect that exact property to fail.
model-wrong: model-tools  ## show that each model fails on its known wrong rules
	@mkdir -p $(MODEL_BUILD)/wrong
	@set -e; \
	printf '%s\n' "$$MODEL_WRONG_RULES" | while read -r name constant value message; do \
	  base=$(MODEL_BUILD)/wrong/$$name.$$constant.$$value; \
	  sed "s/^  $$constant : [^;]*;/  $$constant : $$value;/" $(MODEL_SOURCE)/$$name.m > $$base.m; \
	  grep -q "^  $$constant : $$value;" $$base.m || { echo "$$name: no constant $$constant"; exit 1; }; \
	  $(RUMUR) --threads $(MODEL_THREADS) --output $$base.c $$base.m > /dev/null; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $$base.verifier > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -qF "$$message" $$base.log; then \
	    echo "$$name with $$constant = $$value: FAIL, expected \"$$message\" (exit $$status)"; exit 1; \
	  fi; \
	  echo "$$name with $$constant = $$value: fails as expected, $$message"; \
	done
