# ---------------------------------------------------------------------------
# Makefile  sarmiento_dpc build, flow and checks
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c

BLOCK        := sarmiento_dpc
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
TIMED        = /usr/bin/time -f "$(1) %e s" -a -o $(OUT)/stage_times.txt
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

SCAN_INPUTS := $(OUT)/global.odb flow/scan.tcl $(SETTINGS) $(SDC)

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

ROUTE_INPUTS := $(OUT)/grt.odb flow/route.tcl $(SETTINGS)

$(OUT)/route.hash: $(OUT)/grt.odb FORCE
	$(call hash,$@,$(ROUTE_INPUTS))

$(OUT)/routed.odb: $(OUT)/route.hash
	$(call openroad_stage,route,flow/route.tcl)

route: $(OUT)/routed.odb

# ECO_PARASITICS names sign-off's parasitics/ folder of a final database that the ECO passed on
# unchanged. Without it the ECO extracts in a session of its own, because extraction orders the
# wires again and the router cannot route a database so ordered.
ECO_PARASITICS ?=
ECO_SPEF     := $(if $(ECO_PARASITICS),$(or $(wildcard $(ECO_PARASITICS)/slow_*.spef $(ECO_PARASITICS)/fast_*.spef),\
                    $(error ECO_PARASITICS=$(ECO_PARASITICS) holds no slow_*.spef or fast_*.spef)))
ECO_INPUTS   := $(OUT)/routed.odb $(BLOCK_DIR)/eco.tcl flow/clock_tools.tcl $(SETTINGS) $(SDC) $(ECO_SPEF)

$(OUT)/eco.hash: $(OUT)/routed.odb FORCE
	$(call hash,$@,$(ECO_INPUTS))

$(OUT)/eco.odb: $(OUT)/eco.hash
ifeq ($(ECO_PARASITICS),)
	FLOW_ECO_STEP=extract $(call openroad_stage,eco_extract,$(BLOCK_DIR)/eco.tcl)
endif
	FLOW_ECO_PARASITICS=$(ECO_PARASITICS) $(call openroad_stage,eco,$(BLOCK_DIR)/eco.tcl)
	@grep "^eco:" $(OUT)/eco.log

eco: $(OUT)/eco.odb

# ---------------------------------------------------------------------------
# Final database, views and GDS
# ---------------------------------------------------------------------------

$(OUT)/fill.json: flow/fill_rules.py
	$(PYTHON) flow/fill_rules.py $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $@

FINAL_INPUTS := $(OUT)/eco.odb $(OUT)/fill.json flow/final.tcl $(SETTINGS) $(SDC)

$(OUT)/final.hash: $(OUT)/eco.odb $(OUT)/fill.json FORCE
	$(call hash,$@,$(FINAL_INPUTS))

$(OUT)/final.odb: $(OUT)/final.hash
	$(call openroad_stage,final,flow/final.tcl)

final: $(OUT)/final.odb

$(OUT)/final.gds: $(OUT)/final.odb flow/stream.py
	$(call TIMED,gds) $(PYTHON) flow/stream.py $(BLOCK) $(OUT)/final.def $@ > $(OUT)/gds.log 2>&1 \
	    || { tail -20 $(OUT)/gds.log; exit 1; }
	@tail -1 $(OUT)/gds.log

gds: $(OUT)/final.gds

# Hand-off views: LEF, Liberty at slow and fast, netlist, SPEF, SDC and GDS
$(OUT)/views/sarmiento_dpc_%.lib: $(OUT)/final.odb flow/views.tcl
	FLOW_CORNER=$* $(call openroad_stage,views_$*,flow/views.tcl)

# The abstract LEF gets each pin's metal, diffusion and gate area, which OpenROAD leaves out
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

views: $(OUT)/views/sarmiento_dpc_slow.lib $(OUT)/views/sarmiento_dpc_fast.lib $(OUT)/final.gds flow/lef_antenna.py
	$(PYTHON) flow/lef_antenna.py $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	    $(OUT)/final.def $(OUT)/views/sarmiento_dpc_abstract.lef $(OUT)/views/sarmiento_dpc.lef
	rm $(OUT)/views/sarmiento_dpc_abstract.lef
	cp $(OUT)/final.v $(OUT)/final.gds $(OUT)/views/
	cp $(SDC) $(OUT)/views/
	ls $(OUT)/views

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

ci: model-check mutants ci-place

-include mk/bench.mk
-include mk/checks.mk

# From a clean build folder to GDS, then the sign-off command and the project's own checks
signoff:
	rm -rf $(OUT)
	$(MAKE) gds clock-reports picture
	status=0; signoff run $(CONFIG) || status=$$?; $(MAKE) own-checks || status=1; exit $$status

clean-flow:
	rm -rf $(OUT)
