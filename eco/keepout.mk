# ---------------------------------------------------------------------------
# keepout.mk  Trial of the fill keep-out rule on a copy of the 120 MHz grade's final database
# ---------------------------------------------------------------------------
#
# Kept outside the build and CI: the 120 MHz grade's final stage now applies the rule itself, so the
# trial has nothing left to try. It ran at commit 29798f0 (Release 1.6 and its records) as
# `make keepout-trial`, from mk/probes.mk and scripts/keepout_trial.tcl there, after a sign-off run
# of the 120 MHz grade, which gives the slow SPEF. It reads the rule from the 144 MHz grade's setup,
# which at that commit held it.

KEEPOUT_TRIAL_OUT        ?= $(OUT)/keepout_trial

keepout-trial:
	mkdir -p $(KEEPOUT_TRIAL_OUT)
	FLOW_BLOCK=flow/$(BLOCK) KEEPOUT_DB=$(OUT)/final.odb KEEPOUT_OUT=$(KEEPOUT_TRIAL_OUT) \
	    KEEPOUT_SPEF=build/signoff/$(BLOCK)/parasitics/slow_1p08V_125C.spef \
	    $(OPENROAD) eco/keepout_trial.tcl > $(KEEPOUT_TRIAL_OUT)/trial.log 2>&1 \
	    || { tail -20 $(KEEPOUT_TRIAL_OUT)/trial.log; exit 1; }
	@grep "^keepout_trial\|^fill:" $(KEEPOUT_TRIAL_OUT)/trial.log
	FLOW_BLOCK=flow/$(BLOCK) scripts/fill_probe.sh $(KEEPOUT_TRIAL_OUT)/final.odb $(KEEPOUT_TRIAL_OUT)/probe $(BLOCK_FILL_PROBE_SIGNOFF)
