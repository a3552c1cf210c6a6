# ---------------------------------------------------------------------------
# Makefile  sarmiento_dpc build, flow and checks
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c

TOP          := sarmiento_dpc
BLOCK        := $(TOP)
BLOCK_DIR    := flow/$(BLOCK)
OUT          := build/$(BLOCK)
RTL          ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OUTLINE      ?= $(BLOCK_DIR)/outline.tcl
SDC          := constraints/$(BLOCK)_func.sdc constraints/$(BLOCK)_shift.sdc
CONFIG       := signoff/$(BLOCK).toml

export FLOW_BLOCK := $(BLOCK_DIR)
export FLOW_OUT   := $(OUT)

YOSYS        := yosys
OPENROAD     := openroad -no_init -exit
PYTHON       := $(PYTHON_EXE)
TIMED        = /usr/bin/time -f "$(1) %e s %M kB" -a -o $(OUT)/stage_times.txt
SETTINGS     := flow/kit.tcl $(BLOCK_DIR)/setup.tcl

# A stage reruns only when the content of its inputs changes. Each stage depends on a hash file,
# which is rewritten only when the hash of its inputs differs from the stored one.
define hash
	@mkdir -p $(OUT)
	@{ sha256sum $(2); echo "$(FLOW_HOME) $(PDK_ROOT)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# One OpenROAD stage: name, script. The log keeps the run; its tail is shown on failure.
define openroad_stage
	$(call TIMED,$(1)) $(OPENROAD) $(2) > $(OUT)/$(1).log 2>&1 || { tail -30 $(OUT)/$(1).log; exit 1; }
endef

.PHONY: all synth outline floorplan place scan cts port_hold grt route eco final gds views report clock-reports \
        check-modes check-floorplan early picture ci-place ci signoff clean-flow FORCE

all: gds

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_INPUTS := $(RTL) flow/synth.tcl flow/abc.script flow/scan_map.v $(SETTINGS)

$(OUT)/synth.hash: FORCE
	$(call hash,$@,$(SYNTH_INPUTS))

$(OUT)/synth.v: $(OUT)/synth.hash
	FLOW_RTL="$(RTL)" $(call TIMED,synth) $(YOSYS) -q -l $(OUT)/synth.log -c flow/synth.tcl > /dev/null

synth: $(OUT)/synth.v

# The outline is written once from the first synthesis and committed; it is frozen at RTL freeze
outline: $(OUT)/synth.v
	FLOW_NETLIST=$(OUT)/synth.v FLOW_OUTLINE=$(OUTLINE) $(OPENROAD) flow/outline.tcl | tee $(OUT)/outline.log

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

FLOORPLAN_INPUTS := $(OUT)/synth.v $(OUTLINE) flow/floorplan.tcl $(SETTINGS) $(BLOCK_DIR)/floorplan.tcl $(SDC)

$(OUT)/floorplan.hash: $(OUT)/synth.v FORCE
	$(call hash,$@,$(FLOORPLAN_INPUTS))

$(OUT)/floorplan.odb: $(OUT)/floorplan.hash
	FLOW_NETLIST=$(OUT)/synth.v FLOW_OUTLINE=$(OUTLINE) $(call openroad_stage,floorplan,flow/floorplan.tcl)

floorplan: $(OUT)/floorplan.odb

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

PLACE_INPUTS := $(OUT)/floorplan.odb flow/place.tcl $(SETTINGS) $(BLOCK_DIR)/clock.tcl $(SDC)

$(OUT)/place.hash: $(OUT)/floorplan.odb FORCE
	$(call hash,$@,$(PLACE_INPUTS))

$(OUT)/global.odb: $(OUT)/place.hash
	$(call openroad_stage,place,flow/place.tcl)

place: $(OUT)/global.odb

# ---------------------------------------------------------------------------
# Scan chains, repair and legal placement
# ---------------------------------------------------------------------------

SCAN_INPUTS := $(OUT)/global.odb flow/scan.tcl flow/spares.tcl $(SETTINGS) $(SDC)

$(OUT)/scan.hash: $(OUT)/global.odb FORCE
	$(call hash,$@,$(SCAN_INPUTS))

$(OUT)/placed.odb: $(OUT)/scan.hash
	$(call openroad_stage,scan,flow/scan.tcl)

scan: $(OUT)/placed.odb

$(OUT)/place_timing.rpt: $(OUT)/placed.odb flow/report.tcl
	FLOW_DB=$(OUT)/placed.odb FLOW_REPORT=$@ $(OPENROAD) flow/report.tcl > $(OUT)/report.log 2>&1 \
	    || { tail -20 $(OUT)/report.log; exit 1; }
	@grep -E "^(worst slack|tns)" $@

report: $(OUT)/place_timing.rpt

# ---------------------------------------------------------------------------
# Clock tree and timing repair
# ---------------------------------------------------------------------------

CTS_INPUTS := $(OUT)/placed.odb flow/cts.tcl flow/clock_tools.tcl $(SETTINGS) $(SDC)

$(OUT)/cts.hash: $(OUT)/placed.odb FORCE
	$(call hash,$@,$(CTS_INPUTS))

$(OUT)/cts.odb: $(OUT)/cts.hash
	$(call openroad_stage,cts,flow/cts.tcl)

cts: $(OUT)/cts.odb

# Clock arrival, SRAM clock offset and slack of a stage, one corner a session
CLOCK_REPORT = FLOW_DB=$(1) FLOW_PARASITICS=$(2) FLOW_CORNER=$(3) FLOW_REPORT=$(4) \
	$(OPENROAD) flow/clock_report.tcl > $(4:.rpt=.log) 2>&1 || { tail -20 $(4:.rpt=.log); exit 1; }

$(OUT)/cts_clock_%.rpt: $(OUT)/cts.odb flow/clock_report.tcl flow/clock_tools.tcl
	$(call CLOCK_REPORT,$<,placement,$*,$@)

# ---------------------------------------------------------------------------
# Input-port hold at fast, one mode a session
# ---------------------------------------------------------------------------

PORT_HOLD_INPUTS := $(OUT)/cts.odb flow/port_hold.tcl $(SETTINGS) $(SDC)

$(OUT)/port_hold.hash: $(OUT)/cts.odb FORCE
	$(call hash,$@,$(PORT_HOLD_INPUTS))

$(OUT)/port_hold.odb: $(OUT)/port_hold.hash
	FLOW_SDC=constraints/$(BLOCK)_func.sdc FLOW_PORT_HOLD_IN=$(OUT)/cts.odb FLOW_PORT_HOLD_OUT=$(OUT)/port_hold_func.odb \
	    $(call openroad_stage,port_hold_func,flow/port_hold.tcl)
	FLOW_SDC=constraints/$(BLOCK)_shift.sdc FLOW_PORT_HOLD_IN=$(OUT)/port_hold_func.odb FLOW_PORT_HOLD_OUT=$@ \
	    $(call openroad_stage,port_hold_shift,flow/port_hold.tcl)
	@grep -h "^port_hold:" $(OUT)/port_hold_func.log $(OUT)/port_hold_shift.log

port_hold: $(OUT)/port_hold.odb

# ---------------------------------------------------------------------------
# Global route, detailed route and ECO
# ---------------------------------------------------------------------------

GRT_INPUTS := $(OUT)/port_hold.odb flow/grt.tcl $(SETTINGS) $(SDC)

$(OUT)/grt.hash: $(OUT)/port_hold.odb FORCE
	$(call hash,$@,$(GRT_INPUTS))

$(OUT)/grt.odb: $(OUT)/grt.hash
	$(call openroad_stage,grt,flow/grt.tcl)

grt: $(OUT)/grt.odb

ROUTE_INPUTS := $(OUT)/grt.odb flow/route.tcl flow/fill_cells.tcl $(SETTINGS)

$(OUT)/route.hash: $(OUT)/grt.odb FORCE
	$(call hash,$@,$(ROUTE_INPUTS))

$(OUT)/routed.odb: $(OUT)/route.hash
	$(call openroad_stage,route,flow/route.tcl)

route: $(OUT)/routed.odb

# The ECO judges the routed database on sign-off's parasitics of it where ECO_PARASITICS names
# the folder that holds them (sign-off's parasitics/ of a final.odb that the ECO passed on
# unchanged), and else on the flow's own extraction, in a session of its own: extraction orders
# the wires again, and the router cannot route a database so ordered (runs/r06_eco.rst).
ECO_PARASITICS ?=
ECO_SPEF     := $(if $(ECO_PARASITICS),$(or $(wildcard $(ECO_PARASITICS)/slow_*.spef $(ECO_PARASITICS)/fast_*.spef),\
                    $(error ECO_PARASITICS=$(ECO_PARASITICS) holds no slow_*.spef or fast_*.spef)))
ECO_INPUTS   := $(OUT)/routed.odb $(BLOCK_DIR)/eco.tcl flow/clock_tools.tcl flow/fill_cells.tcl $(SETTINGS) $(SDC) $(ECO_SPEF)

$(OUT)/eco.hash: $(OUT)/routed.odb FORCE
	$(call hash,$@,$(ECO_INPUTS))

$(OUT)/eco.odb: $(OUT)/eco.hash
ifeq ($(ECO_PARASITICS),)
	FLOW_ECO_STEP=extract $(call openroad_stage,eco_extract,$(BLOCK_DIR)/eco.tcl)
endif
	FLOW_ECO_PARASITICS=$(ECO_PARASITICS) $(call openroad_stage,eco,$(BLOCK_DIR)/eco.tcl)
	@grep "^eco:" $(OUT)/eco.log
	FLOW_ECO_STEP=size $(call openroad_stage,eco_size,$(BLOCK_DIR)/eco.tcl)
	@grep "^eco:" $(OUT)/eco_size.log

eco: $(OUT)/eco.odb

# ---------------------------------------------------------------------------
# Final database, views and GDS
# ---------------------------------------------------------------------------

$(OUT)/fill.json: flow/fill_rules.py
	$(PYTHON) flow/fill_rules.py $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $@

FINAL_INPUTS := $(OUT)/eco.odb $(OUT)/fill.json flow/final.tcl flow/fill_keepout.tcl $(SETTINGS) $(SDC)

$(OUT)/final.hash: $(OUT)/eco.odb $(OUT)/fill.json FORCE
	$(call hash,$@,$(FINAL_INPUTS))

$(OUT)/final.odb: $(OUT)/final.hash
	$(call openroad_stage,final,flow/final.tcl)

final: $(OUT)/final.odb

$(OUT)/final.gds: $(OUT)/final.odb flow/stream.py
	$(call TIMED,gds) $(PYTHON) flow/stream.py $(TOP) $(OUT)/final.def $@ > $(OUT)/gds.log 2>&1 \
	    || { tail -20 $(OUT)/gds.log; exit 1; }
	@tail -1 $(OUT)/gds.log

gds: $(OUT)/final.gds

# Hand-off views (integration notes, section 1): LEF, Liberty at slow and fast in both modes, SPEF
# at slow and fast, self-contained SDC of both modes, netlist, GDS and the SRAM currents, each from
# the final database. Every stage is an OpenROAD session of its own and reruns when its inputs change:
#   views_rc          the corners' parasitics as the sign-off command extracts them
#   views_sdc_MODE    the mode's SDC with the clock arrival reference resolved, and its model variant
#   views_MODE_CORNER the timing model of one mode and corner; func slow also writes the abstract
#   views_sdc_check_MODE  the SDC view read in a session that has only the views and the kit
# The project's own hand-off check (scripts/check_views.py) runs last, and its failure fails views.
VIEWS        := $(OUT)/views
VIEWS_WORK   := $(OUT)/views_work
VIEW_MODES   := func shift
VIEW_CORNERS := slow fast
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_shift_$(corner).lib)
VIEW_POWER   := build/checks/power
SIGNOFF_OUT  := build/signoff/$(BLOCK)
VIEWS_SETUP  := $(BLOCK_DIR)/setup.tcl

