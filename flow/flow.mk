# Layout flow: synthesis, floorplan, scan, power grid, placement, global-route trial and the
# bank's abstract. Each stage saves its database under $(BUILD)/LEVEL/ and is redone only when
# the hash of its inputs changes (flow/stamp.sh).

FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(FLOW_PLATFORM)/lib/NLDM
KIT_LEF := $(FLOW_PLATFORM)/lef

# slow corner libraries, LVT first
kit_ss_libs = $(KIT_LIB)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
FLOW_LIBS := $(call kit_ss_libs,LVT) $(call kit_ss_libs,SLVT)
FLOW_CELL_LEFS := $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LIB := $(KIT_LIB)/fakeregfile_64x64.lib
SRAM_LEF := $(KIT_LEF)/fakeregfile_64x64.lef

# Cells kept out: the fractional cells (as the kit's flow does, for pin access), DFFHQx4
# (no scan twin), scan flops and clock gates (placed by the RTL and the scan stage only).
# SLVT is held back in synthesis and left to timing repair, to stay under the 25% cap.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*
SYNTH_LIBS := $(FLOW_LIBS)
SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

FLOW_RULES := $(BUILD)/rules/rules.tcl
FLOW_SIGNAL_LAYERS := M2-M6

export FLOW_PLATFORM FLOW_LIBS FLOW_CELL_LEFS FLOW_DONT_USE FLOW_RULES FLOW_SIGNAL_LAYERS

.PHONY: FORCE
FORCE:

# manufacturability rules, from the kit
$(BUILD)/rules/stamp: FORCE
	@STAMP_SETTINGS='$(FLOW_PLATFORM) $(FLOW_CELL_LEFS)' flow/stamp.sh $@ flow/rules/derive.tcl \
	  $(KIT_LEF)/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS) $(FLOW_PLATFORM)/openRoad/make_tracks.tcl

$(FLOW_RULES): $(BUILD)/rules/stamp
	RULES_OUTPUT=$@ $(PNR) -log $(BUILD)/rules/derive.log flow/rules/derive.tcl > /dev/null
	@tail -1 $(BUILD)/rules/derive.log

# The rules check must fail on each bad layout with exactly the exceptions listed next to it
# (tests/cases/NAME.exceptions). The partition fixture is read for every case.
RULES_TEST_CASES := rules_bad:partition rules_bad_top:top rules_bad_banks:top

