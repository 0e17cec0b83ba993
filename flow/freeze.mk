# wdb_top_freeze: the counter freeze made in metal on the released top. The base is the top that
# the flow above builds; the change takes spare cells and routes only the nets that it touches.

FREEZE_OUT := $(BUILD)/wdb_top_freeze
FREEZE_BASE := $(BUILD)/wdb_top
FREEZE_ENV := FREEZE_LAYERS=M2-M4 FREEZE_LONG_LAYERS=M2-M7 FREEZE_LONG_SPAN=100
FREEZE_RUN = $(wdb_top_RUN) FLOW_RESULTS=$(FREEZE_OUT)

$(FREEZE_OUT)/stamps/change: $(FREEZE_BASE)/final.odb FORCE
	@STAMP_SETTINGS='$(FREEZE_ENV)' flow/stamp.sh $@ $(FREEZE_BASE)/stamps/final $(FREEZE_BASE)/2_spares.tsv \
	  flow/freeze.tcl

$(FREEZE_OUT)/1_change.odb: $(FREEZE_OUT)/stamps/change
	$(FREEZE_RUN) $(FREEZE_ENV) FLOW_CORNERS='slow fast' FLOW_INPUT=$(FREEZE_BASE)/final.odb \
	  FREEZE_SPARES=$(FREEZE_BASE)/2_spares.tsv FREEZE_RECORD=$(FREEZE_OUT)/1_change.tsv FLOW_OUTPUT=$@ \
	  $(PNR) -log $(FREEZE_OUT)/1_change.log flow/freeze.tcl > /dev/null

.PHONY: freeze-change
freeze-change: $(FREEZE_OUT)/1_change.odb

$(FREEZE_OUT)/stamps/final: $(FREEZE_OUT)/1_change.odb FORCE
	@flow/stamp.sh $@ $(FREEZE_OUT)/stamps/change flow/freeze_final.tcl flow/extract.tcl flow/final_timing.tcl

$(FREEZE_OUT)/final.odb: $(FREEZE_OUT)/stamps/final
	$(FREEZE_RUN) FLOW_CORNERS='slow fast' FLOW_INPUT=$(FREEZE_OUT)/1_change.odb FLOW_OUTPUT=$@ \
	  FREEZE_SPARES=$(FREEZE_BASE)/2_spares.tsv FREEZE_RECORD=$(FREEZE_OUT)/1_change.tsv \
	  $(PNR) -log $(FREEZE_OUT)/final.log flow/freeze_final.tcl > /dev/null
	$(call flow_extract,wdb_top,$(FREEZE_OUT)/final.def,$(FREEZE_OUT)/final.spef,$@)
	$(FREEZE_RUN) FLOW_CORNERS='slow fast' FLOW_INPUT=$@ FLOW_SPEF=$(FREEZE_OUT)/final.spef \
	  $(PNR) -log $(FREEZE_OUT)/final_timing.log flow/final_timing.tcl > /dev/null || { rm -f $@; exit 1; }
	@grep '^final: ' $(FREEZE_OUT)/final.log

$(FREEZE_OUT)/final.def $(FREEZE_OUT)/final.v $(FREEZE_OUT)/final.spef: $(FREEZE_OUT)/final.odb
	@test -f $@

$(FREEZE_OUT)/final_rules_check.txt: $(FREEZE_OUT)/final.odb flow/rules/check.tcl
	$(FREEZE_RUN) FLOW_INPUT=$< CHECK_REPORT=$@.part \
	  $(PNR) -log $(FREEZE_OUT)/final_rules_check.log flow/rules/check.tcl > /dev/null
	mv $@.part $@

$(FREEZE_OUT)/final_func.txt: $(FREEZE_OUT)/final.odb flow/top/func_timing.tcl $(wdb_top_SDC) $(WDB_BANK_LIB_FAST)
	$(FREEZE_RUN) FLOW_CORNERS='slow fast' FLOW_INPUT=$< FLOW_SPEF=$(FREEZE_OUT)/final.spef TIMING_REPORT=$@ \
	  $(PNR) -log $(FREEZE_OUT)/final_func.log flow/top/func_timing.tcl > /dev/null

$(FREEZE_OUT)/final.gds: $(FREEZE_OUT)/final.def $(WDB_BANK_GDS) flow/gds.py
	GDS_TOP=wdb_top GDS_DEF=$< GDS_OUTPUT=$@.part GDS_TECH=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  GDS_LEFS='$(KIT_LEF)/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS) $(wdb_top_MACRO_LEFS)' \
	  GDS_FILES='$(FLOW_CELL_GDS) $(WDB_BANK_GDS)' GDS_BLACK_BOXES='$(FLOW_BLACK_BOXES)' \
	  $(PYTHON_EXE) flow/gds.py > $(FREEZE_OUT)/gds.log 2>&1 || { tail -5 $(FREEZE_OUT)/gds.log; exit 1; }
	mv $@.part $@

.PHONY: freeze-final freeze-gds
freeze-final: $(FREEZE_OUT)/final.odb $(FREEZE_OUT)/final_func.txt
freeze-gds: $(FREEZE_OUT)/final.gds