# The stamps are kept, so that a second make views reruns nothing that is up to date
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/sdc_$(mode).done $(VIEWS_WORK)/sdc_check_$(mode).done)

$(VIEWS_WORK)/rc.done: $(OUT)/final.odb flow/views_rc.tcl $(SETTINGS)
	@mkdir -p $(VIEWS_WORK)
	$(call openroad_stage,views_rc,flow/views_rc.tcl)
	@touch $@

$(VIEWS_WORK)/sdc_%.done: $(VIEWS_WORK)/rc.done constraints/$(BLOCK)_%.sdc flow/views_sdc.tcl
	FLOW_MODE=$* $(call openroad_stage,views_sdc_$*,flow/views_sdc.tcl)
	@touch $@

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_shift_$(corner).lib): $(VIEWS)/$(TOP)_shift_%.lib: \
        $(VIEWS_WORK)/sdc_shift.done flow/views.tcl
	FLOW_CORNER=$* FLOW_MODE=shift $(call openroad_stage,views_shift_$*,flow/views.tcl)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib): $(VIEWS)/$(TOP)_%.lib: \
        $(VIEWS_WORK)/sdc_func.done flow/views.tcl
	FLOW_CORNER=$* FLOW_MODE=func $(call openroad_stage,views_func_$*,flow/views.tcl)

