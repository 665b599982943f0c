# SIGN-OFF COMMAND
# The sign-off command is installed on the machine; only its verdict line and exit code are read here.
SIGNOFF     ?= signoff
SIGNOFF_OUT := build/signoff_runs
SIGNOFF_JOBS ?= 8

.PHONY: bench bench-slice bench-top bench-eco early early-slice early-top ci

bench: bench-top bench-slice

bench-top:
	$(SIGNOFF) run signoff/sgc_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/top_bench

bench-slice:
	$(SIGNOFF) run signoff/sgc_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/slice_bench

# Revision 1.1: the patched bench on the patched RTL at both levels.
bench-eco: eco-sources
	$(SIGNOFF) run signoff/sgc_top_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/top_eco_bench
	$(SIGNOFF) run signoff/sgc_slice_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/slice_eco_bench

# The slice is judged on its placed database, the top on its synthesized netlist.
early: early-slice early-top

early-slice: $(SLICE_DIR)/3_place.def
	$(SIGNOFF) run signoff/sgc_slice.toml -j $(SIGNOFF_JOBS) --early $< --out $(SIGNOFF_OUT)/slice_early

early-top: $(TOP_DIR)/1_synth.v slice-abstract
	$(SIGNOFF) run signoff/sgc_top.toml -j $(SIGNOFF_JOBS) --early $< --out $(SIGNOFF_OUT)/top_early

# CONTINUOUS INTEGRATION
# Make stops at the first failing step, so reaching the summary means that every step passed.
CI_STEPS := tools-check bench-top bench-slice bench-eco trace trace-eco slice-ci early-slice early-top

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"
