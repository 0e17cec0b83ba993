# Hand-off views of both levels under $(BUILD)/handoff, from the final databases. Each view is
# redone when the hash of its inputs changes (flow/stamp.sh), as in the flow.

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := wdb_bank wdb_top
wdb_bank_HANDOFF_SOURCE := $(BUILD)/wdb_bank
wdb_top_HANDOFF_SOURCE := $(BUILD)/wdb_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_SPEF_CORNERS := ss ff
handoff_corner_upper_ss := SLOW
handoff_corner_upper_tt := TYPICAL
handoff_corner_upper_ff := FAST

# modes, their SDC, and the modes that get a timing model
wdb_bank_HANDOFF_MODES := func shift
wdb_bank_HANDOFF_SDC_func := constraints/wdb_bank.func.sdc
wdb_bank_HANDOFF_SDC_shift := constraints/wdb_bank.shift.sdc
wdb_bank_HANDOFF_MODELS := func
wdb_top_HANDOFF_MODES := func shift
wdb_top_HANDOFF_SDC_func := constraints/wdb_top.func.sdc
wdb_top_HANDOFF_SDC_shift := constraints/wdb_top.shift.sdc
wdb_top_HANDOFF_MODELS := func shift

# The top is timed against the bank's own hand-off models.
wdb_bank_HANDOFF_MACRO_LIBS = $(SRAM_LIB)
wdb_top_HANDOFF_MACRO_LIBS = $(SRAM_LIB) $(HANDOFF)/wdb_bank/wdb_bank_$(1).lib
wdb_bank_HANDOFF_BLOCKS :=
wdb_top_HANDOFF_BLOCKS := wdb_bank

handoff_lib = $(HANDOFF)/$(1)/$(1)$(if $(filter-out func,$(2)),_$(2))_$(3).lib
handoff_sdc = $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc
HANDOFF_RECORD = $(PYTHON_EXE) scripts/manifest.py record --records $(HANDOFF)/records

# Session settings of a level at one corner: its database and SPEF, and that corner's macro models.
handoff_run = $($(1)_RUN) FLOW_CORNERS=$(view_corner_$(2)) FLOW_INPUT=$($(1)_HANDOFF_SOURCE)/final.odb \
  FLOW_SPEF=$($(1)_HANDOFF_SOURCE)/final.spef FLOW_MACRO_LIBS='$(call $(1)_HANDOFF_MACRO_LIBS,$(2))' \
  FLOW_MACRO_LIBS_$(handoff_corner_upper_$(2))='$(call $(1)_HANDOFF_MACRO_LIBS,$(2))' \
  HANDOFF_WORK=$(HANDOFF)/$(1)/work

# SDC of one mode at one corner ($(1) level, $(2) mode, $(3) corner), and its check in a fresh session
define handoff_sdc_rules
$(HANDOFF)/$(1)/stamps/sdc_$(2)_$(3): $($(1)_HANDOFF_SOURCE)/final.odb $(call $(1)_HANDOFF_MACRO_LIBS,$(3)) FORCE
	@STAMP_SETTINGS='$(2) $(3)' flow/stamp.sh $$@ $($(1)_HANDOFF_SOURCE)/stamps/final \
	  flow/handoff_sdc.tcl flow/corners.tcl $$($(1)_HANDOFF_SDC_$(2)) $$($(1)_SDC_SOURCES) $(call $(1)_HANDOFF_MACRO_LIBS,$(3))

$(call handoff_sdc,$(1),$(2),$(3)): $(HANDOFF)/$(1)/stamps/sdc_$(2)_$(3)
	@mkdir -p $(HANDOFF)/$(1)/work $(HANDOFF)/$(1)/logs
	$$(call handoff_run,$(1),$(3)) HANDOFF_MODE=$(2) HANDOFF_SDC_SOURCE=$$($(1)_HANDOFF_SDC_$(2)) \
	  HANDOFF_FACTS=$(HANDOFF)/$(1)/work/sdc_$(2)_$(3).facts FLOW_OUTPUT=$$@.part \
	  $$(PNR) -log $(HANDOFF)/$(1)/logs/sdc_$(2)_$(3).log flow/handoff_sdc.tcl > /dev/null
	mv $$@.part $$@
	$$(HANDOFF_RECORD) --file $$@ --stage handoff-sdc --level $(1) --corner $(3) --mode $(2)

