# wdb_top: the top level, with the eight banks as hardened blocks placed from their views

WDB_BANK_LEF ?= $(BUILD)/wdb_bank/wdb_bank.lef
WDB_BANK_LIB ?= $(BUILD)/wdb_bank/wdb_bank_ss.lib
WDB_BANK_LIB_FAST ?= $(BUILD)/wdb_bank/wdb_bank_ff.lib
WDB_BANK_LIB_TYPICAL ?= $(BUILD)/wdb_bank/wdb_bank_tt.lib

wdb_top_TOP := wdb_top
wdb_top_ROLE := top
wdb_top_SCRIPTS := flow/top
wdb_top_FLOORPLAN_SOURCES := flow/reserved.tcl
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
# The merge fences are deep enough for the gates of a stage to stand in a rank of rows, so that the
# bits of a chain pass along the band at as many heights: 80 rows in the north for the 515 forward
# bits, and 40 in the south, where the FIFO memories leave 22.8 um of band over them at the middle.
# SLVT is barred in every layout stage of the top, whose paths are bound by wire, not by gates.
wdb_top_ENV := FLOW_SIGNAL_LAYERS=M2-M7 SDC_SCAN_FREE=1 FLOW_DONT_USE="$(FLOW_DONT_USE) *_ASAP7_75t_SL" \
  TOP_BANK_CHANNEL=10 TOP_EDGE=5 TOP_NORTH_SHARE=0.55 TOP_NORTH_FLOOR=55 TOP_SOUTH_FLOOR=45 \
  TOP_MEMORY_CHANNEL=8 TOP_MERGE_DEPTH_NORTH=21.6 TOP_MERGE_DEPTH_SOUTH=10.8 \
  FLOW_SCAN_CHAINS="clk 3 lclk 1" FLOW_SCAN_FIRST=32 FLOW_CLOCK_PORTS="clk lclk" FLOW_PARTITIONS=wdb_bank

# Timing stages read the bank's view of each corner; synthesis, floorplan and placement the slow one.
wdb_top_CORNER_LIBS := FLOW_MACRO_LIBS_SLOW="$(SRAM_LIB) $(WDB_BANK_LIB)" \
  FLOW_MACRO_LIBS_FAST="$(SRAM_LIB) $(WDB_BANK_LIB_FAST)" FLOW_MACRO_LIBS_TYPICAL="$(SRAM_LIB) $(WDB_BANK_LIB_TYPICAL)"
wdb_top_ENV += $(wdb_top_CORNER_LIBS)

# Spare group: the top's most used gates, state and select cells, and ties for 41 inputs
# (plan, section Spare cells). Every flop and gate must stand within 60 um of a group.
wdb_top_SPARE_GROUP := SDFHx1_ASAP7_75t_L 2 INVx1_ASAP7_75t_L 3 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 \
  AND2x2_ASAP7_75t_L 2 OR2x2_ASAP7_75t_L 2 AO21x1_ASAP7_75t_L 1 AO32x1_ASAP7_75t_L 2 OAI22x1_ASAP7_75t_L 1 \
  BUFx4_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 2 TIEHIx1_ASAP7_75t_L 1
wdb_top_SPARE_REACH := 60
wdb_top_PICTURE_WIDTH := 3000
wdb_top_SPARE_ENV := SPARE_GROUP='$(wdb_top_SPARE_GROUP)' SPARE_REACH=$(wdb_top_SPARE_REACH)

$(eval $(call flow_level,wdb_top))

# The top is synthesized against the bank's timing model.
$(BUILD)/wdb_top/stamps/synth: $(WDB_BANK_LIB) $(WDB_BANK_LEF)

# demand at the band cuts between banks, from the global-route trial
$(BUILD)/wdb_top/cuts.txt: $(BUILD)/wdb_top/6_groute.odb flow/top/cuts.tcl
	FLOW_INPUT=$< CUT_REPORT=$@.part CONGESTION_REPORT=$(BUILD)/wdb_top/6_congestion.rpt \
	  $(PNR) -log $(BUILD)/wdb_top/cuts.log flow/top/cuts.tcl > /dev/null
	mv $@.part $@

