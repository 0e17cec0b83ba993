# Team tools: command lines and the synthesis rule. Every other make file goes through these.

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM4_TOOL ?= poppy
EQCHECK_TOOL ?= eqcheck

SYNTH = $(SYNTH_TOOL) tools/synth.tcl
PNR = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)
SIM4 = $(SIM4_TOOL) sim
EQCHECK = $(EQCHECK_TOOL) --config

# Synthesis of one level into $(BUILD)/LEVEL/1_synth.v. The level sets LEVEL_TOP, LEVEL_RTL,
# LEVEL_SDC, LEVEL_BLACKBOXES, LEVEL_BLACKBOX_LIBS, LEVEL_KEEP and LEVEL_RESETS; the stamp reruns it only when
# one of these files or settings changes.
$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth
	@mkdir -p $(@D)
	SYNTH_TOP='$($*_TOP)' SYNTH_FILES='$($*_RTL)' SYNTH_SDC='$($*_SDC)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_BLACKBOXES='$($*_BLACKBOXES)' SYNTH_BLACKBOX_LIBS='$($*_BLACKBOX_LIBS)' \
	SYNTH_KEEP='$($*_KEEP)' SYNTH_RESETS='$($*_RESETS)' SYNTH_THREADS=$(THREADS) SYNTH_OUTPUT=$@.part \
	$(SYNTH) > $(@D)/1_synth.log 2>&1 || { tail -20 $(@D)/1_synth.log; exit 1; }
	mv $@.part $@
	@grep -E '^(cells|registers|area|worst|total)' $(@D)/synth_results.txt || true
