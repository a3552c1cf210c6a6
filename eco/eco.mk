# ---------------------------------------------------------------------------
# eco.mk  ECO 1, settling count restart, on Release 1.2's database
# ---------------------------------------------------------------------------

.PHONY: eco-tree eco-model-check eco-bench eco-mutants eco-synth eco-changes eco1 eco-gds eco-picture \
        eco-own-checks eco-views eco-views-trial eco-ci

ECO1           := $(BLOCK)_eco1
ECO1_OUT       := build/$(ECO1)
ECO1_TREE      := $(ECO1_OUT)/tree
ECO1_CONFIG    := signoff/$(ECO1).toml
ECO1_CHECKS    := build/checks_eco1
ECO1_PATCHES   := eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_cases.patch
ECO1_SOURCES   := $(sort $(wildcard rtl/*.v model/*.py tb/*.sv tests/cases/*)) design.json
ECO1_RTL       := $(addprefix $(ECO1_TREE)/,$(RTL))
ECO1_MODULES   := $(shell sed -n 's|^+++ b/rtl/\(.*\)\.v$$|\1|p' eco/eco1_rtl.patch)
SRAM_SLOW_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# The defects case carries the settling count runs, and its 4.5 MB of case files are written here
# from the patched generator
ECO1_GENERATED := defects

# ---------------------------------------------------------------------------
# Patched copy of the RTL, model, bench and cases
# ---------------------------------------------------------------------------

$(ECO1_OUT)/tree.hash: FORCE
	@mkdir -p $(ECO1_OUT)
	$(call hash,$@,$(ECO1_PATCHES) $(ECO1_SOURCES) eco/tree_design.py)

$(ECO1_OUT)/design.json: $(ECO1_OUT)/tree.hash
	rm -rf $(ECO1_TREE)
	mkdir -p $(ECO1_TREE)
	cp -a rtl model tb tests design.json $(ECO1_TREE)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_TREE) -i $(CURDIR)/$$patch; done
	cd $(ECO1_TREE) && python3 model/gen_cases.py $(addprefix --only ,$(ECO1_GENERATED)) > /dev/null
	python3 eco/tree_design.py $(ECO1_TREE) $@

eco-tree: $(ECO1_OUT)/design.json

eco-model-check: $(ECO1_OUT)/design.json
	cd $(ECO1_TREE) && python3 model/dpc_model.py --self-test
	cd $(ECO1_TREE) && python3 model/gen_cases.py --check

ECO1_BENCH := build/bench/eco1

eco-bench: $(ECO1_OUT)/design.json
	mkdir -p $(ECO1_BENCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; b["files"].append(sys.argv[2]); b["plusargs"] = [run.split()[0] for run in b["plusargs"]]; json.dump(d, sys.stdout, indent=1)' \
	    $(ECO1_OUT)/design.json $(ECO1_TREE)/tb/tb_internal_checks.sv > $(ECO1_BENCH)/design.json
	scripts/run_bench.sh -d $(ECO1_BENCH)/design.json -o $(ECO1_BENCH) -p +cases=$(ECO1_TREE)/tests/cases

eco-mutants: $(ECO1_OUT)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS) --out build/mutants_eco1

eco-ci: eco-model-check eco-bench eco-mutants

# ---------------------------------------------------------------------------
# Resynthesis of the patched copy and the registers that it changes
# ---------------------------------------------------------------------------

$(ECO1_OUT)/synth.v: $(ECO1_OUT)/design.json flow/synth.tcl flow/abc.script flow/scan_map.v $(SETTINGS)
	FLOW_OUT=$(ECO1_OUT) FLOW_RTL="$(ECO1_RTL)" $(YOSYS) -q -l $(ECO1_OUT)/synth.log -c flow/synth.tcl > /dev/null

eco-synth: $(ECO1_OUT)/synth.v

$(ECO1_OUT)/changes.txt: $(ECO1_OUT)/design.json eco/eco1_changes.tcl
	ECO_RTL_RELEASE="$(RTL)" ECO_RTL_PATCHED="$(ECO1_RTL)" ECO_TOP=$(BLOCK) ECO_MODULES="$(ECO1_MODULES)" \
	    ECO_SRAM_LIB=$(SRAM_SLOW_LIB) ECO_CHANGES=$@ $(YOSYS) -q -l $(ECO1_OUT)/changes.log -c eco/eco1_changes.tcl > /dev/null
	@cat $@

eco-changes: $(ECO1_OUT)/changes.txt

# ---------------------------------------------------------------------------
# The edit on the released database, and its GDS
# ---------------------------------------------------------------------------

ECO1_INPUTS := $(OUT)/final.odb $(OUT)/fill.json $(ECO1_OUT)/changes.txt eco/eco1.tcl $(SETTINGS) $(SDC)

$(ECO1_OUT)/eco1.hash: $(OUT)/final.odb $(ECO1_OUT)/changes.txt FORCE
	$(call hash,$@,$(ECO1_INPUTS))

$(ECO1_OUT)/final.odb: $(ECO1_OUT)/eco1.hash $(ECO1_OUT)/synth.v
	ECO_START=$(OUT)/final.odb ECO_OUT=$(ECO1_OUT) ECO_CHANGES=$(ECO1_OUT)/changes.txt ECO_FILL_RULES=$(OUT)/fill.json \
	    $(call TIMED,eco1) $(OPENROAD) eco/eco1.tcl > $(ECO1_OUT)/eco1.log 2>&1 || { tail -30 $(ECO1_OUT)/eco1.log; exit 1; }
	@grep "^eco1:" $(ECO1_OUT)/eco1.log

eco1: $(ECO1_OUT)/final.odb

$(ECO1_OUT)/final.gds: $(ECO1_OUT)/final.odb flow/stream.py
	$(PYTHON) flow/stream.py $(BLOCK) $(ECO1_OUT)/final.def $@ > $(ECO1_OUT)/gds.log 2>&1 \
	    || { tail -20 $(ECO1_OUT)/gds.log; exit 1; }
	@tail -1 $(ECO1_OUT)/gds.log

eco-gds: $(ECO1_OUT)/final.gds

# The ECO's region in Release 1.2's layout and in the ECO's, side by side
eco-picture: $(ECO1_OUT)/final.gds eco/eco1_picture.py
	$(PYTHON) eco/eco1_picture.py $(OUT)/final.gds $(ECO1_OUT)/final.gds $(ECO1_OUT)/final.def $(ECO1_OUT)/region.png

# ---------------------------------------------------------------------------
# Own checks and views of the ECO's database
# ---------------------------------------------------------------------------

# The floorplan and scan chains are the released ones, which the ECO keeps. The reset simulation
# runs the patched RTL beside the ECO's netlist.
eco-own-checks: $(ECO1_OUT)/design.json
	XCHECK_DESIGN=$(ECO1_OUT)/design.json $(MAKE) --no-print-directory own-checks CHECKS=$(ECO1_CHECKS) CHECK_DB=$(ECO1_OUT)/final.odb \
	    CHECK_GDS=$(ECO1_OUT)/final.gds CHECK_SPEF_DIR=build/signoff/$(ECO1)/parasitics

# The views rules are run on the ECO's folder; -o keeps make from building its database again
ECO1_VIEWS_ARGS := OUT=$(ECO1_OUT) SIGNOFF_OUT=build/signoff/$(ECO1) VIEW_POWER=$(ECO1_CHECKS)/power \
                  -o $(ECO1_OUT)/final.odb -o $(ECO1_OUT)/final.gds

eco-views:
	$(MAKE) --no-print-directory block-views $(ECO1_VIEWS_ARGS)

eco-views-trial:
	$(MAKE) --no-print-directory block-views-trial $(ECO1_VIEWS_ARGS)
