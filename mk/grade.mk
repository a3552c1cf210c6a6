# ---------------------------------------------------------------------------
# grade.mk  The 144 MHz grade, a second level in the same outline
# ---------------------------------------------------------------------------

.PHONY: grade-tree grade-model-check grade-bench grade-lockstep grade-mutants grade-synth grade-place grade-ci \
        grade-gds grade-picture grade-own-checks grade-views grade-views-trial grade-lef-compare

GRADE          := $(TOP)_144
GRADE_OUT      := build/$(GRADE)
GRADE_TREE     := $(GRADE_OUT)/tree
GRADE_CONFIG   := signoff/$(GRADE).toml
GRADE_CHECKS   := build/checks_144
GRADE_PATCHES  := grade/grade144_rtl.patch
GRADE_SOURCES  := $(sort $(wildcard rtl/*.v model/*.py tb/*.sv tests/cases/*)) design.json
GRADE_RTL      := $(addprefix $(GRADE_TREE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# The grade's block files source the released ones, so every stage depends on both
GRADE_SETTINGS := flow/kit.tcl $(sort $(wildcard flow/$(TOP)/*.tcl flow/$(GRADE)/*.tcl))

# SRAM clock offset windows at slow and fast (sarmiento-dpc specification, section 10.2)
GRADE_SRAM_EARLY      := 0.6 1.0
GRADE_SRAM_EARLY_FAST := 0.26 0.43

# The grade's stages are the block's rules, run on its own folder, settings, constraints and RTL,
# inside the released outline
GRADE_MAKE     := $(MAKE) --no-print-directory BLOCK=$(GRADE) RTL="$(GRADE_RTL)" OUTLINE=flow/$(TOP)/outline.tcl \
                  CHECKS=$(GRADE_CHECKS) CHECK_PERIOD_PS=6944 CHECK_SRAM_EARLY="$(GRADE_SRAM_EARLY)" \
                  CHECK_SRAM_EARLY_FAST="$(GRADE_SRAM_EARLY_FAST)" \
                  VIEWS_SETUP=flow/$(TOP)/setup.tcl SETTINGS="$(GRADE_SETTINGS)"

# ---------------------------------------------------------------------------
# Patched copy: the block's function with the speed changes
# ---------------------------------------------------------------------------

$(GRADE_OUT)/tree.hash: FORCE
	@mkdir -p $(GRADE_OUT)
	$(call hash,$@,$(GRADE_PATCHES) $(GRADE_SOURCES) grade/tree_design.py)

$(GRADE_OUT)/design.json: $(GRADE_OUT)/tree.hash
	rm -rf $(GRADE_TREE)
	mkdir -p $(GRADE_TREE)
	cp -a rtl model tb tests design.json $(GRADE_TREE)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_TREE) -i $(CURDIR)/$$patch; done
	python3 grade/tree_design.py $(GRADE_TREE) $@

grade-tree: $(GRADE_OUT)/design.json

grade-model-check: $(GRADE_OUT)/design.json
	cd $(GRADE_TREE) && python3 model/dpc_model.py --self-test
	cd $(GRADE_TREE) && python3 model/gen_cases.py --check

GRADE_BENCH := build/bench/grade144

grade-bench: $(GRADE_OUT)/design.json
	mkdir -p $(GRADE_BENCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; b["files"].append(sys.argv[2]); b["plusargs"] = [run.split()[0] for run in b["plusargs"]]; json.dump(d, sys.stdout, indent=1)' \
	    $(GRADE_OUT)/design.json $(GRADE_TREE)/tb/tb_internal_checks.sv > $(GRADE_BENCH)/design.json
	scripts/run_bench.sh -d $(GRADE_BENCH)/design.json -o $(GRADE_BENCH) -p +cases=$(GRADE_TREE)/tests/cases

# The grade's RTL against the block's, edge by edge, on every case with three ready patterns
grade-lockstep: $(GRADE_OUT)/design.json
	scripts/lockstep.sh $(GRADE_TREE) . build/lockstep_144

grade-mutants: $(GRADE_OUT)/design.json
	signoff run $(GRADE_CONFIG) --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS) --out build/mutants_144

# ---------------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------------

grade-synth: $(GRADE_OUT)/design.json
	$(GRADE_MAKE) synth

# Through global placement, with the floorplan check and the early sign-off run, as CI runs it
grade-place: $(GRADE_OUT)/design.json
	$(GRADE_MAKE) ci-place

grade-ci: grade-model-check grade-bench grade-lockstep grade-mutants grade-place

grade-gds: $(GRADE_OUT)/design.json
	$(GRADE_MAKE) gds clock-reports

grade-picture: grade-gds
	$(GRADE_MAKE) picture

# ---------------------------------------------------------------------------
# Own checks, views and the drop-in comparison
# ---------------------------------------------------------------------------

grade-own-checks: $(GRADE_OUT)/design.json
	XCHECK_DESIGN=$(GRADE_OUT)/design.json $(GRADE_MAKE) own-checks

grade-views: $(GRADE_OUT)/design.json
	$(GRADE_MAKE) block-views VIEW_POWER=$(GRADE_CHECKS)/power
	$(PYTHON) scripts/lef_compare.py $(OUT)/views/$(TOP).lef $(GRADE_OUT)/views/$(TOP).lef \
	    | tee $(GRADE_OUT)/lef_compare.log

grade-views-trial: $(GRADE_OUT)/design.json
	$(GRADE_MAKE) block-views-trial VIEW_POWER=$(GRADE_CHECKS)/power
