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