.PHONY: wdb_top-cuts
wdb_top-cuts: $(BUILD)/wdb_top/cuts.txt

# repair at global route
# Nets whose pins span over 60 um keep to M4-M7 in this stage and get a repeater every 120 um at most.
# The buses broadcast to the banks get a BUFx12f every 100 um, and the nets with one load over
# 60 um away one every 130 um at most, which is one on each 125 um link of the merge chains.
wdb_top_REPAIR_ENV := TOP_LONG_NET=60 TOP_REPEATER_SPAN=120 TOP_TRUNK_SPAN=100 TOP_LINK_MIN=60 TOP_LINK_SPAN=130 \
  TOP_TRUNK_BUFFER=BUFx12f_ASAP7_75t_L

$(BUILD)/wdb_top/stamps/repair: $(BUILD)/wdb_top/5_place.odb FORCE
	@STAMP_SETTINGS='$(wdb_top_REPAIR_ENV)' flow/stamp.sh $@ $(BUILD)/wdb_top/stamps/place flow/top/groute_repair.tcl flow/top/bus_trunks.tcl $(FLOW_NET_LAYER_HOOK)

$(BUILD)/wdb_top/6_repair.odb: $(BUILD)/wdb_top/stamps/repair
	$(wdb_top_RUN) $(wdb_top_REPAIR_ENV) FLOW_INPUT=$(BUILD)/wdb_top/5_place.odb FLOW_OUTPUT=$@ \
	  $(PNR) -log $(BUILD)/wdb_top/6_repair.log flow/top/groute_repair.tcl > /dev/null

# layers of the worst paths' wires, at each global-route database
$(BUILD)/wdb_top/%_path_layers.txt: $(BUILD)/wdb_top/%.odb flow/top/path_layers.tcl
	$(wdb_top_RUN) FLOW_INPUT=$< PATH_REPORT=$@.part PATH_COUNT=40 \
	  $(PNR) -log $(BUILD)/wdb_top/$*_path_layers.log flow/top/path_layers.tcl > /dev/null
	mv $@.part $@

.PHONY: wdb_top-repair
wdb_top-repair: $(BUILD)/wdb_top/6_repair.odb $(BUILD)/wdb_top/6_repair_path_layers.txt
wdb_top-all: wdb_top-cuts wdb_top-repair
flow-all: wdb_top-all

# Back end. The tree starts from the repair at global route, the top routes with its own script, and
# the GDS takes the bank's own layout along with the kit's cells.
# Before routing, hold is repaired only where the estimates show a real miss, to 0 ps after the
# tree and to -15 ps at global route. The estimates read the return chains up to 35 ps off either
# way, and padding on them went to the shared ends of the chains. The ECO repairs hold on
# extracted wires.
wdb_top_CTS_ENV := CTS_MAX_SKEW=25 CTS_MAX_SLEW=45 CTS_MACRO_LEAD=70 CTS_HOLD_MARGIN=0 CTS_SETUP_MARGIN=25
wdb_top_ROUTE_ENV := ROUTE_HOLD_MARGIN=-15 ROUTE_SETUP_MARGIN=25
# ECO margins: the worst gap to sign-off over the path classes at the binding corner plus 3 ps,
# 7.7 + 3 ps for setup (an input budget) and 0.1 + 3 ps for hold (runs/wdb_top_correlation.rst).
wdb_top_ECO_ENV := ECO_HOLD_MARGIN=3 ECO_SETUP_MARGIN=11 ECO_HOLD_SCRIPT=flow/top/eco_hold.tcl
# the number of ECO rounds that the recipe of 9_eco.odb runs, for its stamp
wdb_top_ECO_ROUNDS := eco_rounds=2
WDB_BANK_GDS ?= $(BUILD)/wdb_bank/final.gds

$(BUILD)/wdb_top/stamps/cts: $(BUILD)/wdb_top/6_repair.odb $(WDB_BANK_LIB_FAST) $(WDB_BANK_LIB_TYPICAL) FORCE
	@STAMP_SETTINGS='$(wdb_top_CTS_ENV) $(FLOW_HOLD_REPAIR)' flow/stamp.sh $@ $(BUILD)/wdb_top/stamps/repair \
	  flow/corners.tcl flow/cts.tcl $(WDB_BANK_LIB_FAST) $(WDB_BANK_LIB_TYPICAL)

$(BUILD)/wdb_top/7_cts.odb: $(BUILD)/wdb_top/stamps/cts
	$(wdb_top_RUN) $(wdb_top_CTS_ENV) FLOW_CORNERS='slow fast' FLOW_INPUT=$(BUILD)/wdb_top/6_repair.odb FLOW_OUTPUT=$@ \
	  $(PNR) -log $(BUILD)/wdb_top/7_cts.log flow/cts.tcl > /dev/null

$(BUILD)/wdb_top/stamps/route: $(BUILD)/wdb_top/7_cts.odb FORCE
	@STAMP_SETTINGS='$(wdb_top_ROUTE_ENV) $(FLOW_FILL_CELLS) $(FLOW_HOLD_REPAIR)' flow/stamp.sh $@ $(BUILD)/wdb_top/stamps/cts flow/top/route.tcl flow/top/port_hold.tcl $(FLOW_ROUTE_HOOK) $(FLOW_NET_LAYER_HOOK)

$(BUILD)/wdb_top/8_route.odb: $(BUILD)/wdb_top/stamps/route
	$(wdb_top_RUN) $(wdb_top_ROUTE_ENV) FLOW_CORNERS='slow fast' FLOW_INPUT=$(BUILD)/wdb_top/7_cts.odb FLOW_OUTPUT=$@ \
	  $(PNR) -log $(BUILD)/wdb_top/8_route.log flow/top/route.tcl > /dev/null

$(BUILD)/wdb_top/stamps/eco: $(BUILD)/wdb_top/8_route.odb FORCE
	@STAMP_SETTINGS='$(wdb_top_ECO_ENV) $(wdb_top_ECO_ROUNDS) $(FLOW_FILL_CELLS) $(FLOW_HOLD_REPAIR)' flow/stamp.sh $@ $(BUILD)/wdb_top/stamps/route flow/eco.tcl \
	  flow/write_def.tcl flow/extract.tcl flow/top/eco_hold.tcl flow/top/port_hold.tcl flow/top/return_hold.tcl $(FLOW_ECO_HOOK) $(FLOW_ROUTE_HOOK)

# Two ECO rounds, each on a fresh extraction of the layout before it. The first round's buffers
# and new wires move the neighbours' coupling, which left a few return ends up to 2 ps under hold
# once the memory clocks were gated; the second round repairs only what the first left.
$(BUILD)/wdb_top/9_eco.odb: $(BUILD)/wdb_top/stamps/eco
	FLOW_INPUT=$(BUILD)/wdb_top/8_route.odb FLOW_OUTPUT=$(BUILD)/wdb_top/8_route.def \
	  $(PNR) -log $(BUILD)/wdb_top/8_route_def.log flow/write_def.tcl > /dev/null
	$(call flow_extract,wdb_top,$(BUILD)/wdb_top/8_route.def,$(BUILD)/wdb_top/8_route.spef,)
	$(wdb_top_RUN) $(wdb_top_ECO_ENV) FLOW_CORNERS='slow fast' FLOW_INPUT=$(BUILD)/wdb_top/8_route.odb \
	  FLOW_SPEF=$(BUILD)/wdb_top/8_route.spef FLOW_OUTPUT=$(BUILD)/wdb_top/9_eco_1.odb \
	  $(PNR) -log $(BUILD)/wdb_top/9_eco.log flow/eco.tcl > /dev/null
	FLOW_INPUT=$(BUILD)/wdb_top/9_eco_1.odb FLOW_OUTPUT=$(BUILD)/wdb_top/9_eco_1.def \
	  $(PNR) -log $(BUILD)/wdb_top/9_eco_1_def.log flow/write_def.tcl > /dev/null
	$(call flow_extract,wdb_top,$(BUILD)/wdb_top/9_eco_1.def,$(BUILD)/wdb_top/9_eco_1.spef,)
	$(wdb_top_RUN) $(wdb_top_ECO_ENV) FLOW_CORNERS='slow fast' FLOW_INPUT=$(BUILD)/wdb_top/9_eco_1.odb \
	  FLOW_SPEF=$(BUILD)/wdb_top/9_eco_1.spef FLOW_OUTPUT=$@ $(PNR) -log $(BUILD)/wdb_top/9_eco_2.log flow/eco.tcl > /dev/null

