# Checks that CI and sign-off run, beside the flow.

SIGNOFF ?= signoff
LEVELS := wdb_bank wdb_top

.PHONY: lock
lock:
	$(SIGNOFF) lock

# RTL-level sign-off subset of one level: lock, design description, bench and mutants
.PHONY: $(addprefix signoff-rtl-,$(LEVELS))
$(addprefix signoff-rtl-,$(LEVELS)): signoff-rtl-%:
	$(SIGNOFF) run signoff/$*.toml --only $(SIGNOFF_RTL_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rtl_$*

SIGNOFF_RTL_CHECKS ?= lock,design,bench,coverage,mutants

# The sign-off command's own parallel runs; the flow keeps its pinned THREADS.
SIGNOFF_JOBS ?= 8

# constraints and taps on the placed layout
.PHONY: $(addprefix signoff-early-,$(LEVELS))
$(addprefix signoff-early-,$(LEVELS)): signoff-early-%: $(BUILD)/%/5_place.odb
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/placed.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_$*

# placement, macros, grid, routing and slack of a routed level, against the pending list
.PHONY: $(addprefix signoff-layout-,$(LEVELS))
$(addprefix signoff-layout-,$(LEVELS)): signoff-layout-%: $(BUILD)/%/final.gds
	$(SIGNOFF) run signoff/$*.toml --only placement,macros,grid,routing,slack -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/layout_$*

# own checks of a routed level against their rows in signoff/pending (keys LEVEL_rules)
.PHONY: $(addprefix rules-final-,$(LEVELS))
$(addprefix rules-final-,$(LEVELS)): rules-final-%:
	scripts/pending_gate.sh $*_rules $(MAKE) --no-print-directory $*-final-rules

# The gate must fail on a check that fails unlisted and on a listed check that passes.
.PHONY: pending-gate-test
pending-gate-test:
	@if PENDING=tests/cases/pending_sample scripts/pending_gate.sh other_rules false > /dev/null; then \
	  echo "pending-gate-test: an unlisted failure passed"; exit 1; fi
	@if PENDING=tests/cases/pending_sample scripts/pending_gate.sh sample_rules true > /dev/null; then \
	  echo "pending-gate-test: a listed pass passed"; exit 1; fi
	@PENDING=tests/cases/pending_sample scripts/pending_gate.sh sample_rules false
	@echo "pending-gate-test: both bad cases fail"

# Three lanes side by side: the RTL items, the flow of both levels with the top's layout items
# (the longest chain), and the checks of each level once its flow has finished.
CI_STEPS := lock signoff-rtl-wdb_top signoff-rtl-wdb_bank freeze-bench-test rules-test rules-check-test handoff-lef-test \
  slvt-test pending-gate-test hold-classes-test memory-clocks-test spare-check-test annotation-test base-layers-test \
  '|' wdb_bank-gds wdb_bank-views bank-digests wdb_top-gds signoff-layout-wdb_top \
  '|' @wdb_bank-views floorplan-test rules-final-wdb_bank spare-check-wdb_bank equivalence-wdb_bank signoff-early-wdb_bank \
  signoff-layout-wdb_bank @wdb_top-gds rules-final-wdb_top spare-check-wdb_top equivalence-wdb_top signoff-early-wdb_top \
  floorplan-check slvt-share

.PHONY: ci
ci:
	scripts/run_steps.sh $(CI_STEPS)

# floorplan and scan targets
# Each level is checked on its floorplan database, where utilization must be near the target,
# and on its placed database, where it must stay under the limit and the chains are stitched.
wdb_bank_FLOOR := FLOOR_UTILIZATION=0.60 FLOOR_UTILIZATION_TOLERANCE=0.05 FLOOR_UTILIZATION_MAX=0.70 \
  FLOOR_MACRO_HALO='4.4 0.54 0 0.54' FLOOR_TOP_LAYER=M6 FLOOR_SUPPLY_TOP_LAYER=M6 FLOOR_SCAN_CHAINS=4 \
  FLOOR_NORTH_PINS='wr_* rd_* fwd_* res_* cfg_* flush clk rst_n scan_*' \
  FLOOR_SOUTH_PINS='drn_* requeue gen_clear cmp_* rel_* credit* ev_*' FLOOR_BLOCK_NORTH_PINS=
wdb_top_FLOOR := FLOOR_MACRO_HALO='2 2 2 2' FLOOR_TOP_LAYER=M7 FLOOR_SUPPLY_TOP_LAYER=M9 FLOOR_SCAN_CHAINS=4 \
  FLOOR_NORTH_PINS='host_* clk rst_n scan_*' FLOOR_SOUTH_PINS='link_* lclk lrst_n' \
  FLOOR_BLOCK_NORTH_PINS='wr_* rd_* fwd_* res_* cfg_*' FLOOR_CHANNEL_MAX=12 FLOOR_ASPECT=5 FLOOR_ASPECT_TOLERANCE=0.02
FLOOR_COMMON := FLOOR_SRAM_MASTER=fakeregfile_64x64 FLOOR_SYNC_FIRST='*sync*stage1*'

floorplan_check = $($(1)_RUN) $($(1)_FLOOR) $(FLOOR_COMMON) FLOOR_STAGE=$(2) FLOW_INPUT=$(3) \
  CHECK_REPORT=$(BUILD)/checks/$(4).txt $(PNR) -log $(BUILD)/checks/$(4).log scripts/floorplan_check.tcl > /dev/null

.PHONY: floorplan-check $(addprefix floorplan-check-,$(LEVELS))
floorplan-check: $(addprefix floorplan-check-,$(LEVELS))
$(addprefix floorplan-check-,$(LEVELS)): floorplan-check-%: $(BUILD)/%/2_floorplan.odb $(BUILD)/%/5_place.odb $(FLOW_RULES)
	@mkdir -p $(BUILD)/checks
	@$(call floorplan_check,$*,floorplan,$(BUILD)/$*/2_floorplan.odb,$*_floorplan) || \
	  { grep -m 20 '^exception' $(BUILD)/checks/$*_floorplan.txt; exit 1; }
	@grep '^figure' $(BUILD)/checks/$*_floorplan.txt
	@$(call floorplan_check,$*,place,$(BUILD)/$*/5_place.odb,$*_place) || \
	  { grep -m 20 '^exception' $(BUILD)/checks/$*_place.txt; exit 1; }
	@grep '^figure' $(BUILD)/checks/$*_place.txt

# The check must fail on a bank and on a top that hold one exception of each kind.
FLOOR_BAD_wdb_bank := utilization keep_out pin_side orientation layer chain chain_clock chain_count lockup
FLOOR_BAD_wdb_top := orientation channel outline chain_count

.PHONY: floorplan-test $(addprefix floorplan-test-,$(LEVELS))
floorplan-test: $(addprefix floorplan-test-,$(LEVELS))
$(addprefix floorplan-test-,$(LEVELS)): floorplan-test-%: $(FLOW_RULES) $(WDB_BANK_LEF)
	@mkdir -p $(BUILD)/checks
	@if $(call floorplan_check,$*,place,tests/cases/floorplan_bad_$*.def,bad_$*) 2>&1; then \
	  echo "floorplan-test: the check passed a bad $*"; exit 1; fi
	@for kind in $(FLOOR_BAD_$*); do \
	  grep -q "^exception: $$kind " $(BUILD)/checks/bad_$*.txt || { echo "floorplan-test: $$kind missed in $*"; exit 1; }; \
	done
	@echo "floorplan-test: every kind of exception found in $*"

# SLVT share of each level's final layout once it is routed, of its placed layout before, or of
# the DEF given in LEVEL_CELLS_DEF
SLVT_LIMIT := 0.25
cells_def = $(or $($(1)_CELLS_DEF),$(wildcard $(BUILD)/$(1)/final.def),$(BUILD)/$(1)/placed.def)

.PHONY: slvt-share
slvt-share: $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_place.odb)
	@mkdir -p $(BUILD)/checks
	scripts/slvt_share.py --limit $(SLVT_LIMIT) --report $(BUILD)/checks/slvt_share.txt \
	  $(foreach level,$(LEVELS),$(level)=$(call cells_def,$(level)))

