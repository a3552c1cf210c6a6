# ---------------------------------------------------------------------------
# probes.mk  Metal fill timing and density probes
# ---------------------------------------------------------------------------

.PHONY: grade-fill-probe grade-density-probe fill-probe keepout-trial

# Timing at slow, typical and fast in both modes, without the metal fill and with it as grounded
# metal. Sign-off's report of the grade, where there is one, gives the probe's own error, so it
# has to be of the same database.
FILL_PROBE_DB      ?= $(GRADE_OUT)/final.odb
FILL_PROBE_OUT     ?= $(GRADE_OUT)/fill_probe
FILL_PROBE_SIGNOFF ?= $(wildcard build/signoff/$(GRADE)/report.json)

grade-fill-probe:
	FLOW_BLOCK=flow/$(GRADE) scripts/fill_probe.sh $(FILL_PROBE_DB) $(FILL_PROBE_OUT) $(FILL_PROBE_SIGNOFF)

# The kit's density deck on the GDS, outside the sign-off configuration
DENSITY_PROBE_GDS  ?= $(GRADE_OUT)/final.gds
DENSITY_PROBE_OUT  ?= $(GRADE_OUT)/density_probe

grade-density-probe:
	scripts/density_probe.sh $(DENSITY_PROBE_GDS) $(TOP) $(DENSITY_PROBE_OUT)

# The 120 MHz grade's fill (fill as drawn, with no keep-outs), and a trial of the 144 MHz grade's
# keep-out rule on a copy of its database, each timed by the fill probe. The copy is no release.
BLOCK_FILL_PROBE_SIGNOFF ?= $(wildcard build/signoff/$(BLOCK)/report.json)
KEEPOUT_TRIAL_OUT        ?= $(OUT)/keepout_trial

fill-probe:
	FLOW_BLOCK=flow/$(BLOCK) scripts/fill_probe.sh $(OUT)/final.odb $(OUT)/fill_probe $(BLOCK_FILL_PROBE_SIGNOFF)

keepout-trial:
	mkdir -p $(KEEPOUT_TRIAL_OUT)
	FLOW_BLOCK=flow/$(BLOCK) KEEPOUT_DB=$(OUT)/final.odb KEEPOUT_OUT=$(KEEPOUT_TRIAL_OUT) \
	    KEEPOUT_SPEF=build/signoff/$(BLOCK)/parasitics/slow_1p08V_125C.spef \
	    $(OPENROAD) scripts/keepout_trial.tcl > $(KEEPOUT_TRIAL_OUT)/trial.log 2>&1 \
	    || { tail -20 $(KEEPOUT_TRIAL_OUT)/trial.log; exit 1; }
	@grep "^keepout_trial\|^fill:" $(KEEPOUT_TRIAL_OUT)/trial.log
	FLOW_BLOCK=flow/$(BLOCK) scripts/fill_probe.sh $(KEEPOUT_TRIAL_OUT)/final.odb $(KEEPOUT_TRIAL_OUT)/probe $(BLOCK_FILL_PROBE_SIGNOFF)
