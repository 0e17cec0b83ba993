# Team tools: command lines and the synthesis rule. Every other make file goes through these.

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM4_TOOL ?= poppy
EQCHECK_TOOL ?= eqcheck

SYNTH = $(SYNTH_TOOL) tools/synth.tcl
PNR = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)
SIM4 = $(SIM4_TOOL) sim
SIM4_GATES = $(SIM4) -nospecify --timescale 1ns/10ps --threads $(THREADS) --build-threads $(THREADS)
# four-state runs held to the flow's thread count
SIM4_PINNED = $(SIM4) --threads $(THREADS) --build-threads $(THREADS)

# Two-state run from random register values in every instance of one module, drawn from a seed:
# $(call SIM_RANDOM,MODULE,SEED). The bank bench sets no timescale, and without one its clock
# runs in zero time.
SIM_RANDOM = $(SIM4) --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) \
  --two-state=random:$(2) --two-state-module $(1)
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

# Equivalence of a level's last layout netlist with its RTL. The reference is the RTL as
# written, with the scan outputs taken off both sides and scan_en held at 0. The checker
# refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs one level below.
EQ_LIBS = $(FLOW_LIBS)
.PRECIOUS: $(BUILD)/%/eq/net.v

$(BUILD)/%/eq/verdict.txt: $(BUILD)/%/eq/net.v $$($$*_RTL) tools/tools.mk
	rm -rf $(@D)/out && mkdir -p $(@D)/out
	$(SYNTH_TOOL) ref --top $($*_TOP) $(addprefix --lib ,$(EQ_LIBS) $($*_BLACKBOX_LIBS)) \
	  $(addprefix --blackbox ,$($*_BLACKBOXES)) --remove-port scan_out \
	  -o $(@D)/out/ref.v $($*_RTL) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	python3 scripts/drop_ports.py $< $(@D)/out/net.v scan_out
	cp -r $(BUILD)/$*/synth_stages $(@D)/out/st
	{ echo "input_paths:"; \
	  echo "  - ['out/ref.v', 'out/ref.v.boxes']"; \
	  echo "  - ['out/net.v', 'out/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$($*_TOP)'"; \
	  echo "verilog_design2_top: '$($*_TOP)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(abspath $(EQ_LIBS) $($*_BLACKBOX_LIBS)) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(printf "'%s', " $($*_CLOCKS) | sed 's/, $$//')]"; \
	  echo "hints: ['out/st']"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(word 2,$($*_CLOCKS)),echo "control_rule: off";) \
	  echo "budget_wall_s: 1500"; } > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) job.yaml > eq.log 2>&1; status=$$?; \
	  grep -m1 'Verdict' eq.log > verdict.txt.part || echo "no verdict, exit $$status" > verdict.txt.part; \
	  cat verdict.txt.part; [ $$status -eq 0 ] && mv verdict.txt.part verdict.txt

# Router hooks: the clock nets above the last buffer stage are held to the clock layers by the
# router's own per-net setting, and those that still jog off them are routed again after the ECO.
FLOW_ROUTE_HOOK := tools/hooks/clock_layers.tcl
FLOW_ECO_HOOK := tools/hooks/clock_jogs.tcl
FLOW_NET_LAYER_HOOK := tools/hooks/net_layers.tcl
export FLOW_ROUTE_HOOK FLOW_ECO_HOOK FLOW_NET_LAYER_HOOK

# Hold repair pads only the ends that miss the margin. By default the router's repair also pads
# ends that meet it: on the top it put strings of buffers on return paths with 18 ps of hold
# slack, which read 71 ps once routed.
FLOW_HOLD_REPAIR := -hold_missed_only
export FLOW_HOLD_REPAIR

# Equivalence proofs of mutant survivors that no bench can tell apart. Each runs the clean and
# the patched RTL through a proof view from tests/proofs and proves them equal from reset. 28
# got no answer here and is proved by induction instead (mutant-induction, scripts/checks.mk).
PROOF_HOST_FILES := rtl/wdb_pkg.sv rtl/wdb_clock_gate.sv rtl/top_host_input.sv rtl/top_steering.sv \
                    tests/proofs/host_issue_view.sv
PROOF_DRAIN_FILES := rtl/wdb_pkg.sv rtl/wdb_clock_gate.sv rtl/bank_drain.sv tests/proofs/drain_view.sv

.PHONY: mutant-proofs
mutant-proofs:
	mkdir -p $(BUILD)/proofs
	set -o pipefail; SYNTH_LIBS='$(SYNTH_LIBS)' tools/mutant_proof.sh tests/cases/mutant_99.patch host_issue_view rst_n \
	  $(BUILD)/proofs/mutant_99 $(PROOF_HOST_FILES) | tee $(BUILD)/proofs/mutant_99.verdict
	set -o pipefail; SYNTH_LIBS='$(SYNTH_LIBS)' tools/mutant_proof.sh tests/cases/mutant_96.patch drain_view reset_n \
	  $(BUILD)/proofs/mutant_96 $(PROOF_DRAIN_FILES) | tee $(BUILD)/proofs/mutant_96.verdict
	$(MAKE) --no-print-directory mutant-induction