# The check must fail on a layout with three SLVT cells of four.
.PHONY: slvt-test
slvt-test:
	@mkdir -p $(BUILD)/checks
	@if scripts/slvt_share.py --limit $(SLVT_LIMIT) --report $(BUILD)/checks/slvt_bad.txt \
	  bad=tests/cases/slvt_bad.def > /dev/null; then echo "slvt-test: the check passed a bad layout"; exit 1; fi
	@grep -q '^FAIL bad: 3 SLVT of 4 logic cells' $(BUILD)/checks/slvt_bad.txt || \
	  { echo "slvt-test: wrong count"; cat $(BUILD)/checks/slvt_bad.txt; exit 1; }
	@echo "slvt-test: the check failed the bad layout"

# scan shift
# Every chain of the top, the banks' own included, is traced through the final netlists of both
# levels and shifted from the top's ports at gate level, with the kit's RVT cell models under the
# names of the LVT and SLVT cells used. The netlists are the sign-off runs' copies, which leave
# out the fill and tap cells.
SCAN_DIR := $(BUILD)/checks/scan
SCAN_BANK_NETLIST ?= $(BUILD)/signoff/wdb_bank/layout/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/signoff/wdb_top/layout/final.v
SCAN_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS) $(SRAM_LEF)
KIT_MODELS := $(wildcard $(FLOW_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) $(FLOW_PLATFORM)/verilog/stdcell/empty.v

$(SCAN_DIR)/chains.txt: $(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST) scripts/scan_chains.tcl scripts/scan_trace.tcl
	@mkdir -p $(@D)
	SCAN_LEFS='$(SCAN_LEFS)' SCAN_NETLISTS='$(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST)' SCAN_TOP=wdb_top \
	  SCAN_CHAINS=$@.part $(PNR) -log $(SCAN_DIR)/chains.log scripts/scan_chains.tcl > /dev/null
	mv $@.part $@

$(SCAN_DIR)/cells.v: $(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST) scripts/cell_models.py
	@mkdir -p $(@D)
	scripts/cell_models.py $(KIT_MODELS) --netlist $(SCAN_BANK_NETLIST) --netlist $(SCAN_TOP_NETLIST) --output $@

$(SCAN_DIR)/wdb_bank_broken.v: $(SCAN_BANK_NETLIST) scripts/swap_scan_pins.py
	@mkdir -p $(@D)
	scripts/swap_scan_pins.py $< --output $@

$(SCAN_DIR)/wdb_top_broken.v: $(SCAN_TOP_NETLIST) scripts/swap_scan_pins.py
	@mkdir -p $(@D)
	scripts/swap_scan_pins.py $< --output $@

# One shift of every chain: $(1) the top's and the bank's netlists, $(2) the log.
scan_shift = $(SIM4_GATES) --top scan_shift_tb -GCHAINS=$$(wc -l < $(SCAN_DIR)/chains.txt) tests/scan_shift_tb.sv \
  $(1) $(SCAN_DIR)/cells.v sim/fakeregfile_64x64.v $(KIT_MODELS) +seed=1 \
  $$(awk '{printf "+length%d=%d +invert%d=%d +clock%d=%s ", $$1, $$2, $$1, $$3, $$1, $$4}' $(SCAN_DIR)/chains.txt) \
  > $(2) 2>&1

.PHONY: scan-shift scan-shift-test
scan-shift: $(SCAN_DIR)/chains.txt $(SCAN_DIR)/cells.v
	$(call scan_shift,$(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST),$(SCAN_DIR)/shift.log) || true
	@grep '^chain' $(SCAN_DIR)/shift.log
	@grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log || { grep -m 5 'SCAN FAIL\|rror' $(SCAN_DIR)/shift.log; exit 1; }
	@echo "scan-shift: every chain shifts its pattern through"

# The same shift must fail with the SI pins of two flops swapped, once in the bank (so in all
# eight instances) and once in the top.
scan-shift-test: $(SCAN_DIR)/chains.txt $(SCAN_DIR)/cells.v $(SCAN_DIR)/wdb_bank_broken.v $(SCAN_DIR)/wdb_top_broken.v
	@for level in bank top; do \
	  if [ $$level = bank ]; then netlists="$(SCAN_TOP_NETLIST) $(SCAN_DIR)/wdb_bank_broken.v"; \
	  else netlists="$(SCAN_DIR)/wdb_top_broken.v $(SCAN_BANK_NETLIST)"; fi; \
	  if $(call scan_shift,$$netlists,$(SCAN_DIR)/shift_broken_$$level.log); then \
	    echo "scan-shift-test: the shift passed a broken chain in the $$level"; exit 1; fi; \
	  grep -q 'came out as' $(SCAN_DIR)/shift_broken_$$level.log || \
	    { echo "scan-shift-test: no mismatch reported with a broken $$level"; exit 1; }; \
	  grep -h 'SCAN FAIL' $(SCAN_DIR)/shift_broken_$$level.log; \
	  grep '^chain .* [1-9][0-9]* mismatches' $(SCAN_DIR)/shift_broken_$$level.log; \
	done
	@echo "scan-shift-test: the broken chains were found in the bank and in the top"

# hold buffers by class
# Each hold buffer of a final netlist is put in a class by where its string of buffers ends: the SI
# pin of a scan flop or the D pin of a lockup latch (scan), an output port or a string that starts
# at an input port (port), or anything else (functional). A string that ends both at scan pins
# and in the logic counts as functional.
HOLD_LEFS := $(FLOW_CELL_LEFS) $(SRAM_LEF) $(WDB_BANK_LEF)
HOLD_NETLISTS ?= wdb_bank=$(BUILD)/wdb_bank/final.v wdb_top=$(BUILD)/wdb_top/final.v

.PHONY: hold-classes hold-classes-test
hold-classes:
	@mkdir -p $(BUILD)/checks
	scripts/hold_classes.py $(addprefix --lef ,$(HOLD_LEFS)) --report $(BUILD)/checks/hold_classes.txt \
	  --list $(BUILD)/checks/hold_buffers.txt $(HOLD_NETLISTS)

# The count must fail on a netlist that it cannot read.
hold-classes-test:
	@mkdir -p $(BUILD)/checks
	@if scripts/hold_classes.py $(addprefix --lef ,$(FLOW_CELL_LEFS)) bad=tests/cases/hold_bad.v \
	  > /dev/null 2> $(BUILD)/checks/hold_bad.txt; then echo "hold-classes-test: the count read a bad netlist"; exit 1; fi
	@grep -q 'statement not understood' $(BUILD)/checks/hold_bad.txt || \
	  { echo "hold-classes-test: wrong failure"; cat $(BUILD)/checks/hold_bad.txt; exit 1; }
	@cat $(BUILD)/checks/hold_bad.txt
	@echo "hold-classes-test: the count failed on the bad netlist"

# outputs after reset
# A short four-state run of the top RTL from power-up, in which no valid or ready output may be
# unknown from the middle of the reset on.
RESET_DIR := $(BUILD)/checks/reset
RESET_RTL := rtl/wdb_pkg.sv $(filter-out rtl/wdb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RESET_SIM := sim/fakeregfile_64x64.v sim/asap7_cells.v tests/reset_x_tb.sv

.PHONY: reset-x reset-x-test
reset-x:
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(RESET_RTL) $(RESET_SIM) > $(RESET_DIR)/files.f
	$(SIM4) -f $(RESET_DIR)/files.f --top reset_x_tb > $(RESET_DIR)/run.log 2>&1 || true
	@grep '^reset-x' $(RESET_DIR)/run.log || true
	@grep -q '^RESET-X PASS' $(RESET_DIR)/run.log || { grep -m 10 -i 'error\|outputs' $(RESET_DIR)/run.log; exit 1; }

# The same run must fail on a copy of the RTL in which one valid output is not reset.
reset-x-test:
	@rm -rf $(RESET_DIR)/bad && mkdir -p $(RESET_DIR)/bad
	@cp -r rtl $(RESET_DIR)/bad/
	@patch -s -p1 -d $(RESET_DIR)/bad < tests/cases/reset_x_bad.patch
	@printf '%s\n' $(addprefix $(RESET_DIR)/bad/,$(RESET_RTL)) $(RESET_SIM) > $(RESET_DIR)/bad/files.f
	@if $(SIM4) -f $(RESET_DIR)/bad/files.f --top reset_x_tb > $(RESET_DIR)/bad/run.log 2>&1 && \
	  grep -q '^RESET-X PASS' $(RESET_DIR)/bad/run.log; then echo "reset-x-test: the run passed a bad reset"; exit 1; fi
	@grep -q 'req_valid x' $(RESET_DIR)/bad/run.log || { echo "reset-x-test: the unknown output was not reported"; exit 1; }
	@grep '^reset-x' $(RESET_DIR)/bad/run.log
	@echo "reset-x-test: the unknown link_req_valid was found"

# return rule and probe
# Both wait for the bank's first reset before they judge anything, so each must still fire on a
# fault that comes after it: drain byte enables that stay set once the drain has gone (the rule)
# and RwDs that leave with another entry's tag (the probe). Each fault is patched into a copy of
# the RTL and run as the reset_core run of bench-reset-random, from a random start with a reset of
# rst_n alone first. The run must fail, and the check's first message must follow the report of
# that first reset.
RETURN_DIR := $(BUILD)/bench/return_checks
RETURN_MESSAGE_rule := drain fields not 0 while drn_valid is low
RETURN_MESSAGE_probe := return probe: RwD with tag .* left, but no bank returned that drain

.PHONY: return-checks-test return-rule-test return-probe-test
return-checks-test: return-rule-test return-probe-test

return-rule-test return-probe-test: return-%-test:
	@rm -rf $(RETURN_DIR)/$* && mkdir -p $(RETURN_DIR)/$*
	@cp -r rtl $(RETURN_DIR)/$*/
	@patch -s -p1 -d $(RETURN_DIR)/$* < tests/cases/return_$*_bad.patch
	@printf '%s\n' $(addprefix $(RETURN_DIR)/$*/,$(TOP_TB_RTL)) $(TOP_TB_SIM) $(TOP_TB_SRC) > $(RETURN_DIR)/$*/top.f
	@if $(call reset_random_run,top,reset_core,core$(comma)both,1,$(RETURN_DIR)/$*/top.f,$(RETURN_DIR)/$*/run.log); then \
	  echo "return-$*-test: the run passed tests/cases/return_$*_bad.patch"; exit 1; fi
	@awk -v message='$(RETURN_MESSAGE_$*)' ' \
	  /^opening reset/ && !reset { reset = NR; print } \
	  $$0 ~ message && !fired { fired = NR; print; getline; print } \
	  END { if (!fired) { print "return-$*-test: the $* never fired"; exit 1 } \
	        if (!reset || fired < reset) { print "return-$*-test: the $* fired before the first reset"; exit 1 } }' \
	  $(RETURN_DIR)/$*/run.log
	@echo "return-$*-test: the $* fired after the first reset, $$(grep -c -- '$(RETURN_MESSAGE_$*)' $(RETURN_DIR)/$*/run.log) times"

# flat timing
# The top with each bank's netlist and parasitics at its instance, in one session a mode and a
# corner, from the netlists and parasitics of each level's sign-off run. The corners are spelt
# out by make, since the Liberty files of each are found by make's wildcard.
FLAT_DIR := $(BUILD)/checks/flat
FLAT_BANK_RUN ?= $(BUILD)/signoff/wdb_bank
FLAT_TOP_RUN ?= $(BUILD)/signoff/wdb_top
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_PORTS := host_* link_*
kit_corner_libs = $(foreach vt,LVT SLVT,$(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)) $(SRAM_LIB)

flat_timing = FLAT_LIBS='$(call kit_corner_libs,$(2))' FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_PATHS=$(FLAT_DIR)/$(3)_paths.txt FLAT_ANNOTATION=$(FLAT_DIR)/$(3)_annotation.txt FLAT_REPORT=$(FLAT_DIR)/$(3).txt \
  $(PNR) -log $(FLAT_DIR)/$(3).log scripts/flat_timing.tcl > /dev/null

.PHONY: flat-timing flat-timing-test
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
	  rm -f $(FLAT_DIR)/$(mode)_$(corner).txt; \
	  FLAT_NETLISTS='$(FLAT_BANK_RUN)/layout/final.v $(FLAT_TOP_RUN)/layout/final.v' FLAT_TOP=wdb_top \
	  FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(corner).spef FLAT_BLOCK=wdb_bank \
	  FLAT_BLOCK_SPEF=$(FLAT_BANK_RUN)/parasitics/$(corner).spef FLAT_SDC=constraints/wdb_top.$(mode).sdc \
	  FLAT_PORTS='$(FLAT_PORTS)' \
	  $(call flat_timing,$(mode),$(corner),$(mode)_$(corner)) || failed=1; \
	  cat $(FLAT_DIR)/$(mode)_$(corner).txt 2>/dev/null || { echo "FAIL $(mode) $(corner): no result"; failed=1; };)) \
	exit $$failed

flat-timing-test: $(FLAT_BANK_RUN)/layout/final.v
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/tight.txt
	@if FLAT_NETLISTS=$< FLAT_TOP=wdb_bank FLAT_TOP_SPEF= FLAT_BLOCK= FLAT_BLOCK_SPEF= \
	  FLAT_PORTS= FLAT_SDC=tests/cases/flat_timing_tight.sdc $(call flat_timing,func,SS,tight); then \
	  echo "flat-timing-test: the run passed a clock of 300 ps"; exit 1; fi
	@grep -q '^FAIL func SS: setup -' $(FLAT_DIR)/tight.txt || { echo "flat-timing-test: no negative setup slack reported"; exit 1; }
	@cat $(FLAT_DIR)/tight.txt
	@echo "flat-timing-test: the negative slack was found"

# scan enable tree
# Sign-off holds scan_en in both modes, so its own switch is timed here, at the slow corner: from
# the port to every SE pin of the scan flops and clock gates, within the shift period less the
# port's input budget in the shift SDC. The bank is read from its routed database. The top is read
# flat from both final netlists, with the bank's parasitics at each instance, so that the path
# runs through the top's tree and on through each bank's own.
SCAN_ENABLE_DIR := $(BUILD)/checks/scan_enable

# $(1) label, $(2) shift SDC, $(3) database (empty for the flat top), $(4) SPEF, then the
# design's other settings
scan_enable = SCAN_ENABLE_LIBS='$(FLOW_LIBS) $(SRAM_LIB)' SCAN_ENABLE_LABEL=$(1) SCAN_ENABLE_SDC=$(2) \
  SCAN_ENABLE_DB=$(3) SCAN_ENABLE_SPEF=$(4) $(5) SCAN_ENABLE_REPORT=$(SCAN_ENABLE_DIR)/$(1).txt \
  $(PNR) -log $(SCAN_ENABLE_DIR)/$(1).log scripts/scan_enable.tcl > /dev/null
scan_enable_bank = $(call scan_enable,$(1),$(2),$(3),$(4),SCAN_ENABLE_NETLISTS= SCAN_ENABLE_TOP= SCAN_ENABLE_BLOCK=)
scan_enable_top = $(call scan_enable,wdb_top,constraints/wdb_top.shift.sdc,,$(BUILD)/wdb_top/final.spef, \
  SCAN_ENABLE_NETLISTS='$(BUILD)/wdb_bank/final.v $(BUILD)/wdb_top/final.v' SCAN_ENABLE_TOP=wdb_top \
  SCAN_ENABLE_BLOCK=wdb_bank SCAN_ENABLE_BLOCK_SPEF=$(BUILD)/wdb_bank/final.spef)

.PHONY: scan-enable scan-enable-test
scan-enable:
	@mkdir -p $(SCAN_ENABLE_DIR)
	@rm -f $(SCAN_ENABLE_DIR)/wdb_bank.txt $(SCAN_ENABLE_DIR)/wdb_top.txt
	@failed=0; \
	$(call scan_enable_bank,wdb_bank,constraints/wdb_bank.shift.sdc,$(BUILD)/wdb_bank/final.odb,$(BUILD)/wdb_bank/final.spef) || failed=1; \
	$(scan_enable_top) || failed=1; \
	for level in wdb_bank wdb_top; do \
	  cat $(SCAN_ENABLE_DIR)/$$level.txt 2>/dev/null || { echo "FAIL $$level: no result"; failed=1; }; \
	done; \
	exit $$failed

# The check must fail on a budget that leaves 100 ps of the shift period, on the bank's floorplan
# database, which has clock gates but no scan flops yet, and on a SPEF that is not there.
scan-enable-test:
	@mkdir -p $(SCAN_ENABLE_DIR)
	@rm -f $(SCAN_ENABLE_DIR)/tight.txt
	@if $(call scan_enable_bank,tight,tests/cases/scan_enable_tight.sdc,$(BUILD)/wdb_bank/final.odb,$(BUILD)/wdb_bank/final.spef); then \
	  echo "scan-enable-test: the check passed a budget of 9900 ps"; exit 1; fi
	@grep -q '^FAIL tight: .* limit 100.0 ps' $(SCAN_ENABLE_DIR)/tight.txt && grep -q '^late ' $(SCAN_ENABLE_DIR)/tight.txt || \
	  { echo "scan-enable-test: no late SE pin reported"; exit 1; }
	@head -n 3 $(SCAN_ENABLE_DIR)/tight.txt
	@if $(call scan_enable_bank,unscanned,constraints/wdb_bank.shift.sdc,$(BUILD)/wdb_bank/2_floorplan.odb,$(BUILD)/wdb_bank/final.spef) 2>&1; then \
	  echo "scan-enable-test: the check passed a level with no scan flop"; exit 1; fi
	@grep -q 'no SE pin of a scan flop' $(SCAN_ENABLE_DIR)/unscanned.log || { echo "scan-enable-test: no scan flop not reported"; exit 1; }
	@grep -m 1 -o 'no SE pin of a scan flop.*' $(SCAN_ENABLE_DIR)/unscanned.log
	@if $(call scan_enable_bank,unread,constraints/wdb_bank.shift.sdc,$(BUILD)/wdb_bank/final.odb,$(SCAN_ENABLE_DIR)/missing.spef) 2>&1; then \
	  echo "scan-enable-test: the check passed without parasitics"; exit 1; fi
	@grep -m 1 'ERROR' $(SCAN_ENABLE_DIR)/unread.log
	@echo "scan-enable-test: the short budget, the level without scan flops and the missing SPEF failed"

