SYNTH_VERSION := 0.19.0
PNR_VERSION   := 0.25.0
SIM_VERSION   := 2026-12-14
EQUIV_VERSION := 0.14.0

# SYNTHESIS
SYNTH        = gatesyn --run-record $(SYNTH_RECORD) tools/synth.tcl
SYNTH_RECORD = $(@D)/logs/1_synth.run.json
SYNTH_LINT   = gatesyn lint

# PLACE AND ROUTE
PNR       = laypnr -no_init -no_splash -exit -threads $(THREADS)
PNR_LOG   = -log

# SIMULATION
SIM          = poppy sim
SIM_VERILATE = poppy verilate

# EQUIVALENCE
# The wrapper writes the reference and the job file, and passes the checker's exit code on.
EQUIV = python3 tools/equiv.py

# VERSION CHECKS
# Each tool must be on PATH at the version that the flow was run with; a mismatch stops the build.
.PHONY: tools-check
tools-check:
	@set -e; \
	check() { found=$$($$2 2>/dev/null | head -n 1); \
	  case "$$found" in *"$$3"*) echo "$$1: $$found";; \
	  *) echo "error: $$1 must be version $$3, found '$$found'" >&2; exit 1;; esac; }; \
	check synthesis 'gatesyn --version' '$(SYNTH_VERSION)'; \
	check place-and-route 'laypnr --version' '$(PNR_VERSION)'; \
	check simulator 'poppy --version' '$(SIM_VERSION)'; \
	check equivalence 'eqcheck --version' '$(EQUIV_VERSION)'

# $(call SIM_RUN,FILELIST,TOP): compile and run one bench from a file list
SIM_RUN = poppy sim -f $(1) --top $(2)

# $(call SIM_BENCH,BUILD_DIR,TOP,FILES): compile a bench to BUILD_DIR/bench with the options that sign-off's
# simulation takes
SIM_BENCH = poppy verilate --binary -j 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --Mdir $(1) --top-module $(2) \
  -o bench $(3)

# $(call SIM_NETLIST_RUN,FILELIST,TOP): compile and run one bench on a gate-level netlist, from X, with the
# cells' specify blocks off
SIM_NETLIST_RUN = poppy sim -nospecify -f $(1) --top $(2)

# Settings of the place-and-route tool's own, reached by the flow's stages through procedures
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS
