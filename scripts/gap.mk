# Gap between the flow's final timing and sign-off's on the same layout, by path class

GAP_FLOW ?= $(BUILD)/wdb_top
GAP_SIGNOFF ?= $(BUILD)/signoff/wdb_top
GAP_REPORT ?= $(BUILD)/gap/$(notdir $(GAP_SIGNOFF)).txt

.PHONY: timing-gap
timing-gap:
	scripts/timing_gap.py --flow $(GAP_FLOW) --signoff $(GAP_SIGNOFF) --detail --output $(GAP_REPORT)

# The script must fail on a flow report cut off in a line and on a sign-off run that is missing,
# and pass once the line is whole again.
GAP_CASE := tests/cases/timing_gap_bad
GAP_WHOLE_LINE := u_steering.wr_data[430]$$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_bank7/wr_data[430] (wdb_bank)  150.20

.PHONY: timing-gap-test
timing-gap-test:
	@rm -rf $(BUILD)/gap/case && mkdir -p $(BUILD)/gap/case
	@if scripts/timing_gap.py --flow $(GAP_CASE)/flow --signoff $(GAP_CASE)/signoff \
	  > /dev/null 2> $(BUILD)/gap/case/cut.txt; then echo "timing-gap-test: a cut-off report passed"; exit 1; fi
	@grep -q 'final_ends_setup_slow.txt:4: not a path line' $(BUILD)/gap/case/cut.txt || \
	  { echo "timing-gap-test: wrong reason"; cat $(BUILD)/gap/case/cut.txt; exit 1; }
	@if scripts/timing_gap.py --flow $(GAP_CASE)/flow --signoff $(GAP_CASE)/no_run \
	  > /dev/null 2> $(BUILD)/gap/case/missing.txt; then echo "timing-gap-test: a missing run passed"; exit 1; fi
	@grep -q 'no_run/timing/func/SS/sta.tsv: missing' $(BUILD)/gap/case/missing.txt || \
	  { echo "timing-gap-test: wrong reason"; cat $(BUILD)/gap/case/missing.txt; exit 1; }
	@cp -r $(GAP_CASE)/flow $(BUILD)/gap/case/whole
	@sed -i '$$d' $(BUILD)/gap/case/whole/final_ends_setup_slow.txt
	@echo '$(GAP_WHOLE_LINE)' >> $(BUILD)/gap/case/whole/final_ends_setup_slow.txt
	@scripts/timing_gap.py --flow $(BUILD)/gap/case/whole --signoff $(GAP_CASE)/signoff > $(BUILD)/gap/case/whole.txt || \
	  { echo "timing-gap-test: the whole case failed"; exit 1; }
	@cat $(BUILD)/gap/case/cut.txt $(BUILD)/gap/case/missing.txt
	@echo "timing-gap-test: both bad cases fail, the mended one passes"

# The same gap four ways: the layout tool's timer and the open timer, each with the flow's SPEF and
# with sign-off's, one corner a session, with the same SDC and libraries. A figure that moves with
# the SPEF comes from extraction, one that moves with the timer from delay calculation.
GAP_FOUR ?= $(BUILD)/gap/four_way
GAP_FOUR_REPORT ?= $(GAP_FOUR)/four_way.txt
GAP_SDC ?= constraints/wdb_top.func.sdc
gap_libs_slow = $(FLOW_LIBS_SLOW) $(SRAM_LIB) $(GAP_FLOW)/../wdb_bank/wdb_bank_ss.lib
gap_libs_fast = $(FLOW_LIBS_FAST) $(SRAM_LIB) $(GAP_FLOW)/../wdb_bank/wdb_bank_ff.lib
gap_spef_flow = $(GAP_FLOW)/final.spef
gap_spef_signoff = $(GAP_SIGNOFF)/parasitics/$(1).spef
gap_timer_flow = GAP_DB=$(GAP_FLOW)/final.odb $(PNR_TOOL) -exit -no_splash -threads 1
gap_timer_sta = GAP_NETLIST=$(GAP_FLOW)/final.v sta -exit -no_splash

.PHONY: timing-gap-four
timing-gap-four:
	@rm -rf $(GAP_FOUR) && mkdir -p $(GAP_FOUR)
	@failed=0; \
	$(foreach timer,flow sta,$(foreach spef,flow signoff,$(foreach role,slow fast, \
	  ( GAP_LIBS='$(gap_libs_$(role))' GAP_TOP=wdb_top GAP_SDC=$(GAP_SDC) GAP_ROLE=$(role) \
	    GAP_SPEF=$(if $(filter flow,$(spef)),$(gap_spef_flow),$(call gap_spef_signoff,$(if $(filter slow,$(role)),SS,FF))) \
	    GAP_OUTPUT=$(GAP_FOUR)/$(timer)_$(spef) $(gap_timer_$(timer)) scripts/gap_timing.tcl \
	    > $(GAP_FOUR)/$(timer)_$(spef)_$(role).log 2>&1 || touch $(GAP_FOUR)/$(timer)_$(spef)_$(role).failed ) & ))) \
	wait
	@if ls $(GAP_FOUR)/*.failed 2> /dev/null; then echo "timing-gap-four: these sessions failed"; exit 1; fi
	scripts/timing_gap.py --way flow/flow=$(GAP_FOUR)/flow_flow --way flow/sign-off=$(GAP_FOUR)/flow_signoff \
	  --way sta/flow=$(GAP_FOUR)/sta_flow --way sta/sign-off=$(GAP_FOUR)/sta_signoff \
	  --signoff $(GAP_SIGNOFF) --detail --output $(GAP_FOUR_REPORT)