# parasitic annotation
# Every check that reads SPEF runs scripts/annotation.tcl, which fails on a driver with a load but
# no parasitics. Here it runs alone on an adder in a block under a small top. The SPEF without the
# net across the block's port and the net to an output port alone must fail with both named, the
# SPEF without the adder's open carry output must pass, and a report line worded otherwise must
# stop the check.
ANNOTATION_DIR := $(BUILD)/checks/annotation
ANNOTATION_CASE := tests/cases/annotation
ANNOTATION_LIBS := $(KIT_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz

# $(1) label, $(2) SPEF, $(3) a saved report to read instead of the timer's
annotation_case = ANNOTATION_LIBS='$(ANNOTATION_LIBS)' ANNOTATION_NETLIST=$(ANNOTATION_CASE)/annotation.v \
  ANNOTATION_TOP=annotation_case ANNOTATION_LABEL=$(1) ANNOTATION_SPEF=$(ANNOTATION_CASE)/$(2) ANNOTATION_SAVED=$(3) \
  ANNOTATION_REPORT=$(ANNOTATION_DIR)/$(1).txt $(PNR) -log $(ANNOTATION_DIR)/$(1).log tests/annotation_case.tcl > /dev/null

.PHONY: annotation-test
annotation-test:
	@mkdir -p $(ANNOTATION_DIR)
	@rm -f $(ANNOTATION_DIR)/*.txt
	@if $(call annotation_case,bad,annotation_bad.spef,); then \
	  echo "annotation-test: the check passed two loaded nets without parasitics"; exit 1; fi
	@grep -q '^FAIL bad$$' $(ANNOTATION_DIR)/bad.txt && \
	  grep -q '^annotation: 5 of 8 drivers annotated, unannotated 1 open and 2 loaded, 0 partially' $(ANNOTATION_DIR)/bad.txt && \
	  grep -q '^unannotated u_block/u_adder/SN, loads 1, first u_output/A$$' $(ANNOTATION_DIR)/bad.txt && \
	  grep -q -F 'unannotated u_port.q\[0\]/Y, loads 1, first z' $(ANNOTATION_DIR)/bad.txt || \
	  { echo "annotation-test: the two loaded nets were not named"; cat $(ANNOTATION_DIR)/bad.txt; exit 1; }
	@cat $(ANNOTATION_DIR)/bad.txt
	@$(call annotation_case,open,annotation_open.spef,) || \
	  { echo "annotation-test: the check failed an open output"; cat $(ANNOTATION_DIR)/open.txt; exit 1; }
	@grep -q '^annotation: 7 of 8 drivers annotated, unannotated 1 open and 0 loaded' $(ANNOTATION_DIR)/open.txt || \
	  { echo "annotation-test: the open output was not counted"; cat $(ANNOTATION_DIR)/open.txt; exit 1; }
	@cat $(ANNOTATION_DIR)/open.txt
	@if $(call annotation_case,garbled,annotation_open.spef,$(ANNOTATION_CASE)/garbled.txt) 2>&1; then \
	  echo "annotation-test: the check read a report line worded otherwise"; exit 1; fi
	@grep -m 1 -o 'garbled.txt:1: not an annotation line.*' $(ANNOTATION_DIR)/garbled.log || \
	  { echo "annotation-test: wrong failure on the garbled report"; tail -n 5 $(ANNOTATION_DIR)/garbled.log; exit 1; }
	@echo "annotation-test: the loaded nets failed, the open output passed and the garbled report stopped the check"

# SRAM clock gates
# Every clock pin of an SRAM in a level's final netlist may pulse in no more cycles than its
# port's enable is high, within 1%, in the workload activity that sign-off writes for the power
# analysis. The cycles are counted on the clock port that feeds the pin.
MEMORY_CLOCKS_DIR := $(BUILD)/checks/memory_clocks
MEMORY_CLOCKS_wdb_bank := --clock wclk=clk --clock rclk=clk
MEMORY_CLOCKS_wdb_top := --clock wclk=clk --clock rclk=lclk

# $(1) level, $(2) activity file, $(3) netlist, $(4) label and report name
memory_clocks = scripts/memory_clocks.py --label $(4) $(MEMORY_CLOCKS_$(1)) --activity $(2) --netlist $(3) \
  --report $(MEMORY_CLOCKS_DIR)/$(4).txt

.PHONY: memory-clocks memory-clocks-test
memory-clocks:
	@mkdir -p $(MEMORY_CLOCKS_DIR)
	@failed=0; \
	$(foreach level,$(LEVELS), \
	  $(call memory_clocks,$(level),$(BUILD)/signoff/$(level)/activity/activity.tcl,$(BUILD)/$(level)/final.v,$(level)) \
	  || failed=1;) \
	exit $$failed

# The check must fail on release 1.2, whose SRAM clocks are not gated, at every clock pin of both
# levels, on a bank whose gates all close but one, which must be the only pin named, and on an
# activity file that is not there. It must pass on gated clocks at both levels.
MEMORY_CLOCKS_PINS_wdb_bank := 18
MEMORY_CLOCKS_PINS_wdb_top := 20
MEMORY_CLOCKS_OPEN := u_store.g_data[5].u_sram.u_macro rclk:

memory-clocks-test:
	@mkdir -p $(MEMORY_CLOCKS_DIR)
	@$(foreach level,$(LEVELS), \
	  if $(call memory_clocks,$(level),tests/fixtures/memory_clocks_v1.2_$(level).tcl, \
	    tests/fixtures/memory_clocks_v1.2_$(level).v,v1.2_$(level)) > /dev/null; then \
	    echo "memory-clocks-test: the check passed the ungated clocks of release 1.2 in $(level)"; exit 1; fi; \
	  [ "$$(grep -c '^FAIL v1.2_$(level) .* [wr]clk: ' $(MEMORY_CLOCKS_DIR)/v1.2_$(level).txt)" = $(MEMORY_CLOCKS_PINS_$(level)) ] || \
	    { echo "memory-clocks-test: not every clock pin of release 1.2 failed in $(level)"; exit 1; }; \
	  grep '^FAIL v1.2_$(level):' $(MEMORY_CLOCKS_DIR)/v1.2_$(level).txt;)
	@if $(call memory_clocks,wdb_bank,tests/cases/memory_clocks_open_wdb_bank.tcl, \
	  tests/fixtures/memory_clocks_v1.2_wdb_bank.v,open) > /dev/null; then \
	  echo "memory-clocks-test: the check passed a bank with one open gate"; exit 1; fi
	@[ "$$(grep -c '^FAIL open ' $(MEMORY_CLOCKS_DIR)/open.txt)" = 1 ] && \
	  grep -q -F 'FAIL open $(MEMORY_CLOCKS_OPEN)' $(MEMORY_CLOCKS_DIR)/open.txt || \
	  { echo "memory-clocks-test: the open gate was not the one pin named"; cat $(MEMORY_CLOCKS_DIR)/open.txt; exit 1; }
	@grep '^FAIL open' $(MEMORY_CLOCKS_DIR)/open.txt
	@rm -f $(MEMORY_CLOCKS_DIR)/missing.tcl
	@if $(call memory_clocks,wdb_bank,$(MEMORY_CLOCKS_DIR)/missing.tcl,tests/fixtures/memory_clocks_v1.2_wdb_bank.v,missing) \
	  > /dev/null; then echo "memory-clocks-test: the check passed without an activity file"; exit 1; fi
	@grep -q '^exception: missing: cannot read the activity file' $(MEMORY_CLOCKS_DIR)/missing.txt || \
	  { echo "memory-clocks-test: wrong failure without an activity file"; cat $(MEMORY_CLOCKS_DIR)/missing.txt; exit 1; }
	@cat $(MEMORY_CLOCKS_DIR)/missing.txt
	@$(foreach level,$(LEVELS), \
	  $(call memory_clocks,$(level),tests/cases/memory_clocks_gated_$(level).tcl, \
	    tests/fixtures/memory_clocks_v1.2_$(level).v,gated_$(level)) > /dev/null || \
	    { echo "memory-clocks-test: the check failed gated clocks in $(level)"; cat $(MEMORY_CLOCKS_DIR)/gated_$(level).txt; exit 1; }; \
	  tail -n 1 $(MEMORY_CLOCKS_DIR)/gated_$(level).txt;)
	@echo "memory-clocks-test: release 1.2, the open gate and the missing file failed, and gated clocks passed"

# spare cells
# Each level's routed layout against its group of spares, the record that the flow wrote when it
# placed them, a reach from every flop and logic gate and a share of the placed cells.
# The groups and reaches are the flow's (wdb_bank_SPARE_GROUP, wdb_bank_SPARE_REACH and the top's).
SPARE_DEF_wdb_bank ?= $(BUILD)/wdb_bank/final.def
SPARE_DEF_wdb_top ?= $(BUILD)/wdb_top/final.def
SPARE_RECORD_wdb_bank ?= $(BUILD)/wdb_bank/2_spares.tsv
SPARE_RECORD_wdb_top ?= $(BUILD)/wdb_top/2_spares.tsv

# $(1) DEF, $(2) macro LEFs, $(3) group, $(4) reach in um, $(5) record, $(6) report name, then
# other settings
spare_check = FLOW_INPUT=$(1) FLOW_MACRO_LEFS='$(2)' SPARE_GROUP='$(3)' SPARE_REACH=$(4) SPARE_RECORD=$(5) \
  $(7) CHECK_REPORT=$(BUILD)/checks/$(6).txt $(PNR) -log $(BUILD)/checks/$(6).log scripts/spare_check.tcl > /dev/null

.PHONY: spare-check $(addprefix spare-check-,$(LEVELS))
spare-check: $(addprefix spare-check-,$(LEVELS))
$(addprefix spare-check-,$(LEVELS)): spare-check-%:
	@mkdir -p $(BUILD)/checks
	@rm -f $(BUILD)/checks/spares_$*.txt
	@status=0; \
	$(call spare_check,$(SPARE_DEF_$*),$($*_MACRO_LEFS),$($*_SPARE_GROUP),$($*_SPARE_REACH),$(SPARE_RECORD_$*),spares_$*,$(SPARE_EXTRA_$*)) \
	  || status=1; \
	sed -n 's/^figure:/spare-check $*:/p' $(BUILD)/checks/spares_$*.txt; \
	[ $$status -eq 0 ] || { grep -m 20 '^exception: ' $(BUILD)/checks/spares_$*.txt; exit 1; }

# The spares' own power at the typical corner, from each level's final netlist
.PHONY: spare-power
spare-power:
	@mkdir -p $(BUILD)/checks
	@$(foreach level,$(LEVELS), \
	  SPARE_LIBS='$(call kit_corner_libs,TT) $(if $(filter wdb_top,$(level)),$(BUILD)/wdb_bank/wdb_bank_tt.lib)' SPARE_NETLIST=$(BUILD)/$(level)/final.v SPARE_TOP=$(level) \
	  SPARE_REPORT=$(BUILD)/checks/spare_power_$(level).txt \
	  $(PNR) -log $(BUILD)/checks/spare_power_$(level).log scripts/spare_power.tcl > /dev/null && \
	  sed 's/^/spare-power $(level): /' $(BUILD)/checks/spare_power_$(level).txt &&) true

# The small cases of tests/cases/spare_cases.py: a core of 40 x 20 um with 61 cells of its own
# and three groups of six. A level's reach and share don't suit it, so the test sets its own:
# every cell lies within 20 um of a group while all three stand, and the spares are 23% of the
# placed cells. The good case must pass, and each bad case, a DEF that is not there among them,
# must fail with exactly the kinds of exception listed. The joined spare passes when a change record
# lists it with its nets (spare_used.tsv), and fails as used when the record gives other nets.
SPARE_TEST_GROUP := SDFHx1_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 INVx1_ASAP7_75t_L 2 TIELOx1_ASAP7_75t_L 1 \
  TIEHIx1_ASAP7_75t_L 1
SPARE_TEST_SHARE := SPARE_SHARE_MIN=10 SPARE_SHARE_MAX=40
SPARE_BAD := floating:input joined:function_net removed:reach,record none:record,share,spares missing:read

spare_test = $(call spare_check,$(1),,$(SPARE_TEST_GROUP),20,tests/cases/spare_record.tsv,spare_$(2),$(SPARE_TEST_SHARE))

.PHONY: spare-check-test
spare-check-test:
	@mkdir -p $(BUILD)/checks
	@rm -f $(BUILD)/checks/spare_*.txt
	@$(call spare_test,tests/cases/spare_good.def,good) || \
	  { echo "spare-check-test: the check failed the good case"; cat $(BUILD)/checks/spare_good.txt; exit 1; }
	@sed -n 's/^figure:/spare-check-test good:/p' $(BUILD)/checks/spare_good.txt
	@for item in $(SPARE_BAD); do \
	  case=$${item%%:*}; wanted=$${item#*:}; \
	  if $(call spare_test,tests/cases/spare_$$case.def,$$case); then \
	    echo "spare-check-test: the check passed spare_$$case"; exit 1; fi; \
	  found=$$(sed -n 's/^exception: \([a-z_]*\) .*/\1/p' $(BUILD)/checks/spare_$$case.txt | LC_ALL=C sort -u | paste -sd,); \
	  [ "$$found" = "$$wanted" ] || \
	    { echo "spare-check-test: spare_$$case gave exceptions '$$found', wanted '$$wanted'"; exit 1; }; \
	  for kind in $${wanted//,/ }; do \
	    grep -m 1 "^exception: $$kind " $(BUILD)/checks/spare_$$case.txt | sed "s/^/spare-check-test $$case: /"; \
	  done; \
	done
	@$(call spare_check,tests/cases/spare_joined.def,,$(SPARE_TEST_GROUP),20,tests/cases/spare_record.tsv,spare_used,$(SPARE_TEST_SHARE) SPARE_USED=tests/cases/spare_used.tsv) || \
	  { echo "spare-check-test: the check failed a spare that the change record lists"; cat $(BUILD)/checks/spare_used.txt; exit 1; }
	@grep '^figure: used: ' $(BUILD)/checks/spare_used.txt | sed 's/^figure:/spare-check-test used:/'
	@if $(call spare_check,tests/cases/spare_joined.def,,$(SPARE_TEST_GROUP),20,tests/cases/spare_record.tsv,spare_used_wrong,$(SPARE_TEST_SHARE) SPARE_USED=tests/cases/spare_used_wrong.tsv); then \
	  echo "spare-check-test: the check passed a used spare on other nets than its record lists"; exit 1; fi
	@[ "$$(sed -n 's/^exception: \([a-z_]*\) .*/\1/p' $(BUILD)/checks/spare_used_wrong.txt | sort -u | paste -sd,)" = used ] || \
	  { echo "spare-check-test: spare_used_wrong failed for another reason"; cat $(BUILD)/checks/spare_used_wrong.txt; exit 1; }
	@grep -m 1 '^exception: used ' $(BUILD)/checks/spare_used_wrong.txt | sed 's/^/spare-check-test used_wrong: /'
	@echo "spare-check-test: the good case and the listed use passed, and every bad case failed for its own reason"

# base layers
# A metal-only change must leave every layer below M1 as released. RELEASED and CHANGED name the
# two GDS files, and TOP names their top cell where a file has more than one.
BASE_LAYERS = $(PYTHON_EXE) scripts/base_layers.py --threads $(THREADS)

.PHONY: base-layers
base-layers:
	@[ -n "$(RELEASED)" ] && [ -n "$(CHANGED)" ] || { echo "base-layers: give RELEASED=GDS CHANGED=GDS [TOP=cell]"; exit 1; }
	@mkdir -p $(BUILD)/checks
	@rm -f $(BUILD)/checks/base_layers.txt
	@$(BASE_LAYERS) --released $(RELEASED) --changed $(CHANGED) $(if $(TOP),--top $(TOP)) --report $(BUILD)/checks/base_layers.txt

# The cases of tests/cases/base_layers_cases.py, two rows of five cells on the kit's layers. Each
# must give exactly the failures listed (kind, then the layer where there is one) or pass. A cell
# moved by one site changes every base layer that it draws, an SLVT swap the two Vt layers alone,
# and a change of M1, M2 and V1 must pass and name those three layers.
BASE_CASE = tests/cases/base_$(1).gds
BASE_MOVED := $(foreach layer,1/0 1/251 2/0 3/251 7/0 10/0 11/0 12/0 13/0 16/0 17/0 18/0 88/0 98/0,differs:$(layer))
BASE_BARE := $(foreach layer,1/0 2/0 7/0 10/0 11/0 12/0 13/0 16/0 17/0 18/0 88/0,empty:$(layer))

# $(1) case, $(2) released, $(3) changed, $(4) top or nothing, $(5) the failures wanted or pass
base_layers_case = report=$(BUILD)/checks/base_layers_$(1).txt; found=pass; \
  $(BASE_LAYERS) --released $(2) --changed $(3) $(if $(4),--top $(4)) --report $$report > /dev/null || \
  found=$$(sed -n 's/^fail: \(differs\|empty\) \([0-9]*\/[0-9]*\) .*/\1:\2/p; s/^fail: \([a-z]*\) .*/\1/p' $$report | paste -sd ' '); \
  [ "$$found" = "$(5)" ] || { echo "base-layers-test: $(1) gave '$$found', wanted '$(5)'"; exit 1; }; \
  echo "base-layers-test $(1): $$(grep -m 1 '^verdict: ' $$report)"

.PHONY: base-layers-test
base-layers-test:
	@mkdir -p $(BUILD)/checks
	@rm -f $(BUILD)/checks/base_layers_*.txt
	@$(call base_layers_case,metal,$(call BASE_CASE,released),$(call BASE_CASE,metal),,pass)
	@grep -qx 'other layers changed: 19/0 M1, 20/0 M2, 21/0 V1' $(BUILD)/checks/base_layers_metal.txt || \
	  { echo "base-layers-test: the metal case names other layers"; grep '^other' $(BUILD)/checks/base_layers_metal.txt; exit 1; }
	@$(call base_layers_case,moved,$(call BASE_CASE,released),$(call BASE_CASE,moved),,$(BASE_MOVED))
	@$(call base_layers_case,vt,$(call BASE_CASE,released),$(call BASE_CASE,vt),,differs:97/0 differs:98/0)
	@$(call base_layers_case,missing,$(call BASE_CASE,released),$(call BASE_CASE,missing),,read)
	@$(call base_layers_case,bare,$(call BASE_CASE,bare),$(call BASE_CASE,bare),,$(BASE_BARE))
	@$(call base_layers_case,top,$(call BASE_CASE,released),$(call BASE_CASE,released),wdb_top,top)
	@echo "base-layers-test: the metal change passed and every other case failed for its own reason"

# The bank must be release 1.4's layout, byte for byte: the bank's digests of a clean release 1.4 run.
.PHONY: bank-digests
bank-digests: $(BUILD)/wdb_bank/final.gds
	grep ' wdb_bank/' runs/wdb_base_digests.sha256 | (cd $(BUILD) && sha256sum --strict -c -)

# The top bench's freeze run must pass on the RTL and fail on every mutant of the counter freeze
# in tests/cases. The four-state simulator builds a copy in seconds, where Verilator takes minutes.
FREEZE_TEST_DIR := $(BUILD)/checks/freeze
FREEZE_MUTANTS := $(sort $(wildcard tests/cases/freeze_mutant_*.patch))
freeze_run = $(SIM4_PINNED) -f $(1)/files.f --top wdb_top_tb +test=freeze +seed=10 +period_ns=$(TOP_TB_PERIOD) \
  > $(1)/run.log 2>&1; [ "$$(grep '^BENCH' $(1)/run.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E '^ERROR|BENCH FAIL' $(1)/run.log

.PHONY: freeze-bench-test
freeze-bench-test:
	@rm -rf $(FREEZE_TEST_DIR) && mkdir -p $(FREEZE_TEST_DIR)/rtl
	@cp -r rtl tb sim $(FREEZE_TEST_DIR)/rtl/
	@for mutant in $(FREEZE_MUTANTS); do \
	  dir=$(FREEZE_TEST_DIR)/$$(basename $$mutant .patch); \
	  mkdir -p $$dir && cp -r rtl tb sim $$dir/; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -s -d $$dir -i $(CURDIR)/$$mutant \
	    || { echo "freeze-bench-test: $$mutant does not apply to the RTL"; exit 1; }; \
	done
	@survived=""; \
	for dir in $(FREEZE_TEST_DIR)/*/; do \
	  dir=$${dir%/}; name=$$(basename $$dir); \
	  printf '%s\n' $(addprefix $${dir}/,$(TOP_TB_RTL) $(TOP_TB_SIM) $(TOP_TB_SRC)) > $$dir/files.f; \
	  if $(call freeze_run,$$dir); then passed=1; else passed=0; fi; \
	  if [ $$name = rtl ]; then \
	    [ $$passed = 1 ] && echo "freeze-bench-test rtl: freeze run PASS" \
	      || { grep -m 5 -E 'ERROR|rror' $$dir/run.log; echo "freeze-bench-test: the freeze run fails on the RTL"; exit 1; }; \
	  elif [ $$passed = 1 ]; then \
	    echo "freeze-bench-test $$name: freeze run PASS, not caught"; survived="$$survived $$name"; \
	  elif ! grep -q '^ERROR' $$dir/run.log; then \
	    echo "freeze-bench-test $$name: freeze run failed with no error"; survived="$$survived $$name"; \
	  else \
	    printf 'freeze-bench-test %s: caught, %s\n' $$name "$$(grep -m 1 '^ERROR' $$dir/run.log)"; \
	  fi; \
	done; \
	if [ -n "$$survived" ]; then echo "freeze-bench-test: not caught:$$survived"; exit 1; fi

# The checks of the project's own that sign-off runs beside the command, each with its failing case.
OWN_CHECKS := floorplan-test floorplan-check slvt-test slvt-share scan-shift scan-shift-test \
  reset-x reset-x-test flat-timing-test flat-timing scan-enable-test scan-enable memory-clocks-test memory-clocks \
  spare-check-test spare-check annotation-test freeze-bench-test rules-test rules-check-test handoff-lef-test

# Survivor 28 by induction on host_issue_miter, and a wrong mark index that the same proof
# must find apart at the ports (exit 1 of the script; a proof or no answer fails the target).
.PHONY: mutant-induction
mutant-induction:
	mkdir -p $(BUILD)/proofs
	set -o pipefail; scripts/mutant_induction.sh tests/cases/mutant_28.patch $(BUILD)/proofs/induction_28 \
	  $(PROOF_HOST_FILES) | tee $(BUILD)/proofs/induction_28.verdict
	status=0; scripts/mutant_induction.sh tests/cases/mutant_28_wrong_index.patch \
	  $(BUILD)/proofs/induction_28_wrong_index $(PROOF_HOST_FILES) \
	  > $(BUILD)/proofs/induction_28_wrong_index.verdict || status=$$?; \
	  cat $(BUILD)/proofs/induction_28_wrong_index.verdict; \
	  [ $$status -eq 1 ] || { echo "mutant-induction: wrong index gave exit $$status, not a difference"; exit 1; }

.PHONY: own-checks
own-checks:
	scripts/run_steps.sh $(OWN_CHECKS)

# Whole sign-off: both levels rebuilt to GDS and views, the bank shown equal to release 1.4 by
# digest, the command at the bank and then at the top, the rules check of each routed level, the
# top's hand-off abstract with every reserved track open, and the project's own checks. Runs
# outside CI.
.PHONY: signoff $(addprefix signoff-whole-,$(LEVELS))
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv, as for a release.
SIGNOFF_RECORD ?=

$(addprefix signoff-whole-,$(LEVELS)): signoff-whole-%: $(BUILD)/%/final.gds
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

SIGNOFF_STEPS := wdb_bank-gds wdb_bank-views bank-digests wdb_top-gds wdb_top-views signoff-whole-wdb_bank \
  signoff-whole-wdb_top rules-final-wdb_bank rules-final-wdb_top handoff-lef own-checks

signoff:
	scripts/run_steps.sh $(SIGNOFF_STEPS)
