# bench targets
CASES := tests/cases
BENCH_OUT := $(BUILD)/bench

.PHONY: cases cases-check bench
cases: ## regenerate the bench scenarios and expected results in tests/cases
	$(PYTHON) model/gen_cases.py --out $(CASES)

cases-check: ## fail if tests/cases differs from what the model writes now
	@scratch=$$(mktemp -d) && trap 'rm -rf $$scratch' EXIT && \
	$(PYTHON) model/gen_cases.py --out $$scratch && \
	diff -r $(CASES) $$scratch > /dev/null || { echo "tests/cases is out of date: run make cases"; exit 1; }

bench: ## run the top's testbench through sign-off
	signoff run signoff/src_top.toml --only design,bench --out $(BENCH_OUT)/so