# synthesis of the patched copy (eco/eco.mk), as the top's: the netlist that sign-off compares the
# change with
wdb_top_freeze_TOP := wdb_top
wdb_top_freeze_RTL := $(patsubst rtl/%,$(FREEZE_SRC)/rtl/%,$(wdb_top_RTL))
wdb_top_freeze_SDC := $(wdb_top_SDC)
wdb_top_freeze_BLACKBOXES := $(wdb_top_BLACKBOXES)
wdb_top_freeze_BLACKBOX_LIBS := $(wdb_top_BLACKBOX_LIBS)
wdb_top_freeze_KEEP := $(wdb_top_KEEP)
wdb_top_freeze_RESETS := $(wdb_top_RESETS)

$(FREEZE_OUT)/stamps/synth: $(FREEZE_STAMP) $(WDB_BANK_LIB) $(WDB_BANK_LEF) FORCE
	@STAMP_SETTINGS='$(wdb_top_freeze_TOP) $(wdb_top_freeze_BLACKBOXES) $(wdb_top_freeze_KEEP) $(wdb_top_freeze_RESETS) $(SYNTH_LIBS) $(SYNTH_DONT_USE)' \
	  flow/stamp.sh $@ $(wdb_top_freeze_RTL) $(wdb_top_freeze_SDC) $(wdb_top_freeze_BLACKBOX_LIBS) tools/synth.tcl

.PHONY: freeze-synth
freeze-synth: $(FREEZE_OUT)/1_synth.v

# the top's settings that the checks of the changed top read
wdb_top_freeze_MACRO_LEFS = $(wdb_top_MACRO_LEFS)
wdb_top_freeze_SPARE_GROUP = $(wdb_top_SPARE_GROUP)
wdb_top_freeze_SPARE_REACH = $(wdb_top_SPARE_REACH)

# checks of the change
.PHONY: wdb_top_freeze-final-rules freeze-wires base-digests base-layers-freeze
wdb_top_freeze-final-rules: $(FREEZE_OUT)/final_rules_check.txt

# nets whose wires changed, and the wire added and removed on each layer
$(FREEZE_OUT)/wires.txt: $(FREEZE_OUT)/final.def $(FREEZE_BASE)/final.def flow/freeze_wires.py
	python3 flow/freeze_wires.py $(FREEZE_BASE)/final.def $< --record $(FREEZE_OUT)/1_change.tsv --output $@.part
	mv $@.part $@
freeze-wires: $(FREEZE_OUT)/wires.txt

# The base must be release 1.4's layout, byte for byte: digests of a clean release 1.4 run.
base-digests: $(BUILD)/wdb_bank/final.gds $(BUILD)/wdb_top/final.gds
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/runs/wdb_base_digests.sha256

# every layer below M1 of the changed top as in the base
base-layers-freeze: $(FREEZE_OUT)/final.gds $(FREEZE_BASE)/final.gds
	$(MAKE) --no-print-directory base-layers RELEASED=$(FREEZE_BASE)/final.gds CHANGED=$(FREEZE_OUT)/final.gds

flow-all: freeze-final freeze-gds

# slack of the paths through the touched nets
$(FREEZE_OUT)/final_paths_change.txt: $(FREEZE_OUT)/final.odb flow/freeze_paths.tcl
	$(FREEZE_RUN) FLOW_CORNERS='slow fast' FLOW_INPUT=$< FLOW_SPEF=$(FREEZE_OUT)/final.spef \
	  FREEZE_RECORD=$(FREEZE_OUT)/1_change.tsv FREEZE_PATHS=$@.part \
	  $(PNR) -log $(FREEZE_OUT)/final_paths_change.log flow/freeze_paths.tcl > /dev/null
	mv $@.part $@
freeze-final: $(FREEZE_OUT)/final_paths_change.txt

# The changed top's sign-off reads the patched copy's synthesis; CI runs the copy's lock, design
# and bench checks.
signoff-whole-wdb_top_freeze signoff-layout-wdb_top_freeze: $(FREEZE_OUT)/1_synth.v $(FREEZE_STAMP)
signoff-rtl-wdb_top_freeze: $(FREEZE_STAMP)
.PHONY: signoff-rtl-freeze
signoff-rtl-freeze:
	$(MAKE) --no-print-directory signoff-rtl-wdb_top_freeze SIGNOFF_RTL_CHECKS=lock,design,bench

# the change drawn: used spares named, touched nets' wires, over the changed top
$(FREEZE_OUT)/change.png: $(FREEZE_OUT)/final.def flow/freeze_picture.py flow/spares_picture.py
	PICTURE_DEF=$< PICTURE_LEFS='$(FLOW_CELL_LEFS) $(wdb_top_MACRO_LEFS)' PICTURE_RECORD=$(FREEZE_OUT)/1_change.tsv \
	  PICTURE_OUTPUT=$@ PICTURE_WIDTH=2000 PYTHONPATH=flow \
	  $(PYTHON_EXE) flow/freeze_picture.py > $(FREEZE_OUT)/change_picture.log 2>&1 || { cat $(FREEZE_OUT)/change_picture.log; exit 1; }
freeze-gds: $(FREEZE_OUT)/change.png
