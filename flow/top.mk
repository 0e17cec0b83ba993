# wdb_top: the top level, with the eight banks as hardened blocks placed from their abstract

WDB_BANK_LEF ?= $(BUILD)/wdb_bank/wdb_bank.lef
WDB_BANK_LIB ?= $(BUILD)/wdb_bank/wdb_bank_ss.lib

wdb_top_TOP := wdb_top
wdb_top_ROLE := top
wdb_top_SCRIPTS := flow/top
wdb_top_RTL ?= rtl/wdb_pkg.sv rtl/wdb_sync.sv rtl/wdb_clock_gate.sv rtl/wdb_sram_64x64.sv \
  $(sort $(wildcard rtl/top_*.sv)) rtl/wdb_bank.sv rtl/wdb_top.sv
wdb_top_SDC := constraints/wdb_top.func.sdc
wdb_top_SDC_SOURCES :=
wdb_top_BLACKBOXES := wdb_bank
wdb_top_BLACKBOX_LIBS := $(SRAM_LIB) $(WDB_BANK_LIB)
wdb_top_MACRO_LEFS := $(SRAM_LEF) $(WDB_BANK_LEF)
wdb_top_KEEP := top_merge_north top_merge_south

# floorplan and scan settings
# Channels between banks are 10 um, rounded up to the pins' grid (12 at most). The north band takes 55%
# of the height that the banks leave, and neither band goes below the floor that its wires need.
# Chains 0 to 31 are the banks' own, so the top's four start at 32.
wdb_top_ENV := FLOW_SIGNAL_LAYERS=M2-M7 SDC_SCAN_FREE=1 \
  TOP_BANK_CHANNEL=10 TOP_EDGE=5 TOP_NORTH_SHARE=0.55 TOP_NORTH_FLOOR=55 TOP_SOUTH_FLOOR=45 \
  TOP_MEMORY_CHANNEL=8 TOP_MERGE_DEPTH=5.4 \
  FLOW_SCAN_CHAINS="clk 3 lclk 1" FLOW_SCAN_FIRST=32 FLOW_CLOCK_PORTS="clk lclk"

$(eval $(call flow_level,wdb_top))

# The top is synthesized against the bank's placed abstract.
$(BUILD)/wdb_top/stamps/synth: $(WDB_BANK_LIB) $(WDB_BANK_LEF)

# demand at the band cuts between banks, from the global-route trial
$(BUILD)/wdb_top/cuts.txt: $(BUILD)/wdb_top/6_groute.odb flow/top/cuts.tcl
	FLOW_INPUT=$< CUT_REPORT=$@.part CONGESTION_REPORT=$(BUILD)/wdb_top/6_congestion.rpt \
	  $(PNR) -log $(BUILD)/wdb_top/cuts.log flow/top/cuts.tcl > /dev/null
	mv $@.part $@

.PHONY: wdb_top-cuts
wdb_top-cuts: $(BUILD)/wdb_top/cuts.txt
wdb_top-all: wdb_top-cuts
flow-all: wdb_top-all