$(BUILD)/wdb_top/stamps/final: $(BUILD)/wdb_top/9_eco.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/wdb_top/stamps/eco flow/final.tcl flow/extract.tcl flow/final_timing.tcl

$(BUILD)/wdb_top/final.odb: $(BUILD)/wdb_top/stamps/final
	$(wdb_top_RUN) FLOW_CORNERS='slow fast' FLOW_INPUT=$(BUILD)/wdb_top/9_eco.odb FLOW_OUTPUT=$@ \
	  $(PNR) -log $(BUILD)/wdb_top/final.log flow/final.tcl > /dev/null
	$(call flow_extract,wdb_top,$(BUILD)/wdb_top/final.def,$(BUILD)/wdb_top/final.spef,$@)
	$(wdb_top_RUN) FLOW_CORNERS='slow fast' FLOW_INPUT=$@ FLOW_SPEF=$(BUILD)/wdb_top/final.spef \
	  $(PNR) -log $(BUILD)/wdb_top/final_timing.log flow/final_timing.tcl > /dev/null || { rm -f $@; exit 1; }

# The final stage writes these with its database. The recipe makes make read their dates again,
# so that the GDS and the pictures follow a new layout in the same make call.
$(BUILD)/wdb_top/final.def $(BUILD)/wdb_top/final.v $(BUILD)/wdb_top/final.spef: $(BUILD)/wdb_top/final.odb
	@test -f $@

$(BUILD)/wdb_top/final_rules_check.txt: $(BUILD)/wdb_top/final.odb flow/rules/check.tcl
	$(wdb_top_RUN) FLOW_INPUT=$< CHECK_REPORT=$@.part \
	  $(PNR) -log $(BUILD)/wdb_top/final_rules_check.log flow/rules/check.tcl > /dev/null
	mv $@.part $@

$(BUILD)/wdb_top/final.gds: $(BUILD)/wdb_top/final.def $(WDB_BANK_GDS) flow/gds.py
	GDS_TOP=wdb_top GDS_DEF=$< GDS_OUTPUT=$@.part GDS_TECH=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  GDS_LEFS='$(KIT_LEF)/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS) $(wdb_top_MACRO_LEFS)' \
	  GDS_FILES='$(FLOW_CELL_GDS) $(WDB_BANK_GDS)' GDS_BLACK_BOXES='$(FLOW_BLACK_BOXES)' \
	  $(PYTHON_EXE) flow/gds.py > $(BUILD)/wdb_top/gds.log 2>&1 || { tail -5 $(BUILD)/wdb_top/gds.log; exit 1; }
	mv $@.part $@

$(BUILD)/wdb_top/routed.png: $(BUILD)/wdb_top/final.def flow/routed_picture.tcl
	FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_MACRO_LEFS='$(wdb_top_MACRO_LEFS)' PICTURE_RESOLUTION=0.6 PICTURE_TOP_LAYER=M7 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(THREADS) flow/routed_picture.tcl > $(BUILD)/wdb_top/routed_picture.log 2>&1

