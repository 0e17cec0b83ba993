# Release 1.5 counter freeze (CTRL[3]), made as a patch on a copy of the release 1.4 sources.

FREEZE_DIR := $(BUILD)/freeze
FREEZE_SRC := $(FREEZE_DIR)/src
FREEZE_PATCH := eco/freeze.patch
FREEZE_STAMP := $(FREEZE_SRC)/.patched

# Patches must apply exactly, with no fuzz and no hunk taken as already applied.
FREEZE_PATCH_APPLY := patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

# patched copy, made again whenever the patch or a source changes
$(FREEZE_STAMP): $(FREEZE_PATCH) $(wildcard rtl/*.sv tb/*.sv sim/*.v) eco/eco.mk
	rm -rf $(FREEZE_SRC)
	mkdir -p $(FREEZE_SRC)
	cp -r rtl tb sim $(FREEZE_SRC)/
	$(FREEZE_PATCH_APPLY) -d $(FREEZE_SRC) -i $(abspath $(FREEZE_PATCH)) > $(FREEZE_DIR)/patch.log 2>&1 \
	  || { cat $(FREEZE_DIR)/patch.log; rm -rf $(FREEZE_SRC); echo "$(FREEZE_PATCH) does not apply to rtl/ and tb/"; exit 1; }
	touch $@

.PHONY: freeze-src
freeze-src: $(FREEZE_STAMP)

# files of the copy, for rules elsewhere that read them
$(addprefix $(FREEZE_SRC)/,$(TOP_TB_RTL) $(TOP_TB_SIM) $(TOP_TB_SRC)): $(FREEZE_STAMP)
	@test -f $@

# Top testbench on the patched copy: the release 1.4 runs and the freeze run.
FREEZE_TB_DIR := $(FREEZE_DIR)/bench
FREEZE_TB_BIN := $(FREEZE_TB_DIR)/obj/wdb_top_tb
FREEZE_TB_FILES = $(addprefix $(FREEZE_SRC)/,$(TOP_TB_RTL) $(TOP_TB_SIM) $(TOP_TB_SRC))
FREEZE_TB_RUNS := $(TOP_TB_RUNS) freeze.10

$(FREEZE_TB_BIN): $(FREEZE_STAMP)
	mkdir -p $(FREEZE_TB_DIR)
	$(VERILATOR) --binary --timing -j $(THREADS) --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	  --top-module wdb_top_tb --Mdir $(FREEZE_TB_DIR)/obj -o wdb_top_tb \
	  $(FREEZE_TB_FILES) > $(FREEZE_TB_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(FREEZE_TB_DIR)/build.log; exit 1; }

# Same pass rule as bench-top: the last BENCH line is BENCH PASS and no error was printed.
.PHONY: bench-top-freeze
bench-top-freeze: $(FREEZE_TB_BIN)
	@failed=""; \
	for run in $(FREEZE_TB_RUNS); do \
	  test=$${run%.*}; seed=$${run##*.}; log=$(FREEZE_TB_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(FREEZE_TB_BIN) +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$$seed \
	    +test=$$test +seed=$$seed +period_ns=$(TOP_TB_PERIOD) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E '^ERROR|^%Error|BENCH FAIL' $$log; then \
	    printf '%-22s PASS %6.1f s %s\n' $$run $$seconds "$$(grep '^FIGURE' $$log)"; \
	  else \
	    printf '%-22s FAIL %6.1f s\n' $$run $$seconds; grep -m 5 -E '^ERROR|^%Error' $$log; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-top-freeze failed:$$failed"; exit 1; fi

# Four-state runs on the patched copy: the short run of bench-top-4state and the freeze run.
FREEZE_4STATE_RUNS := short.1 freeze.10

# A four-state run passes with the rule of bench-top-4state: $(call freeze_4state_run,FILE LIST,TEST,SEED,LOG)
freeze_4state_run = \
  $(SIM4_PINNED) -f $(1) --top wdb_top_tb +test=$(2) +seed=$(3) +period_ns=$(TOP_TB_PERIOD) > $(4) 2>&1; \
  [ "$$(grep '^BENCH' $(4) | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E '^ERROR|BENCH FAIL' $(4)

.PHONY: bench-top-freeze-4state
bench-top-freeze-4state: $(FREEZE_STAMP)
	mkdir -p $(FREEZE_TB_DIR)
	printf '%s\n' $(FREEZE_TB_FILES) > $(FREEZE_TB_DIR)/files.f
	@failed=""; \
	for run in $(FREEZE_4STATE_RUNS); do \
	  test=$${run%.*}; seed=$${run##*.}; log=$(FREEZE_TB_DIR)/4state_$$run.log; \
	  if $(call freeze_4state_run,$(FREEZE_TB_DIR)/files.f,$$test,$$seed,$$log); then \
	    echo "four-state run $$run PASS"; \
	  else \
	    grep -m 10 -E 'ERROR|rror' $$log; echo "four-state run $$run FAIL"; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-top-freeze-4state failed:$$failed"; exit 1; fi

# The freeze run must fail on the release 1.4 RTL and on every mutant of the patched copy in
# tests/cases, and pass on the patched copy itself. The four-state simulator builds a copy in
# seconds, where Verilator takes minutes.
FREEZE_TEST_DIR := $(FREEZE_DIR)/bench_test
FREEZE_MUTANTS := $(sort $(wildcard tests/cases/freeze_mutant_*.patch))

.PHONY: freeze-bench-test
freeze-bench-test: $(FREEZE_STAMP)
	@rm -rf $(FREEZE_TEST_DIR) && mkdir -p $(FREEZE_TEST_DIR)/patched $(FREEZE_TEST_DIR)/unpatched
	@cp -r $(FREEZE_SRC)/rtl $(FREEZE_SRC)/tb $(FREEZE_SRC)/sim $(FREEZE_TEST_DIR)/patched/
	@cp -r rtl $(FREEZE_SRC)/tb $(FREEZE_SRC)/sim $(FREEZE_TEST_DIR)/unpatched/
	@for mutant in $(FREEZE_MUTANTS); do \
	  dir=$(FREEZE_TEST_DIR)/$$(basename $$mutant .patch); \
	  mkdir -p $$dir && cp -r $(FREEZE_SRC)/rtl $(FREEZE_SRC)/tb $(FREEZE_SRC)/sim $$dir/; \
	  $(FREEZE_PATCH_APPLY) -s -d $$dir -i $(CURDIR)/$$mutant \
	    || { echo "freeze-bench-test: $$mutant does not apply to the patched copy"; exit 1; }; \
	done
	@survived=""; \
	for dir in $(FREEZE_TEST_DIR)/*/; do \
	  name=$$(basename $$dir); log=$$dir/run.log; \
	  printf '%s\n' $(addprefix $${dir},$(TOP_TB_RTL) $(TOP_TB_SIM) $(TOP_TB_SRC)) > $$dir/files.f; \
	  if $(call freeze_4state_run,$$dir/files.f,freeze,10,$$log); then passed=1; else passed=0; fi; \
	  if [ $$name = patched ]; then \
	    [ $$passed = 1 ] && echo "patched copy: freeze run PASS" \
	      || { grep -m 5 -E 'ERROR|rror' $$log; echo "freeze-bench-test: the freeze run fails on the patched copy"; exit 1; }; \
	  elif [ $$passed = 1 ]; then \
	    echo "$$name: freeze run PASS, not caught"; survived="$$survived $$name"; \
	  elif ! grep -q '^ERROR' $$log; then \
	    echo "$$name: freeze run failed with no error"; survived="$$survived $$name"; \
	  else \
	    printf '%s: caught, %s\n' $$name "$$(grep -m 1 '^ERROR' $$log)"; \
	  fi; \
	done; \
	if [ -n "$$survived" ]; then echo "freeze-bench-test: not caught:$$survived"; exit 1; fi