.PHONY: rules-test
rules-test: $(FLOW_RULES)
	@for case in $(RULES_TEST_CASES); do \
	  name=$${case%:*}; report=$(BUILD)/rules/$$name.txt; log=$(BUILD)/rules/$$name.log; rm -f $$report; \
	  if FLOW_ROLE=$${case#*:} FLOW_INPUT=tests/cases/$$name.def FLOW_MACRO_LEFS=tests/cases/rules_partition.lef \
	    FLOW_PARTITIONS=rules_partition CHECK_REPORT=$$report \
	    $(PNR) -log $$log flow/rules/check.tcl > /dev/null 2>&1; then \
	    echo "rules-test: FAIL, the check passed $$name.def"; exit 1; fi; \
	  grep -q '^exceptions: ' $$report 2> /dev/null || { echo "rules-test: FAIL, no report on $$name.def, see $$log"; exit 1; }; \
	  missed=$$(grep -vxF -f $$report tests/cases/$$name.exceptions | head -1); \
	  test -z "$$missed" || { echo "rules-test: FAIL, $$name.def misses $$missed"; exit 1; }; \
	  extra=$$(grep '^exception: ' $$report | grep -vxF -f tests/cases/$$name.exceptions | head -1); \
	  test -z "$$extra" || { echo "rules-test: FAIL, $$name.def has an unlisted $$extra"; exit 1; }; \
	done
	@echo "rules-test: PASS, $(words $(RULES_TEST_CASES)) bad layouts fail with exactly their listed exceptions"

# Stage template. $(1) is the level, which sets LEVEL_ROLE (partition or top), LEVEL_SCRIPTS
# (its folder of floorplan.tcl and pdn.tcl), LEVEL_ENV (settings of its own scripts) and the
# synthesis variables of tools/tools.mk.
define flow_level
$(1)_OUT := $(BUILD)/$(1)
$(1)_RUN = FLOW_LEVEL=$(1) FLOW_ROLE=$$($(1)_ROLE) FLOW_TOP=$$($(1)_TOP) FLOW_RESULTS=$$($(1)_OUT) \
  FLOW_SDC=$$(firstword $$($(1)_SDC)) FLOW_MACRO_LIBS='$$($(1)_BLACKBOX_LIBS)' \
  FLOW_MACRO_LEFS='$$($(1)_MACRO_LEFS)' $$($(1)_ENV)

$$($(1)_OUT)/stamps/synth: FORCE
	@STAMP_SETTINGS='$$($(1)_TOP) $$($(1)_BLACKBOXES) $$($(1)_KEEP) $$($(1)_RESETS) $$(SYNTH_LIBS) $$(SYNTH_DONT_USE)' \
	  flow/stamp.sh $$@ $$($(1)_RTL) $$($(1)_SDC) $$($(1)_SDC_SOURCES) $$($(1)_BLACKBOX_LIBS) tools/synth.tcl

$$($(1)_OUT)/stamps/floorplan: $$($(1)_OUT)/1_synth.v $$(FLOW_RULES) FORCE
	@STAMP_SETTINGS='$$($(1)_ENV) $$(FLOW_DONT_USE) $$(FLOW_SIGNAL_LAYERS)' flow/stamp.sh $$@ \
	  $$($(1)_OUT)/stamps/synth $$(FLOW_RULES) flow/setup.tcl $$($(1)_FLOORPLAN_SOURCES) $$($(1)_MACRO_LEFS) $$(wildcard $$($(1)_SCRIPTS)/floorplan.tcl $$($(1)_SCRIPTS)/pins.tcl)

$$($(1)_OUT)/2_floorplan.odb: $$($(1)_OUT)/stamps/floorplan
	$$($(1)_RUN) FLOW_NETLIST=$$($(1)_OUT)/1_synth.v FLOW_OUTPUT=$$@ \
	  $$(PNR) -log $$($(1)_OUT)/2_floorplan.log $$($(1)_SCRIPTS)/floorplan.tcl > /dev/null

$$($(1)_OUT)/stamps/spares: $$($(1)_OUT)/2_floorplan.odb FORCE
	@STAMP_SETTINGS="$$($(1)_SPARE_ENV)" flow/stamp.sh $$@ $$($(1)_OUT)/stamps/floorplan flow/spares.tcl

$$($(1)_OUT)/2_spares.odb: $$($(1)_OUT)/stamps/spares
	$$($(1)_RUN) $$($(1)_SPARE_ENV) FLOW_INPUT=$$($(1)_OUT)/2_floorplan.odb FLOW_OUTPUT=$$@ \
	  $$(PNR) -log $$($(1)_OUT)/2_spares.log flow/spares.tcl > /dev/null
	@grep '^spares: .* groups, ' $$($(1)_OUT)/2_spares.log

$$($(1)_OUT)/2_spares.tsv: $$($(1)_OUT)/2_spares.odb
	@test -f $$@

$$($(1)_OUT)/stamps/scan: $$($(1)_OUT)/2_spares.odb FORCE
	@flow/stamp.sh $$@ $$($(1)_OUT)/stamps/spares flow/scan.tcl

$$($(1)_OUT)/3_scan.odb: $$($(1)_OUT)/stamps/scan
	$$($(1)_RUN) FLOW_INPUT=$$($(1)_OUT)/2_spares.odb FLOW_OUTPUT=$$@ \
	  $$(PNR) -log $$($(1)_OUT)/3_scan.log flow/scan.tcl > /dev/null

$$($(1)_OUT)/stamps/pdn: $$($(1)_OUT)/3_scan.odb FORCE
	@flow/stamp.sh $$@ $$($(1)_OUT)/stamps/scan $$($(1)_SCRIPTS)/pdn.tcl $$(wildcard $$($(1)_SCRIPTS)/memory_channels.tcl $$($(1)_SCRIPTS)/bank_feeds.tcl) flow/bar_vias.tcl

$$($(1)_OUT)/4_pdn.odb: $$($(1)_OUT)/stamps/pdn
	$$($(1)_RUN) FLOW_INPUT=$$($(1)_OUT)/3_scan.odb FLOW_OUTPUT=$$@ \
	  $$(PNR) -log $$($(1)_OUT)/4_pdn.log $$($(1)_SCRIPTS)/pdn.tcl > /dev/null

$$($(1)_OUT)/stamps/place: $$($(1)_OUT)/4_pdn.odb FORCE
	@flow/stamp.sh $$@ $$($(1)_OUT)/stamps/pdn flow/place.tcl

$$($(1)_OUT)/5_place.odb: $$($(1)_OUT)/stamps/place
	$$($(1)_RUN) FLOW_INPUT=$$($(1)_OUT)/4_pdn.odb FLOW_OUTPUT=$$@ \
	  $$(PNR) -log $$($(1)_OUT)/5_place.log flow/place.tcl > /dev/null

$$($(1)_OUT)/stamps/groute: $$($(1)_OUT)/5_place.odb FORCE
	@flow/stamp.sh $$@ $$($(1)_OUT)/stamps/place flow/groute.tcl

$$($(1)_OUT)/6_groute.odb: $$($(1)_OUT)/stamps/groute
	$$($(1)_RUN) FLOW_INPUT=$$($(1)_OUT)/5_place.odb FLOW_OUTPUT=$$@ \
	  $$(PNR) -log $$($(1)_OUT)/6_groute.log flow/groute.tcl > /dev/null

$$($(1)_OUT)/placed.png: $$($(1)_OUT)/5_place.odb flow/picture.tcl
	FLOW_INPUT=$$($(1)_OUT)/placed.def FLOW_OUTPUT=$$@ FLOW_MACRO_LEFS='$$($(1)_MACRO_LEFS)' QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $$(THREADS) flow/picture.tcl > $$($(1)_OUT)/picture.log 2>&1

$$($(1)_OUT)/rules_check.txt: $$($(1)_OUT)/6_groute.odb flow/rules/check.tcl flow/reserved.tcl
	$$($(1)_RUN) FLOW_INPUT=$$($(1)_OUT)/6_groute.odb CHECK_REPORT=$$@.part \
	  $$(PNR) -log $$($(1)_OUT)/rules_check.log flow/rules/check.tcl > /dev/null
	mv $$@.part $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-spares $(1)-scan $(1)-pdn $(1)-place $(1)-groute $(1)-rules $(1)-all
$(1)-synth: $$($(1)_OUT)/1_synth.v
$(1)-floorplan: $$($(1)_OUT)/2_floorplan.odb
$(1)-spares: $$($(1)_OUT)/2_spares.odb
$(1)-scan: $$($(1)_OUT)/3_scan.odb
$(1)-pdn: $$($(1)_OUT)/4_pdn.odb
$(1)-place: $$($(1)_OUT)/5_place.odb $$($(1)_OUT)/placed.png
$(1)-groute: $$($(1)_OUT)/6_groute.odb
$(1)-rules: $$($(1)_OUT)/rules_check.txt
$(1)-all: $(1)-place $(1)-groute $(1)-rules
endef

# bank partition
wdb_bank_TOP := wdb_bank
wdb_bank_ROLE := partition
wdb_bank_SCRIPTS := flow/bank
wdb_bank_RTL ?= rtl/wdb_pkg.sv rtl/wdb_sync.sv rtl/wdb_clock_gate.sv rtl/wdb_sram_64x64.sv \
  $(sort $(wildcard rtl/bank_*.sv)) rtl/wdb_bank.sv
wdb_bank_RESETS := rst_n
wdb_bank_SDC := constraints/wdb_bank.func.sdc
wdb_bank_SDC_SOURCES := constraints/wdb_bank.boundary.sdc constraints/wdb_bank.ports.sdc
wdb_bank_BLACKBOX_LIBS := $(SRAM_LIB)
wdb_bank_MACRO_LEFS := $(SRAM_LEF)
BANK_PARITY_SRAM ?= *parity*
# the outline frozen with the RTL: 115.182 x 82.89 um
wdb_bank_ENV := FLOW_PARITY_SRAM='$(BANK_PARITY_SRAM)' BANK_DIE_HEIGHT=82.89
# Spare group: the bank's most used gates, state and select cells, and ties for 71 inputs
# (plan, section Spare cells). Every flop and gate must stand within 30 um of a group.
wdb_bank_SPARE_GROUP := SDFHx1_ASAP7_75t_L 4 INVx1_ASAP7_75t_L 5 NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3 \
  AND2x2_ASAP7_75t_L 2 OR2x2_ASAP7_75t_L 2 AO21x1_ASAP7_75t_L 2 AO32x1_ASAP7_75t_L 2 AO221x1_ASAP7_75t_L 1 \
  OAI21x1_ASAP7_75t_L 2 XNOR2x2_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 3 TIEHIx1_ASAP7_75t_L 1
wdb_bank_SPARE_REACH := 30
wdb_bank_PICTURE_WIDTH := 1600
wdb_bank_SPARE_ENV := SPARE_GROUP='$(wdb_bank_SPARE_GROUP)' SPARE_REACH=$(wdb_bank_SPARE_REACH)
$(eval $(call flow_level,wdb_bank))

# abstract of the placed bank, for a top that starts before the bank is routed
$(BUILD)/wdb_bank/placed/wdb_bank.lef: $(BUILD)/wdb_bank/5_place.odb flow/abstract.tcl
	@mkdir -p $(@D)
	$(wdb_bank_RUN) FLOW_INPUT=$< FLOW_VIEW=lef FLOW_OUTPUT=$@ \
	  $(PNR) -log $(BUILD)/wdb_bank/abstract_lef.log flow/abstract.tcl > /dev/null

$(BUILD)/wdb_bank/placed/wdb_bank_ss.lib: $(BUILD)/wdb_bank/5_place.odb flow/abstract.tcl $(wdb_bank_SDC) $(wdb_bank_SDC_SOURCES)
	@mkdir -p $(@D)
	$(wdb_bank_RUN) FLOW_INPUT=$< FLOW_VIEW=lib FLOW_OUTPUT=$@ SDC_NO_BOUNDARY=1 \
	  $(PNR) -log $(BUILD)/wdb_bank/abstract_lib.log flow/abstract.tcl > /dev/null

.PHONY: wdb_bank-placed-abstract flow-all
wdb_bank-placed-abstract: $(BUILD)/wdb_bank/placed/wdb_bank.lef $(BUILD)/wdb_bank/placed/wdb_bank_ss.lib

# Stages from the clock tree to GDS, timed at the slow and fast corners; the views also at the
# typical one. $(1) is the level, declared as for flow_level.
kit_libs = $(KIT_LIB)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
FLOW_LIBS_SLOW := $(FLOW_LIBS)
FLOW_LIBS_FAST := $(call kit_libs,LVT,FF) $(call kit_libs,SLVT,FF)
FLOW_LIBS_TYPICAL := $(call kit_libs,LVT,TT) $(call kit_libs,SLVT,TT)
# fill of both flavours, since each fills beside cells of its own implant
FLOW_FILL_CELLS := $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
view_corner_ss := slow
view_corner_tt := typical
view_corner_ff := fast

# The kit's cell layouts; the SRAM has none and stays a black box in the GDS.
FLOW_CELL_GDS := $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
FLOW_BLACK_BOXES := fakeregfile_*
PYTHON_EXE ?= python3
export FLOW_LIBS_SLOW FLOW_LIBS_FAST FLOW_LIBS_TYPICAL FLOW_FILL_CELLS

# Extraction of a routed DEF as sign-off runs it, in the open timer's extractor: the layout tool's
# own extractor read the top's long links up to 39 ps faster (runs/wdb_top_correlation.rst).
# $(1) is the level, $(2) the DEF, $(3) the SPEF and $(4) a file to remove on failure.
flow_extract = FLOW_INPUT=$(2) FLOW_OUTPUT=$(3).part \
  FLOW_LEFS='$(KIT_LEF)/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS) $($(1)_MACRO_LEFS)' \
  openroad -exit -no_splash -threads $(THREADS) flow/extract.tcl > $(basename $(3))_extract.log 2>&1 \
  && mv $(3).part $(3) || { tail -5 $(basename $(3))_extract.log; rm -f $(4); exit 1; }

define flow_back_end
$$($(1)_OUT)/stamps/cts: $$($(1)_OUT)/5_place.odb FORCE
	@STAMP_SETTINGS='$$($(1)_CTS_ENV) $$(FLOW_HOLD_REPAIR)' flow/stamp.sh $$@ $$($(1)_OUT)/stamps/place flow/corners.tcl flow/cts.tcl

$$($(1)_OUT)/7_cts.odb: $$($(1)_OUT)/stamps/cts
	$$($(1)_RUN) $$($(1)_CTS_ENV) FLOW_CORNERS='slow fast' FLOW_INPUT=$$($(1)_OUT)/5_place.odb FLOW_OUTPUT=$$@ \
	  $$(PNR) -log $$($(1)_OUT)/7_cts.log flow/cts.tcl > /dev/null

$$($(1)_OUT)/stamps/route: $$($(1)_OUT)/7_cts.odb FORCE
	@STAMP_SETTINGS='$$($(1)_ROUTE_ENV) $$(FLOW_FILL_CELLS) $$(FLOW_HOLD_REPAIR)' flow/stamp.sh $$@ $$($(1)_OUT)/stamps/cts flow/route.tcl $$(FLOW_ROUTE_HOOK)

$$($(1)_OUT)/8_route.odb: $$($(1)_OUT)/stamps/route
	$$($(1)_RUN) $$($(1)_ROUTE_ENV) FLOW_CORNERS='slow fast' FLOW_INPUT=$$($(1)_OUT)/7_cts.odb FLOW_OUTPUT=$$@ \
	  $$(PNR) -log $$($(1)_OUT)/8_route.log flow/route.tcl > /dev/null

$$($(1)_OUT)/stamps/eco: $$($(1)_OUT)/8_route.odb FORCE
	@STAMP_SETTINGS='$$($(1)_ECO_ENV) $$(FLOW_FILL_CELLS) $$(FLOW_HOLD_REPAIR)' flow/stamp.sh $$@ $$($(1)_OUT)/stamps/route flow/eco.tcl \
	  flow/write_def.tcl flow/extract.tcl $$(FLOW_ECO_HOOK) $$(FLOW_ROUTE_HOOK)

$$($(1)_OUT)/9_eco.odb: $$($(1)_OUT)/stamps/eco
	FLOW_INPUT=$$($(1)_OUT)/8_route.odb FLOW_OUTPUT=$$($(1)_OUT)/8_route.def \
	  $$(PNR) -log $$($(1)_OUT)/8_route_def.log flow/write_def.tcl > /dev/null
	$$(call flow_extract,$(1),$$($(1)_OUT)/8_route.def,$$($(1)_OUT)/8_route.spef,)
	$$($(1)_RUN) $$($(1)_ECO_ENV) FLOW_CORNERS='slow fast' FLOW_INPUT=$$($(1)_OUT)/8_route.odb \
	  FLOW_SPEF=$$($(1)_OUT)/8_route.spef FLOW_OUTPUT=$$@ $$(PNR) -log $$($(1)_OUT)/9_eco.log flow/eco.tcl > /dev/null

$$($(1)_OUT)/stamps/final: $$($(1)_OUT)/9_eco.odb FORCE
	@flow/stamp.sh $$@ $$($(1)_OUT)/stamps/eco flow/final.tcl flow/extract.tcl flow/final_timing.tcl

$$($(1)_OUT)/final.odb: $$($(1)_OUT)/stamps/final
	$$($(1)_RUN) FLOW_CORNERS='slow fast' FLOW_INPUT=$$($(1)_OUT)/9_eco.odb FLOW_OUTPUT=$$@ \
	  $$(PNR) -log $$($(1)_OUT)/final.log flow/final.tcl > /dev/null
	$$(call flow_extract,$(1),$$($(1)_OUT)/final.def,$$($(1)_OUT)/final.spef,$$@)
	$$($(1)_RUN) FLOW_CORNERS='slow fast' FLOW_INPUT=$$@ FLOW_SPEF=$$($(1)_OUT)/final.spef \
	  $$(PNR) -log $$($(1)_OUT)/final_timing.log flow/final_timing.tcl > /dev/null || { rm -f $$@; exit 1; }

# The final stage writes these with its database. The recipe makes make read their dates again,
# so that the GDS and the pictures follow a new layout in the same make call.
$$($(1)_OUT)/final.def $$($(1)_OUT)/final.v $$($(1)_OUT)/final.spef: $$($(1)_OUT)/final.odb
	@test -f $$@

$$($(1)_OUT)/final_rules_check.txt: $$($(1)_OUT)/final.odb flow/rules/check.tcl flow/reserved.tcl
	$$($(1)_RUN) FLOW_INPUT=$$< CHECK_REPORT=$$@.part \
	  $$(PNR) -log $$($(1)_OUT)/final_rules_check.log flow/rules/check.tcl > /dev/null
	mv $$@.part $$@

$$($(1)_OUT)/final.gds: $$($(1)_OUT)/final.def flow/gds.py
	GDS_TOP=$$($(1)_TOP) GDS_DEF=$$< GDS_OUTPUT=$$@.part GDS_TECH=$$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  GDS_LEFS='$$(KIT_LEF)/asap7_tech_1x_201209.lef $$(FLOW_CELL_LEFS) $$($(1)_MACRO_LEFS)' \
	  GDS_FILES='$$(FLOW_CELL_GDS)' GDS_BLACK_BOXES='$$(FLOW_BLACK_BOXES)' \
	  $$(PYTHON_EXE) flow/gds.py > $$($(1)_OUT)/gds.log 2>&1 || { tail -5 $$($(1)_OUT)/gds.log; exit 1; }
	mv $$@.part $$@

# one pixel for every 0.15 um keeps the picture small enough for the run records
$$($(1)_OUT)/routed.png: $$($(1)_OUT)/final.def flow/routed_picture.tcl
	FLOW_INPUT=$$< FLOW_OUTPUT=$$@ FLOW_MACRO_LEFS='$$($(1)_MACRO_LEFS)' PICTURE_RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $$(THREADS) flow/routed_picture.tcl > $$($(1)_OUT)/routed_picture.log 2>&1

# the same layout with its spare groups marked
$$($(1)_OUT)/spares.png: $$($(1)_OUT)/final.def flow/spares_picture.py
	PICTURE_DEF=$$< PICTURE_LEFS='$$(FLOW_CELL_LEFS) $$($(1)_MACRO_LEFS)' PICTURE_OUTPUT=$$@ PICTURE_WIDTH=$$($(1)_PICTURE_WIDTH) \
	  $$(PYTHON_EXE) flow/spares_picture.py > $$($(1)_OUT)/spares_picture.log 2>&1 || { cat $$($(1)_OUT)/spares_picture.log; exit 1; }

# views for the level above, each in a session of its own
$$($(1)_OUT)/$(1).lef: $$($(1)_OUT)/final.odb flow/views.tcl flow/reserved.tcl $$(FLOW_RULES)
	$$($(1)_RUN) FLOW_CORNERS=slow FLOW_INPUT=$$< FLOW_VIEW=lef FLOW_OUTPUT=$$@ \
	  $$(PNR) -log $$($(1)_OUT)/view_lef.log flow/views.tcl > /dev/null

$$($(1)_OUT)/$(1)_%.lib: $$($(1)_OUT)/final.odb flow/views.tcl flow/model_sdc.tcl $$($(1)_SDC) $$($(1)_SDC_SOURCES)
	$$($(1)_RUN) FLOW_CORNERS=$$(view_corner_$$*) FLOW_INPUT=$$< FLOW_SPEF=$$($(1)_OUT)/final.spef \
	  FLOW_VIEW=lib FLOW_LIBRARY=$(1)_$$* FLOW_OUTPUT=$$@ SDC_NO_BOUNDARY=1 \
	  $$(PNR) -log $$($(1)_OUT)/view_$$*.log flow/views.tcl > /dev/null

.PHONY: $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-final-rules $(1)-gds $(1)-views
$(1)-cts: $$($(1)_OUT)/7_cts.odb
$(1)-route: $$($(1)_OUT)/8_route.odb
$(1)-eco: $$($(1)_OUT)/9_eco.odb
$(1)-final: $$($(1)_OUT)/final.odb
$(1)-final-rules: $$($(1)_OUT)/final_rules_check.txt
$(1)-gds: $$($(1)_OUT)/final.gds $$($(1)_OUT)/routed.png $$($(1)_OUT)/spares.png
$(1)-views: $$($(1)_OUT)/$(1).lef $$(foreach corner,ss tt ff,$$($(1)_OUT)/$(1)_$$(corner).lib)
endef

# bank: tree skew, slew and SRAM clock lead at the slow corner, hold margins of each stage (ps)
wdb_bank_CTS_ENV := CTS_MAX_SKEW=25 CTS_MAX_SLEW=45 CTS_MACRO_LEAD=70 CTS_HOLD_MARGIN=10
wdb_bank_ROUTE_ENV := ROUTE_HOLD_MARGIN=5
# ECO margins: the gap to sign-off (0.1 ps) plus 3 ps, and for hold 5 ps more that flat timing
# reads inside a bank (runs/wdb_top_correlation.rst).
wdb_bank_ECO_ENV := ECO_HOLD_MARGIN=8 ECO_SETUP_MARGIN=3
$(eval $(call flow_back_end,wdb_bank))

# The top reads the routed bank's views.
.PHONY: wdb_bank-abstract
wdb_bank-abstract: wdb_bank-views
flow-all: wdb_bank-all wdb_bank-gds wdb_bank-views

# top level, added by its own make include
-include flow/top.mk

# last layout netlist of each level, for the equivalence check
wdb_bank_CLOCKS := clk
wdb_top_CLOCKS := clk lclk
wdb_bank_LAST_ODB ?= $(BUILD)/wdb_bank/final.odb
wdb_top_LAST_ODB ?= $(BUILD)/wdb_top/final.odb

$(BUILD)/%/eq/net.v: $$($$*_LAST_ODB) flow/netlist.tcl
	@mkdir -p $(@D)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ $(PNR) -log $(@D)/netlist.log flow/netlist.tcl > /dev/null

.PHONY: equivalence-wdb_bank equivalence-wdb_top
equivalence-wdb_bank equivalence-wdb_top: equivalence-%: $(BUILD)/%/eq/verdict.txt
