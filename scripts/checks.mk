# Checks that CI and sign-off run, beside the flow.

SIGNOFF ?= signoff
LEVELS := wdb_bank wdb_top

.PHONY: lock
lock:
	$(SIGNOFF) lock

# RTL-level sign-off subset of one level: lock, design description, bench and mutants
.PHONY: $(addprefix signoff-rtl-,$(LEVELS))
$(addprefix signoff-rtl-,$(LEVELS)): signoff-rtl-%:
	$(SIGNOFF) run signoff/$*.toml --only $(SIGNOFF_RTL_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/rtl_$*

SIGNOFF_RTL_CHECKS ?= lock,design,bench

# constraints and taps on the placed layout
.PHONY: $(addprefix signoff-early-,$(LEVELS))
$(addprefix signoff-early-,$(LEVELS)): signoff-early-%: $(BUILD)/%/5_place.odb
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/placed.def -j $(THREADS) --out $(BUILD)/signoff/early_$*

CI_STEPS := lock signoff-rtl-wdb_top signoff-rtl-wdb_bank rules-test wdb_bank-all wdb_bank-abstract \
  wdb_top-all signoff-early-wdb_bank signoff-early-wdb_top

.PHONY: ci
ci:
	scripts/run_steps.sh $(CI_STEPS)
