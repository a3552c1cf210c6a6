# ---------------------------------------------------------------------------
# bench.mk  Testbench, reference model, coverage and mutant targets
# ---------------------------------------------------------------------------

.PHONY: bench model-check coverage mutants

BENCH_CONFIG := signoff/sarmiento_dpc.toml
BENCH_JOBS   ?= 4

bench:
	scripts/run_bench.sh

model-check:
	python3 model/dpc_model.py --self-test
	python3 model/gen_cases.py --check

coverage:
	signoff run $(BENCH_CONFIG) --only coverage -j $(BENCH_JOBS) --out build/coverage

mutants:
	signoff run $(BENCH_CONFIG) --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS) --out build/mutants