$(HANDOFF)/$(1)/checks/sdc_$(2)_$(3).txt: $(call handoff_sdc,$(1),$(2),$(3)) $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_ss.spef flow/handoff_sdc_check.tcl
	@mkdir -p $$(@D)
	FLOW_CORNERS=$(view_corner_$(3)) FLOW_TOP=$$($(1)_TOP) HANDOFF_MACRO_LIBS='$(call $(1)_HANDOFF_MACRO_LIBS,$(3))' \
	  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_ss.spef HANDOFF_SDC=$$< \
	  HANDOFF_FACTS=$(HANDOFF)/$(1)/work/sdc_$(2)_$(3).facts CHECK_REPORT=$$@.part \
	  $$(PNR) -log $(HANDOFF)/$(1)/logs/check_sdc_$(2)_$(3).log flow/handoff_sdc_check.tcl > /dev/null
	@sed -n '/^handoff: reading/,/^handoff: read /p' $(HANDOFF)/$(1)/logs/check_sdc_$(2)_$(3).log \
	  | grep -E 'WARNING|ERROR|Error' && { echo "handoff: $$< reads with messages"; exit 1; } || true
	mv $$@.part $$@
endef

# timing model of one mode at one corner, from that corner's hand-off SDC
define handoff_lib_rules
$(HANDOFF)/$(1)/stamps/lib_$(2)_$(3): $(HANDOFF)/$(1)/stamps/sdc_$(2)_$(3) FORCE
	@flow/stamp.sh $$@ $(HANDOFF)/$(1)/stamps/sdc_$(2)_$(3) flow/handoff_views.tcl flow/model_sdc.tcl

$(call handoff_lib,$(1),$(2),$(3)): $(HANDOFF)/$(1)/stamps/lib_$(2)_$(3) $(call handoff_sdc,$(1),$(2),$(3))
	$$(call handoff_run,$(1),$(3)) FLOW_VIEW=lib HANDOFF_SDC=$(call handoff_sdc,$(1),$(2),$(3)) FLOW_OUTPUT=$$@ \
	  $$(PNR) -log $(HANDOFF)/$(1)/logs/lib_$(2)_$(3).log flow/handoff_views.tcl > /dev/null
	$$(HANDOFF_RECORD) --file $$@ --stage handoff-lib --level $(1) --corner $(3) --mode $(2)
endef

# layout, abstract, netlist and SPEF of a level
define handoff_level_rules
$(HANDOFF)/$(1)/stamps/gds: $($(1)_HANDOFF_SOURCE)/final.gds $(foreach block,$($(1)_HANDOFF_BLOCKS),$(HANDOFF)/$(block)/$(block).gds) FORCE
	@mkdir -p $$(@D) && flow/stamp.sh $$@ $($(1)_HANDOFF_SOURCE)/stamps/final flow/gds.py flow/handoff_gds.py \
	  $(foreach block,$($(1)_HANDOFF_BLOCKS),$(HANDOFF)/$(block)/stamps/gds)

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/$(1)/stamps/gds
	@mkdir -p $(HANDOFF)/$(1)/logs
	HANDOFF_SOURCE=$($(1)_HANDOFF_SOURCE)/final.gds HANDOFF_OUTPUT=$$@.part HANDOFF_TOP=$$($(1)_TOP) \
	  HANDOFF_BLOCKS='$(foreach block,$($(1)_HANDOFF_BLOCKS),$(block)=$(HANDOFF)/$(block)/$(block).gds)' \
	  $$(PYTHON_EXE) flow/handoff_gds.py > $(HANDOFF)/$(1)/logs/gds.log 2>&1 || { cat $(HANDOFF)/$(1)/logs/gds.log; exit 1; }
	@cat $(HANDOFF)/$(1)/logs/gds.log
	mv $$@.part $$@
	$$(HANDOFF_RECORD) --file $$@ --stage handoff-gds --level $(1)

$(HANDOFF)/$(1)/stamps/lef: $($(1)_HANDOFF_SOURCE)/final.odb $$(FLOW_RULES) $(call $(1)_HANDOFF_MACRO_LIBS,ss) FORCE
	@mkdir -p $$(@D) && flow/stamp.sh $$@ $($(1)_HANDOFF_SOURCE)/stamps/final flow/handoff_views.tcl flow/reserved.tcl $$(FLOW_RULES)

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/stamps/lef
	@mkdir -p $(HANDOFF)/$(1)/work $(HANDOFF)/$(1)/logs
	$$(call handoff_run,$(1),ss) FLOW_VIEW=lef FLOW_OUTPUT=$$@ \
	  $$(PNR) -log $(HANDOFF)/$(1)/logs/lef.log flow/handoff_views.tcl > /dev/null
	@grep '^handoff:' $(HANDOFF)/$(1)/logs/lef.log
	$$(HANDOFF_RECORD) --file $$@ --stage handoff-lef --level $(1)

$(HANDOFF)/$(1)/stamps/chains: $($(1)_HANDOFF_SOURCE)/final.odb FORCE
	@mkdir -p $$(@D) && flow/stamp.sh $$@ $($(1)_HANDOFF_SOURCE)/stamps/final flow/handoff_chains.tcl scripts/scan_trace.tcl

$(HANDOFF)/$(1)/$(1)_chains.txt: $(HANDOFF)/$(1)/stamps/chains
	@mkdir -p $(HANDOFF)/$(1)/logs
	FLOW_INPUT=$($(1)_HANDOFF_SOURCE)/final.odb FLOW_TOP=$$($(1)_TOP) FLOW_OUTPUT=$$@ \
	  $$(PNR) -log $(HANDOFF)/$(1)/logs/chains.log flow/handoff_chains.tcl > /dev/null
	$$(HANDOFF_RECORD) --file $$@ --stage handoff-chains --level $(1) --mode shift

$(HANDOFF)/$(1)/stamps/spares: $($(1)_HANDOFF_SOURCE)/final.odb FORCE
	@mkdir -p $$(@D) && flow/stamp.sh $$@ $($(1)_HANDOFF_SOURCE)/stamps/final flow/handoff_spares.tcl

$(HANDOFF)/$(1)/$(1)_spares.csv: $(HANDOFF)/$(1)/stamps/spares
	@mkdir -p $(HANDOFF)/$(1)/logs
	FLOW_INPUT=$($(1)_HANDOFF_SOURCE)/final.odb FLOW_OUTPUT=$$@ \
	  $$(PNR) -log $(HANDOFF)/$(1)/logs/spares.log flow/handoff_spares.tcl > /dev/null
	@grep '^handoff:' $(HANDOFF)/$(1)/logs/spares.log
	$$(HANDOFF_RECORD) --file $$@ --stage handoff-spares --level $(1)

$(HANDOFF)/$(1)/stamps/final: $($(1)_HANDOFF_SOURCE)/final.odb FORCE
	@mkdir -p $$(@D) && flow/stamp.sh $$@ $($(1)_HANDOFF_SOURCE)/stamps/final

# The netlist holds the stitched scan chains. The kit has one set of extraction rules, so the
# SPEF of the slow corner (max RC) and of the fast one (min RC) are the same extraction.
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/stamps/final
	cp $($(1)_HANDOFF_SOURCE)/final.v $$@
	$$(HANDOFF_RECORD) --file $$@ --stage handoff-netlist --level $(1)

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF)/$(1)/stamps/final
	cp $($(1)_HANDOFF_SOURCE)/final.spef $$@
	$$(HANDOFF_RECORD) --file $$@ --stage handoff-spef --level $(1) --corner $$*

$(foreach mode,$($(1)_HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rules,$(1),$(mode),$(corner)))))
$(foreach mode,$($(1)_HANDOFF_MODELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_lib_rules,$(1),$(mode),$(corner)))))

$(1)_HANDOFF_FILES := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_chains.txt \
  $(HANDOFF)/$(1)/$(1)_spares.csv \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$($(1)_HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(1),$(mode),$(corner)))) \
  $(foreach mode,$($(1)_HANDOFF_MODELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lib,$(1),$(mode),$(corner))))
$(1)_HANDOFF_CHECKS := $(foreach mode,$($(1)_HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/$(1)/checks/sdc_$(mode)_$(corner).txt))

.PHONY: $(1)-handoff
$(1)-handoff: $$($(1)_HANDOFF_FILES) $$($(1)_HANDOFF_CHECKS)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))

# manifest of every view, with the notes on what each leaves out
$(HANDOFF)/MANIFEST.csv: $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF_FILES)) scripts/manifest.py flow/handoff_notes.tsv
	$(PYTHON_EXE) scripts/manifest.py write --records $(HANDOFF)/records --notes flow/handoff_notes.tsv \
	  --root $(HANDOFF) --output $@ $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF_FILES))

# the abstracts alone, whose step fails when a shape of the level closes a reserved track
.PHONY: handoff-lef
handoff-lef: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).lef)

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(level)-handoff) $(HANDOFF)/MANIFEST.csv

# Manufacturability rules on any layout of either level, or on the chip around it:
#   make rules-check DEF=FILE [ROLE=partition|top] [CLOCK_PORTS='clk lclk'] [MACRO_LEFS='A.lef B.lef'] [PARTITIONS=wdb_bank]
# A DEF of wdb_bank is judged as a partition and any other DEF as a top, unless ROLE says otherwise.
# A database (.odb) needs ROLE. A top is also judged over every instance of the masters in
# PARTITIONS, on their own reserved tracks. The report goes to RULES_REPORT, and the exit status
# is 1 on any exception.
MACRO_LEFS ?= $(SRAM_LEF) $(WDB_BANK_LEF)
PARTITIONS ?= wdb_bank
RULES_REPORT ?= $(BUILD)/rules/check_$(basename $(notdir $(DEF))).txt
rules_design = $(if $(filter %.def,$(DEF)),$(shell sed -n 's/^DESIGN \([^ ;]*\).*/\1/p' $(DEF) | head -1))
rules_role = $(or $(ROLE),$(if $(rules_design),$(if $(filter wdb_bank,$(rules_design)),partition,top)))
rules_clock_ports = $(or $(CLOCK_PORTS),$(if $(filter top,$(rules_role)),clk lclk,clk))

.PHONY: rules-check
rules-check: $(FLOW_RULES)
	@test -f "$(DEF)" || { echo "rules-check: name a layout, DEF=FILE (.def or .odb)"; exit 2; }
	@test -n "$(rules_role)" || { echo "rules-check: a database needs ROLE=partition or ROLE=top"; exit 2; }
	@mkdir -p $(dir $(RULES_REPORT))
	@echo "rules-check: $(DEF) as a $(rules_role), clocks $(rules_clock_ports)$(if $(filter top,$(rules_role)), partitions $(PARTITIONS))"
	@rm -f $(RULES_REPORT); FLOW_ROLE=$(rules_role) FLOW_INPUT=$(DEF) FLOW_MACRO_LEFS='$(MACRO_LEFS)' FLOW_PARTITIONS='$(PARTITIONS)' \
	  FLOW_CLOCK_PORTS='$(rules_clock_ports)' CHECK_REPORT=$(RULES_REPORT) $(PNR) -log $(RULES_REPORT:.txt=.log) flow/rules/check.tcl > /dev/null 2>&1; \
	  status=$$?; \
	  if [ ! -f $(RULES_REPORT) ] || ! grep -q '^exceptions: ' $(RULES_REPORT); then \
	    echo "rules-check: the check did not finish, see $(RULES_REPORT:.txt=.log)"; tail -3 $(RULES_REPORT:.txt=.log); exit 1; fi; \
	  grep -v '^exception: ' $(RULES_REPORT); grep '^exception: ' $(RULES_REPORT) | head -20; \
	  echo "rules-check: report in $(RULES_REPORT)"; exit $$status

# The wrapper must fail on each bad layout with exactly the exceptions that rules-test lists for
# it. The layouts without macros read no macro LEF, so that the test needs no built bank.
RULES_CHECK_TEST_CASES := 'rules_bad ROLE=partition MACRO_LEFS=' 'rules_bad_top MACRO_LEFS=' \
  'rules_bad_banks PARTITIONS=rules_partition MACRO_LEFS=tests/cases/rules_partition.lef'

.PHONY: rules-check-test
rules-check-test:
	@count=0; for case in $(RULES_CHECK_TEST_CASES); do \
	  set -- $$case; name=$$1; shift; count=$$((count + 1)); report=$(BUILD)/rules/check_test_$$name.txt; rm -f $$report; \
	  if $(MAKE) --no-print-directory rules-check DEF=tests/cases/$$name.def RULES_REPORT=$$report "$$@" > /dev/null 2>&1; then \
	    echo "rules-check-test: FAIL, $$name.def passed"; exit 1; fi; \
	  grep -q '^exceptions: ' $$report 2> /dev/null || { echo "rules-check-test: FAIL, no report on $$name.def"; exit 1; }; \
	  missed=$$(grep -vxF -f $$report tests/cases/$$name.exceptions | head -1); \
	  test -z "$$missed" || { echo "rules-check-test: FAIL, $$name.def misses $$missed"; exit 1; }; \
	  extra=$$(grep '^exception: ' $$report | grep -vxF -f tests/cases/$$name.exceptions | head -1); \
	  test -z "$$extra" || { echo "rules-check-test: FAIL, $$name.def has an unlisted $$extra"; exit 1; }; \
	done; \
	echo "rules-check-test: PASS, $$count bad layouts fail through the wrapper with exactly their listed exceptions"

# The top's abstract must not be written when a shape of the top lies on a reserved M6 track of a
# partition that it places. Without that shape, the M6 obstruction must leave the track open over
# the partition (x 3.24 um) and stay closed one track below it and beside the partition.
HANDOFF_LEF_TEST = $(HANDOFF)/tests/handoff_top
handoff_lef_test_run = FLOW_VIEW=lef FLOW_ROLE=top FLOW_CORNERS=slow FLOW_MACRO_LIBS= FLOW_RESULTS=$(HANDOFF)/tests \
  FLOW_MACRO_LEFS=tests/cases/rules_partition.lef FLOW_PARTITIONS=rules_partition HANDOFF_WORK=$(HANDOFF)/tests \
  FLOW_INPUT=tests/cases/handoff_top_$(1).def FLOW_OUTPUT=$(HANDOFF_LEF_TEST)_$(1).lef \
  $(PNR) -log $(HANDOFF_LEF_TEST)_$(1).log flow/handoff_views.tcl > /dev/null 2>&1
# 1 when an M6 obstruction of the LEF covers the point ($(1), $(2)) in microns
handoff_m6_covered = awk -v x=$(1) -v y=$(2) '$$1 == "OBS" {obs = 1} obs && $$1 == "LAYER" {layer = $$2} \
  obs && layer == "M6" && $$1 == "RECT" && $$2 <= x && x <= $$4 && $$3 <= y && y <= $$5 {found = 1} \
  END {print found + 0}' $(HANDOFF_LEF_TEST)_open.lef