$(BUILD)/wdb_top/spares.png: $(BUILD)/wdb_top/final.def flow/spares_picture.py
	PICTURE_DEF=$< PICTURE_LEFS='$(FLOW_CELL_LEFS) $(wdb_top_MACRO_LEFS)' PICTURE_OUTPUT=$@ PICTURE_WIDTH=$(wdb_top_PICTURE_WIDTH) \
	  $(PYTHON_EXE) flow/spares_picture.py > $(BUILD)/wdb_top/spares_picture.log 2>&1 || { cat $(BUILD)/wdb_top/spares_picture.log; exit 1; }

# functional-mode timing of the routed top, with scan_en held at 0
$(BUILD)/wdb_top/final_func.txt: $(BUILD)/wdb_top/final.odb flow/top/func_timing.tcl $(wdb_top_SDC) $(WDB_BANK_LIB_FAST)
	$(wdb_top_RUN) FLOW_CORNERS='slow fast' FLOW_INPUT=$< FLOW_SPEF=$(BUILD)/wdb_top/final.spef TIMING_REPORT=$@ \
	  $(PNR) -log $(BUILD)/wdb_top/final_func.log flow/top/func_timing.tcl > /dev/null

# hand-off views, each in a session of its own
$(BUILD)/wdb_top/wdb_top.lef: $(BUILD)/wdb_top/final.odb flow/views.tcl
	$(wdb_top_RUN) FLOW_CORNERS=slow FLOW_INPUT=$< FLOW_VIEW=lef FLOW_OUTPUT=$@ \
	  $(PNR) -log $(BUILD)/wdb_top/view_lef.log flow/views.tcl > /dev/null

$(BUILD)/wdb_top/wdb_top_%.lib: $(BUILD)/wdb_top/final.odb flow/views.tcl flow/model_sdc.tcl $(wdb_top_SDC) $(WDB_BANK_LIB_FAST) $(WDB_BANK_LIB_TYPICAL)
	$(wdb_top_RUN) FLOW_CORNERS=$(view_corner_$*) FLOW_INPUT=$< FLOW_SPEF=$(BUILD)/wdb_top/final.spef \
	  FLOW_VIEW=lib FLOW_LIBRARY=wdb_top_$* FLOW_OUTPUT=$@ \
	  $(PNR) -log $(BUILD)/wdb_top/view_$*.log flow/views.tcl > /dev/null

$(BUILD)/wdb_top/wdb_top.sdc: $(BUILD)/wdb_top/final.odb flow/top/sdc.tcl $(wdb_top_SDC)
	$(wdb_top_RUN) FLOW_CORNERS=slow FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(PNR) -log $(BUILD)/wdb_top/view_sdc.log flow/top/sdc.tcl > /dev/null

.PHONY: wdb_top-cts wdb_top-route wdb_top-eco wdb_top-final wdb_top-final-rules wdb_top-gds wdb_top-views
wdb_top-cts: $(BUILD)/wdb_top/7_cts.odb
wdb_top-route: $(BUILD)/wdb_top/8_route.odb
wdb_top-eco: $(BUILD)/wdb_top/9_eco.odb
wdb_top-final: $(BUILD)/wdb_top/final.odb $(BUILD)/wdb_top/final_func.txt
wdb_top-final-rules: $(BUILD)/wdb_top/final_rules_check.txt
wdb_top-gds: $(BUILD)/wdb_top/final.gds $(BUILD)/wdb_top/routed.png $(BUILD)/wdb_top/spares.png
wdb_top-views: $(BUILD)/wdb_top/wdb_top.lef $(foreach corner,ss tt ff,$(BUILD)/wdb_top/wdb_top_$(corner).lib) \
  $(BUILD)/wdb_top/wdb_top.sdc
flow-all: wdb_top-final wdb_top-gds wdb_top-views
