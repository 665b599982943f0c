# SIGN-OFF COMMAND
# The sign-off command is installed on the machine; only its verdict line and exit code are read here.
SIGNOFF     ?= signoff
SIGNOFF_OUT := build/signoff_runs
SIGNOFF_JOBS ?= 8

.PHONY: bench bench-slice bench-top mutants-top mutants-slice bench-eco bench-grade early early-slice early-top ci

bench: bench-top bench-slice mutants-top mutants-slice

bench-top:
	$(SIGNOFF) run signoff/sgc_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/top_bench

bench-slice:
	$(SIGNOFF) run signoff/sgc_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/slice_bench

# The mutants check runs on one core. With more, the sign-off command can fail to start a bench run with "Text
# file busy" (seen once in CI, on the top): it writes each run's time-limit script while other threads start
# processes, which inherit the script while it is open for writing and can still hold it when the script runs.
# With one core it runs one process at a time, and a process started while a script is open has ended before
# that script runs. No other core count is safe: from two cores on, one run of the check's bench can start while
# another writes its script. The verdict is the same at any core count; only the time changes.
# At one core the top's check takes about 24 minutes and sets the length of CI, because most of its equivalence
# proofs run to the command's limit of 20 s of processor time, one after another.
mutants-top:
	$(SIGNOFF) run signoff/sgc_top.toml -j 1 --only mutants --out $(SIGNOFF_OUT)/top_mutants

mutants-slice:
	$(SIGNOFF) run signoff/sgc_slice.toml -j 1 --only mutants --out $(SIGNOFF_OUT)/slice_mutants

# Revision 1.1: the patched bench on the patched RTL at both levels.
bench-eco: eco-sources
	$(SIGNOFF) run signoff/sgc_top_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/top_eco_bench
	$(SIGNOFF) run signoff/sgc_slice_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/slice_eco_bench

# The 1 GHz grade: the same bench at its 1.0 ns core clock.
bench-grade: eco-sources
	$(SIGNOFF) run signoff/sgc_top_1ghz.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/top_1ghz_bench
	$(SIGNOFF) run signoff/sgc_slice_1ghz.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/slice_1ghz_bench

# The slice is judged on its placed database, the top on its synthesized netlist. A speed grade names its own
# configurations.
SLICE_CONFIG ?= sgc_slice
TOP_CONFIG   ?= sgc_top

early: early-slice early-top

early-slice: $(SLICE_DIR)/3_place.def
	$(SIGNOFF) run signoff/$(SLICE_CONFIG).toml -j $(SIGNOFF_JOBS) --early $< --out $(SIGNOFF_OUT)/$(SLICE_CONFIG)_early

early-top: $(TOP_DIR)/1_synth.v slice-abstract
	$(SIGNOFF) run signoff/$(TOP_CONFIG).toml -j $(SIGNOFF_JOBS) --early $< --out $(SIGNOFF_OUT)/$(TOP_CONFIG)_early

# CONTINUOUS INTEGRATION
# The mutants of both levels, on one core each, run beside the other steps, which run in order. Make stops the
# steps at the first that fails, so reaching the summary with both parts at 0 means that every step passed. The
# 1 GHz grade adds its bench, its slice through placement with its checks and equivalence, and the early
# sign-off of both its levels.
CI_STEPS   := tools-check bench-top bench-slice bench-eco bench-grade selftest-bench-stimulus selftest-hold-classes \
  selftest-hold-skew \
  trace trace-eco \
  slice-ci early-slice early-top grade-slice-ci grade-early-slice grade-early-top
CI_MUTANTS := mutants-top mutants-slice
CI_MUTANTS_LOG := $(SIGNOFF_OUT)/ci_mutants.log

ci:
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) --no-print-directory -j 2 -O $(CI_MUTANTS) > $(CI_MUTANTS_LOG) 2>&1 & mutants=$$!; \
	$(MAKE) --no-print-directory $(CI_STEPS); steps=$$?; \
	wait $$mutants; mutated=$$?; \
	echo "--- mutants, on one core each ($(CI_MUTANTS_LOG))"; cat $(CI_MUTANTS_LOG); \
	if [ $$steps = 0 ] && [ $$mutated = 0 ]; then \
	  echo "ci: $(words $(CI_STEPS) $(CI_MUTANTS)) passed, 0 failed"; \
	else \
	  echo "ci: failed (steps exit $$steps, mutants exit $$mutated)"; exit 1; \
	fi
