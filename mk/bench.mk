# ---------------------------------------------------------------------------
# bench.mk  Testbench, reference model, coverage and mutant targets
# ---------------------------------------------------------------------------

.PHONY: bench model-check coverage mutants

BENCH_CONFIG := signoff/sarmiento_dpc.toml
BENCH_JOBS   ?= 4

# The bound checks of tb/tb_internal_checks.sv reach inside the RTL, which the sign-off bench must
# not, so they are added to the bench files here only.
BENCH_CHECKED := build/bench/checked

bench:
	mkdir -p $(BENCH_CHECKED)
	python3 -c 'import json, sys; d = json.load(open("design.json")); d["bench"]["files"].append("tb/tb_internal_checks.sv"); json.dump(d, sys.stdout, indent=1)' > $(BENCH_CHECKED)/design.json
	scripts/run_bench.sh -d $(BENCH_CHECKED)/design.json -o $(BENCH_CHECKED)

model-check:
	python3 model/dpc_model.py --self-test
	python3 model/gen_cases.py --check

coverage:
	signoff run $(BENCH_CONFIG) --only coverage -j $(BENCH_JOBS) --out build/coverage

mutants:
	signoff run $(BENCH_CONFIG) --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS) --out build/mutants
