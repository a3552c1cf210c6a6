# ---------------------------------------------------------------------------
# checks.mk  The project's own checks beside the sign-off command
# ---------------------------------------------------------------------------

BLOCK          ?= sarmiento_dpc
OUT            ?= build/$(BLOCK)
OPENROAD       ?= openroad -no_init -exit
PYTHON_EXE     ?= python3

CHECKS         := build/checks

# The scripts keep their work under the same folder
export CHECK_WORK = $(CHECKS)
CHECK_DB       ?= $(OUT)/final.odb
CHECK_GDS      ?= $(OUT)/final.gds
CHECK_FLOORPLAN ?= $(OUT)/floorplan.odb
CHECK_CHAINS   ?= $(OUT)/scan_chains.txt
CHECK_SPEF_DIR ?= build/signoff/$(BLOCK)/parasitics

# The level's constraints, clock period for the power run and SRAM clock offset windows at slow
# and, where the level has one, at fast
export CHECK_SDC_FUNC   ?= constraints/$(BLOCK)_func.sdc
export CHECK_SDC_SHIFT  ?= constraints/$(BLOCK)_shift.sdc
export CHECK_PERIOD_PS  ?= 8333
export CHECK_SRAM_EARLY ?= 0.6 0.8
export CHECK_SRAM_EARLY_FAST ?=
CHECK_NETLIST  := $(CHECKS)/final.v
CHECK_TARGETS  := check-reset check-power check-gating check-clock check-topmetal check-scan check-layout

.PHONY: own-checks check-netlist $(CHECK_TARGETS)

# One check: name, command. Its log is CHECKS/NAME.log and its result line CHECKS/NAME.result.
# A run that prints no result line, or exits non-zero after a pass, fails.
define own_check
	@mkdir -p $(CHECKS)
	@set +e; $(2) > $(CHECKS)/$(1).log 2>&1; code=$$?; \
	line=$$(grep "^CHECK $(1) " $(CHECKS)/$(1).log | tail -n 1); \
	if [ -z "$$line" ]; then line="CHECK $(1) FAIL cannot run: no result line, exit code $$code, see $(CHECKS)/$(1).log"; \
	elif [ "$$code" != 0 ] && [ "$${line#CHECK $(1) PASS}" != "$$line" ]; then \
	    line="CHECK $(1) FAIL cannot run: exit code $$code after its result line, see $(CHECKS)/$(1).log"; fi; \
	echo "$$line" > $(CHECKS)/$(1).result; echo "$$line"
endef

# ---------------------------------------------------------------------------
# Netlist of the final database
# ---------------------------------------------------------------------------

# Written afresh whenever the database is newer, and removed when there is no database, so that
# no check runs on a stale netlist
check-netlist:
	@mkdir -p $(CHECKS)
	@if [ ! -f $(CHECK_DB) ]; then rm -f $(CHECK_NETLIST); \
	elif [ ! $(CHECK_NETLIST) -nt $(CHECK_DB) ]; then \
	    printf 'read_db %s\nwrite_verilog %s\n' $(CHECK_DB) $(CHECK_NETLIST) | $(OPENROAD) > $(CHECKS)/final_netlist.log 2>&1 \
	        || rm -f $(CHECK_NETLIST); fi

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check-reset: check-netlist
	$(call own_check,reset_xcheck,scripts/reset_xcheck.sh $(CHECK_NETLIST))

# Typical parasitics from the sign-off run when they are newer than the database
check-power: check-netlist
	$(call own_check,power_phases,scripts/power_phases.sh $(CHECK_DB) $(CHECK_NETLIST) \
	    $$([ $(CHECK_SPEF_DIR)/typ_1p20V_25C.spef -nt $(CHECK_DB) ] && echo $(CHECK_SPEF_DIR)/typ_1p20V_25C.spef))

check-gating:
	$(call own_check,gating_share,CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/gating_share.tcl)

check-clock:
	$(call own_check,clock_offset,CHECK_DB=$(CHECK_DB) CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) $(OPENROAD) scripts/clock_offset.tcl)

check-topmetal:
	$(call own_check,no_topmetal2,$(PYTHON_EXE) scripts/no_topmetal2.py $(CHECK_GDS))

check-scan: check-netlist
	$(call own_check,scan_shift,scripts/scan_shift.sh $(CHECK_NETLIST) $(CHECK_CHAINS))

check-layout:
	$(call own_check,final_layout,scripts/final_layout.sh $(CHECK_FLOORPLAN) $(CHECK_DB))

# ---------------------------------------------------------------------------
# All checks, one after another, with a summary and the rows for tb/pending
# ---------------------------------------------------------------------------

own-checks:
	@rm -f $(CHECKS)/*.result $(CHECKS)/pending_rows.txt
	@$(MAKE) --no-print-directory -j1 $(CHECK_TARGETS)
	@echo "own checks on $(CHECK_DB):"
	@cat $(CHECKS)/*.result | awk '{ printf "  %-14s %s\n", $$2, $$3 }'
	@awk '$$3 == "FAIL" { name = $$2; $$1 = $$2 = $$3 = ""; sub(/^ +/, ""); printf "%-20s %s\n", name, $$0 }' \
	    $(CHECKS)/*.result > $(CHECKS)/pending_rows.txt
	@if [ -s $(CHECKS)/pending_rows.txt ]; then \
	    echo "$$(wc -l < $(CHECKS)/pending_rows.txt) failed; rows for tb/pending in $(CHECKS)/pending_rows.txt"; exit 1; fi
	@echo "all own checks pass"
