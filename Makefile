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

export FLOW_BLOCK := $(BLOCK_DIR)
export FLOW_OUT   := $(OUT)

YOSYS        := yosys
OPENROAD     := openroad -no_init -exit
TIMED        = /usr/bin/time -f "$(1) %e s" -a -o $(OUT)/stage_times.txt

# A stage reruns only when the content of its inputs changes. Each stage depends on a hash file,
# which is rewritten only when the hash of its inputs differs from the stored one.
define hash
	@mkdir -p $(OUT)
	@{ sha256sum $(2); echo "$(FLOW_HOME) $(PDK_ROOT)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: all synth outline floorplan place report check-modes check-floorplan ci-place ci clean-flow FORCE

all: place

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_INPUTS := $(RTL) flow/synth.tcl flow/abc.script flow/scan_map.v flow/kit.tcl $(BLOCK_DIR)/setup.tcl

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

FLOORPLAN_INPUTS := $(OUT)/synth.v $(OUTLINE) flow/floorplan.tcl flow/kit.tcl $(BLOCK_DIR)/setup.tcl \
                    $(BLOCK_DIR)/floorplan.tcl $(SDC)

$(OUT)/floorplan.hash: $(OUT)/synth.v FORCE
	$(call hash,$@,$(FLOORPLAN_INPUTS))

$(OUT)/floorplan.odb: $(OUT)/floorplan.hash
	FLOW_NETLIST=$(OUT)/synth.v FLOW_OUTLINE=$(OUTLINE) $(call TIMED,floorplan) \
	    $(OPENROAD) flow/floorplan.tcl > $(OUT)/floorplan.log 2>&1 || { tail -20 $(OUT)/floorplan.log; exit 1; }

floorplan: $(OUT)/floorplan.odb

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

PLACE_INPUTS := $(OUT)/floorplan.odb flow/place.tcl flow/kit.tcl $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/clock.tcl $(SDC)

$(OUT)/place.hash: $(OUT)/floorplan.odb FORCE
	$(call hash,$@,$(PLACE_INPUTS))

$(OUT)/placed.odb: $(OUT)/place.hash
	$(call TIMED,place) $(OPENROAD) flow/place.tcl > $(OUT)/place.log 2>&1 || { tail -20 $(OUT)/place.log; exit 1; }

$(OUT)/place_timing.rpt: $(OUT)/placed.odb flow/report.tcl
	FLOW_DB=$(OUT)/placed.odb FLOW_REPORT=$@ $(OPENROAD) flow/report.tcl > $(OUT)/report.log 2>&1 \
	    || { tail -20 $(OUT)/report.log; exit 1; }
	@grep -E "^(worst slack|tns)" $@

place: $(OUT)/placed.odb
report: $(OUT)/place_timing.rpt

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

ci-place: check-modes check-floorplan report

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci: ci-place

clean-flow:
	rm -rf $(OUT)