.PHONY: handoff-lef-test
handoff-lef-test: $(FLOW_RULES)
	@mkdir -p $(HANDOFF)/tests && rm -f $(HANDOFF_LEF_TEST)_*
	@if $(call handoff_lef_test_run,closed); then \
	  echo "handoff-lef-test: FAIL, the abstract was written over a closed partition track"; exit 1; fi
	@grep -q 'u_bank0 M6 track at 1.680 um closed by cross' $(HANDOFF_LEF_TEST)_closed.log 2> /dev/null || \
	  { echo "handoff-lef-test: FAIL, the closed case failed without naming the track, see $(HANDOFF_LEF_TEST)_closed.log"; exit 1; }
	@$(call handoff_lef_test_run,open) || \
	  { echo "handoff-lef-test: FAIL, the open case failed, see $(HANDOFF_LEF_TEST)_open.log"; exit 1; }
	@test -f $(HANDOFF_LEF_TEST)_open.lef || { echo "handoff-lef-test: FAIL, no abstract of the open case"; exit 1; }
	@covered="$$($(call handoff_m6_covered,3.24,1.68)) $$($(call handoff_m6_covered,3.24,1.616)) $$($(call handoff_m6_covered,0.54,1.68))"; \
	  test "$$covered" = "0 1 1" || { echo "handoff-lef-test: FAIL, M6 cover at the track, below it and beside the partition: $$covered, not 0 1 1"; exit 1; }
	@echo "handoff-lef-test: PASS, a top shape on u_bank0's M6 track at 1.680 um stops the abstract, and without it the track is open over u_bank0 only"

# The SDC check must fail on the project's own SDC, which sources other files, on budgets written
# as numbers without the clock arrival, and on output delays with more clock path credit than the
# timer gives.
HANDOFF_SDC_BAD := constraints/wdb_bank.func.sdc tests/cases/handoff_unresolved.sdc $(HANDOFF)/tests/handoff_optimistic.sdc

$(HANDOFF)/tests/handoff_optimistic.sdc: $(call handoff_sdc,wdb_bank,func,ss) tests/cases/handoff_optimistic.awk
	@mkdir -p $(@D)
	awk -f tests/cases/handoff_optimistic.awk $< > $@

.PHONY: handoff-sdc-test
handoff-sdc-test: $(HANDOFF)/wdb_bank/wdb_bank.v $(HANDOFF)/wdb_bank/wdb_bank_ss.spef $(HANDOFF_SDC_BAD)
	@mkdir -p $(HANDOFF)/tests
	@for sdc in $(HANDOFF_SDC_BAD); do \
	  report=$(HANDOFF)/tests/$$(basename $$sdc .sdc).txt; rm -f $$report.part; \
	  if FLOW_CORNERS=slow FLOW_TOP=wdb_bank HANDOFF_MACRO_LIBS='$(SRAM_LIB)' HANDOFF_NETLIST=$(HANDOFF)/wdb_bank/wdb_bank.v \
	    HANDOFF_SPEF=$(HANDOFF)/wdb_bank/wdb_bank_ss.spef HANDOFF_SDC=$$sdc \
	    HANDOFF_FACTS=$(HANDOFF)/wdb_bank/work/sdc_func_ss.facts CHECK_REPORT=$$report.part \
	    $(PNR) -log $(HANDOFF)/tests/$$(basename $$sdc .sdc).log flow/handoff_sdc_check.tcl > /dev/null 2>&1; then \
	    echo "handoff-sdc-test: $$sdc passed"; exit 1; fi; \
	  grep -q '^fault: ' $$report.part || { echo "handoff-sdc-test: $$sdc failed without a fault"; exit 1; }; \
	  echo "handoff-sdc-test: $$sdc fails: $$(grep -m1 '^fault: ' $$report.part)"; \
	done
