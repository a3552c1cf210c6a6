# ---------------------------------------------------------------------------
# probes.mk  Metal fill timing and density probes
# ---------------------------------------------------------------------------

.PHONY: grade-fill-probe grade-density-probe fill-probe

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

# The fill probe on the 120 MHz grade's final database, whose fill has the same keep-outs as the
# grade's
BLOCK_FILL_PROBE_SIGNOFF ?= $(wildcard build/signoff/$(BLOCK)/report.json)

fill-probe:
	FLOW_BLOCK=flow/$(BLOCK) scripts/fill_probe.sh $(OUT)/final.odb $(OUT)/fill_probe $(BLOCK_FILL_PROBE_SIGNOFF)