# The abstract LEF gets each pin's metal, diffusion and gate area, which OpenROAD leaves out
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

$(VIEWS)/$(TOP).lef: $(VIEWS)/$(TOP)_slow.lib $(OUT)/final.def flow/lef_antenna.py
	$(PYTHON) flow/lef_antenna.py $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	    $(OUT)/final.def $(VIEWS_WORK)/$(TOP)_abstract.lef $@

$(VIEWS)/final.v: $(OUT)/final.v
	cp $< $@

$(VIEWS)/final.gds: $(OUT)/final.gds
	cp $< $@

$(VIEWS_WORK)/sdc_check_%.done: $(VIEWS_WORK)/sdc_%.done $(VIEWS)/final.v flow/views_sdc_check.tcl
	FLOW_MODE=$* $(call openroad_stage,views_sdc_check_$*,flow/views_sdc_check.tcl)
	@grep "^views_sdc_check" $(OUT)/views_sdc_check_$*.log
	@touch $@

# SRAM currents: the sign-off IR analysis's figure and the own power check's sweep, which both need
# their runs on this database; scripts/sram_current.py says which to run when they are missing
$(VIEWS)/$(TOP)_sram_current.txt: $(OUT)/final.odb $(VIEWS_WORK)/rc.done scripts/sram_power.tcl scripts/sram_current.py \
                                    $(wildcard $(VIEW_POWER)/saif/sweep.saif $(VIEW_POWER)/saif/full.saif $(SIGNOFF_OUT)/report.json)
	SRAM_DB=$(OUT)/final.odb SRAM_SAIF_DIR=$(VIEW_POWER)/saif SRAM_SPEF=$(VIEWS_WORK)/$(TOP)_typical.spef \
	    SRAM_OUT=$(VIEWS_WORK)/sram_power.tsv $(OPENROAD) scripts/sram_power.tcl > $(OUT)/views_sram.log 2>&1 \
	    || { tail -20 $(OUT)/views_sram.log; exit 1; }
	$(PYTHON) scripts/sram_current.py $(OUT)/final.odb $(SIGNOFF_OUT) $(VIEW_POWER) $(VIEWS_WORK)/sram_power.tsv $@

# Spare cells for the block owner's ECOs: one row per cell with its place and pins. A level whose
# settings place spares fails here when the database holds none.
$(VIEWS)/$(TOP)_spares.txt: $(OUT)/final.odb scripts/spare_list.tcl $(SETTINGS)
	@mkdir -p $(VIEWS)
	SPARE_DB=$(OUT)/final.odb SPARE_LIST=$@ $(OPENROAD) scripts/spare_list.tcl > $(OUT)/views_spares.log 2>&1 \
	    || { tail -20 $(OUT)/views_spares.log; exit 1; }
	@tail -1 $(OUT)/views_spares.log

block-views: $(VIEW_LIBS) $(VIEWS)/$(TOP).lef $(VIEWS)/final.v $(VIEWS)/final.gds $(VIEWS)/$(TOP)_sram_current.txt \
       $(VIEWS)/$(TOP)_spares.txt $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/sdc_check_$(mode).done) scripts/check_views.py
	$(PYTHON) scripts/check_views.py $(VIEWS) $(OUTLINE) $(VIEWS_SETUP) | tee $(OUT)/views_check.log
	ls $(VIEWS)

# Integration trial: the views read into a fresh session with a small top, each port timed through
# the Liberty model at slow and fast in both modes, against the block's own timing
.PHONY: block-views block-views-trial views-trial
block-views-trial: block-views scripts/views_trial.sh scripts/views_trial.tcl scripts/views_compare.py
	scripts/views_trial.sh $(OUT)/views_trial | tee $(OUT)/views_trial.log

# The 120 MHz grade's database and the 144 MHz grade's (mk/grade.mk)
views: block-views grade-views

views-trial: block-views-trial grade-views-trial

$(OUT)/final_clock_%.rpt: $(OUT)/final.odb flow/clock_report.tcl flow/clock_tools.tcl
	$(call CLOCK_REPORT,$<,$(OUT)/final.spef,$*,$@)

clock-reports: $(OUT)/cts_clock_slow.rpt $(OUT)/cts_clock_fast.rpt $(OUT)/final_clock_slow.rpt $(OUT)/final_clock_fast.rpt

# Placed and routed pictures for the README
picture: $(OUT)/placed.odb $(OUT)/final.gds scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py > $(OUT)/picture.log 2>&1 || { tail -20 $(OUT)/picture.log; exit 1; }

# ---------------------------------------------------------------------------
# Checks on the placed database
# ---------------------------------------------------------------------------

check-modes: $(OUT)/placed.odb
	for sdc in $(SDC); do \
	    FLOW_DB=$(OUT)/placed.odb FLOW_SDC=$$sdc $(OPENROAD) flow/check_mode.tcl > $(OUT)/check_$$(basename $$sdc .sdc).log 2>&1 \
	        || { tail -30 $(OUT)/check_$$(basename $$sdc .sdc).log; exit 1; }; \
	    tail -1 $(OUT)/check_$$(basename $$sdc .sdc).log; \
	done

check-floorplan: $(OUT)/floorplan.odb $(OUT)/placed.odb
	FLOW_FLOORPLAN=$(OUT)/floorplan.odb FLOW_PLACED=$(OUT)/placed.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/check_floorplan.log 2>&1 \
	    || { tail -30 $(OUT)/check_floorplan.log; exit 1; }
	@grep "^check_floorplan" $(OUT)/check_floorplan.log

early: $(OUT)/placed.odb
	signoff run $(CONFIG) --early $(OUT)/placed.odb

ci-place: check-modes check-floorplan report early

# ---------------------------------------------------------------------------
# Continuous integration and sign-off
# ---------------------------------------------------------------------------

# CI runs its parts CI_JOBS at a time, in one make, so that the grade's patched tree, which four parts
# read, is made once. The two mutant runs and the grade's flow come first, since they take longest;
# output is kept together for each part.
CI_JOBS  ?= 3
CI_PARTS := mutants grade-place grade-mutants ci-place model-check bench grade-model-check grade-bench \
            grade-lockstep

ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target $(CI_PARTS)

-include mk/bench.mk
-include mk/checks.mk
-include mk/grade.mk
-include mk/probes.mk

# From a clean build folder, the 120 MHz grade's GDS beside the 144 MHz grade's (8 and 7 threads),
# then the sign-off command on both configurations side by side, and the project's own checks on
# both databases side by side (scripts/signoff_all.sh)
signoff:
	rm -rf $(OUT) $(GRADE_OUT)
	mkdir -p build
	BLOCK=$(BLOCK) CONFIG=$(CONFIG) GRADE=$(GRADE) GRADE_CONFIG=$(GRADE_CONFIG) scripts/signoff_all.sh

clean-flow:
	rm -rf $(OUT)
