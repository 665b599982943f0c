# FUNCTIONAL ECO
# The patches in eco/ are applied to copies of the RTL, the bench and the constraints under build/eco/src. Each level's ECO
# stage then takes the routed base database onto the resynthesized patched RTL, so the base stays as make
# builds it.
ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_SLICE_DIR := $(ECO_DIR)/$(SLICE)
ECO_TOP_DIR   := $(ECO_DIR)/$(TOP)
ECO_PATCHES   := $(wildcard eco/*.patch)
# The stages of the layouts read the RTL and constraint patches; the bench's patch reaches only the simulations.
ECO_LAYOUT_PATCHES := $(filter-out eco/tb.patch,$(ECO_PATCHES))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv constraints/*.sdc)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

ECO_SLICE_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SLICE_RTL))
ECO_TOP_RTL   = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_BENCH_RTL = $(ECO_SLICE_RTL) $(filter-out $(ECO_SLICE_RTL),$(ECO_TOP_RTL))

# STIMULUS CHECKS OF THE PATCHED BENCH
# Each case in tests/cases breaks one part of the stimulus of fast_path_resets, whose own stimulus check must then
# fail at both clk periods, and the unchanged bench must pass. A case that breaks nothing must fail the runner.
BENCH_STIMULUS = python3 checks/bench_stimulus.py --tb $(ECO_SRC)/tb --cases tests/cases --rtl $(ECO_BENCH_RTL) \
  --models $(wildcard tb/macros/*.sv tb/cells/*.sv) --jobs $(THREADS) --build '$(call SIM_BENCH,{dir},sgc_tb,{files})'

.PHONY: selftest-bench-stimulus
selftest-bench-stimulus: $(ECO_SRC)/applied
	@mkdir -p $(SELFTEST_DIR)
	$(BENCH_STIMULUS) --work $(SELFTEST_DIR)/stimulus
	$(call expect_failure,bench_stimulus,$(BENCH_STIMULUS) --pattern 'harmless_*.patch' \
	  --work $(SELFTEST_DIR)/stimulus_harmless,the broken stimulus passed)
ECO_TOP_SDC_FUNC  := $(ECO_SRC)/constraints/sgc_top.func.sdc
ECO_TOP_SDC_SHIFT := $(ECO_SRC)/constraints/sgc_top.shift.sdc
# The patched constraints come with the patched sources.
$(ECO_TOP_SDC_FUNC) $(ECO_TOP_SDC_SHIFT): $(ECO_SRC)/applied ;

# $(call eco_synth,LEVEL_DIR,TOP,RTL,LIBS,LEFS): the base's synthesis script on the patched RTL
define eco_synth
	@mkdir -p $(1)/logs $(1)/reports
	rm -rf $(1)/1_synth.stages
	SYNTH_TOP=$(2) SYNTH_RTL="$(3)" SYNTH_LIBS="$(4)" SYNTH_LEFS="$(5)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	  SYNTH_SDC=$(6) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_STAGES=$(1)/1_synth.stages SYNTH_REPORTS=$(1)/reports \
	  SYNTH_NETLIST=$(1)/1_synth.v THREADS=$(THREADS) \
	  $(SYNTH) 2>&1 | tee $(1)/logs/1_synth.log > /dev/null
endef

# $(call eco_stage,LEVEL_DIR,BASE_DIR,LOG): chains of the base, the scanned netlist, and the ECO stage
define eco_stage
	THREADS=$(THREADS) ECO_BASE_DB=$(2)/6_final.odb ECO_CHAINS=$(1)/chains.tsv \
	  $(PNR) $(PNR_LOG) $(1)/logs/chains.log flow/eco/chains.tcl > /dev/null
	python3 flow/eco/scan_netlist.py --netlist $(1)/1_synth.v --chains $(1)/chains.tsv $(ECO_SCAN_INSERT) \
	  --output $(1)/eco_netlist.v | tee $(1)/reports/scan_netlist.rpt
	THREADS=$(THREADS) ECO_BASE_DB=$(2)/6_final.odb ECO_NETLIST=$(1)/eco_netlist.v \
	  $(PNR) $(PNR_LOG) $(1)/logs/eco.log flow/eco/eco.tcl > /dev/null
	grep '^eco: .* cells added' $(1)/logs/eco.log
endef

ECO_STAGE_TCL := flow/eco/eco.tcl flow/eco/chains.tcl flow/eco/scan_order.tcl flow/eco/scan_netlist.py

# SLICE
$(ECO_SLICE_DIR)/%: export DESIGN = $(SLICE)
$(ECO_SLICE_DIR)/%: export DESIGN_FLOW = $(SLICE_FLOW)
$(ECO_SLICE_DIR)/%: export RESULTS_DIR = $(ECO_SLICE_DIR)
$(ECO_SLICE_DIR)/%: export SDC_FUNC = $(SLICE_SDC_FUNC)
$(ECO_SLICE_DIR)/%: export LIB_FILES = $(LIBS_SS)
$(ECO_SLICE_DIR)/%: export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
$(ECO_SLICE_DIR)/%: export FAST_LIB_FILES = $(LIBS_FF)
$(ECO_SLICE_DIR)/%: ECO_SCAN_INSERT = --insert clk='scan_in[0]'

$(eval $(call content_sum,$(ECO_SLICE_DIR)/sums/1_synth,$(ECO_LAYOUT_PATCHES) $(SLICE_RTL) $(SLICE_SDC_FUNC) tools/synth.tcl,$(ECO_SLICE_RTL) $(LIBS_SS) $(DONT_USE_CELLS) $(SYNTH_VERSION)))

$(ECO_SLICE_DIR)/1_synth.v: $(ECO_SLICE_DIR)/sums/1_synth $(ECO_SRC)/applied | tools-check
	$(call eco_synth,$(ECO_SLICE_DIR),$(SLICE),$(ECO_SLICE_RTL),$(LIBS_SS),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(SLICE_SDC_FUNC))

$(eval $(call content_sum,$(ECO_SLICE_DIR)/sums/6_final,$(ECO_SLICE_DIR)/1_synth.v $(SLICE_DIR)/6_final.odb $(SLICE_SDC_FUNC) $(COMMON_TCL) $(SLICE_TCL) $(ECO_STAGE_TCL) $(PNR_HOOKS),$(LIBS_SS) $(LIBS_FF) $(PNR_VERSION)))

$(ECO_SLICE_DIR)/6_final.odb: $(ECO_SLICE_DIR)/sums/6_final | tools-check
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call eco_stage,$(ECO_SLICE_DIR),$(SLICE_DIR))

$(eval $(call final_outputs,$(ECO_SLICE_DIR),$(SLICE),$(SLICE_SDC_FUNC),$(SLICE_SDC_SHIFT),))

# GDS of the ECO slice
$(ECO_SLICE_DIR)/6_final.gds: $(ECO_SLICE_DIR)/6_final.def flow/common/gds.py checks/gds_structures.py
	klayout -zz -r flow/common/gds.py -rd design_def=$< -rd out_gds=$@ -rd tech_file=$(KLAYOUT_LYT) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cell_files="$(CELL_GDS)" -rd block_files="" \
	  -rd empty_cells='fakeram.*' > $(ECO_SLICE_DIR)/logs/6_final.gds.log 2>&1 || { tail -n 20 $(ECO_SLICE_DIR)/logs/6_final.gds.log; exit 1; }
	tail -n 1 $(ECO_SLICE_DIR)/logs/6_final.gds.log
	python3 checks/gds_structures.py $@ || { rm -f $@; exit 1; }

# Views of the ECO slice for the top, one session for each corner
$(ECO_SLICE_DIR)/abstract/$(SLICE).lef: $(ECO_SLICE_DIR)/6_final.odb flow/common/abstract_lef.tcl
	@mkdir -p $(@D)
	ABSTRACT_DB=$< ABSTRACT_LEF=$@ $(PNR) $(PNR_LOG) $(ECO_SLICE_DIR)/logs/abstract_lef.log flow/common/abstract_lef.tcl > /dev/null

$(ECO_SLICE_DIR)/abstract/$(SLICE)_%.lib: $(ECO_SLICE_DIR)/6_final.odb $(ECO_SLICE_DIR)/6_final.spef $(SLICE_SDC_FUNC) flow/common/timing_view.tcl flow/common/view_checks.py
	@mkdir -p $(@D)
	LIB_FILES="$(LIBS_$*)" FAST_LIB_FILES= VIEW_CORNER=$* VIEW_DB=$< VIEW_SPEF=$(ECO_SLICE_DIR)/6_final.spef VIEW_LIB=$@ \
	  $(PNR) $(PNR_LOG) $(ECO_SLICE_DIR)/logs/abstract_$*.log flow/common/timing_view.tcl > /dev/null

ECO_SLICE_VIEWS := $(ECO_SLICE_DIR)/abstract/$(SLICE).lef $(foreach corner,SS TT FF,$(ECO_SLICE_DIR)/abstract/$(SLICE)_$(corner).lib)

# TOP
# The top reads the ECO slice's views. Its pins are frozen, so its abstract matches the base's at the pins.
ECO_TOP_LIBS_SS   = $(LIBS_SS) $(ECO_SLICE_DIR)/abstract/$(SLICE)_SS.lib
ECO_TOP_LIBS_TT   = $(LIBS_TT) $(ECO_SLICE_DIR)/abstract/$(SLICE)_TT.lib
ECO_TOP_LIBS_FF   = $(LIBS_FF) $(ECO_SLICE_DIR)/abstract/$(SLICE)_FF.lib
ECO_TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(ECO_SLICE_DIR)/abstract/$(SLICE).lef

$(ECO_TOP_DIR)/%: override private THREADS = 4
$(ECO_TOP_DIR)/%: export DESIGN = $(TOP)
$(ECO_TOP_DIR)/%: export DESIGN_FLOW = flow/top
$(ECO_TOP_DIR)/%: export RESULTS_DIR = $(ECO_TOP_DIR)
$(ECO_TOP_DIR)/%: export SDC_FUNC = $(ECO_TOP_SDC_FUNC)
$(ECO_TOP_DIR)/%: export LIB_FILES = $(ECO_TOP_LIBS_SS)
$(ECO_TOP_DIR)/%: export FAST_LIB_FILES = $(ECO_TOP_LIBS_FF)
$(ECO_TOP_DIR)/%: export MACRO_LEFS := $(ECO_TOP_MACRO_LEFS)
$(ECO_TOP_DIR)/%: ECO_SCAN_INSERT = --insert clk='scan_in[16]' --insert pclk='scan_in[19]'

$(eval $(call content_sum,$(ECO_TOP_DIR)/sums/1_synth,$(ECO_LAYOUT_PATCHES) $(TOP_RTL) $(TOP_SDC_FUNC) $(ECO_SLICE_VIEWS) tools/synth.tcl,$(ECO_TOP_SDC_FUNC) $(ECO_TOP_RTL) $(LIBS_SS) $(DONT_USE_CELLS) $(SYNTH_VERSION)))

$(ECO_TOP_DIR)/1_synth.v: $(ECO_TOP_DIR)/sums/1_synth $(ECO_SRC)/applied | tools-check
	$(call eco_synth,$(ECO_TOP_DIR),$(TOP),$(ECO_TOP_RTL),$(ECO_TOP_LIBS_SS),$(TECH_LEF) $(CELL_LEFS) $(ECO_TOP_MACRO_LEFS),$(ECO_TOP_SDC_FUNC))

$(eval $(call content_sum,$(ECO_TOP_DIR)/sums/6_final,$(ECO_TOP_DIR)/1_synth.v $(TOP_DIR)/6_final.odb $(ECO_SLICE_VIEWS) $(ECO_LAYOUT_PATCHES) $(TOP_SDC_FUNC) $(COMMON_TCL) $(TOP_FLOORPLAN_TCL) $(TOP_CTS_TCL) $(TOP_ROUTE_TCL) $(ECO_STAGE_TCL) $(PNR_HOOKS),$(LIBS_SS) $(LIBS_FF) $(PNR_VERSION)))

$(ECO_TOP_DIR)/6_final.odb: $(ECO_TOP_DIR)/sums/6_final | tools-check
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call eco_stage,$(ECO_TOP_DIR),$(TOP_DIR))

$(eval $(call final_outputs,$(ECO_TOP_DIR),$(TOP),$(ECO_TOP_SDC_FUNC),$(ECO_TOP_SDC_SHIFT),))

$(ECO_TOP_DIR)/6_final.gds: $(ECO_TOP_DIR)/6_final.def $(ECO_SLICE_DIR)/6_final.gds flow/common/gds.py checks/gds_structures.py
	klayout -zz -r flow/common/gds.py -rd design_def=$< -rd out_gds=$@ -rd tech_file=$(KLAYOUT_LYT) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(abspath $(ECO_TOP_MACRO_LEFS))" -rd cell_files="$(CELL_GDS)" \
	  -rd block_files="$(ECO_SLICE_DIR)/6_final.gds" \
	  -rd empty_cells='fakeram.*' > $(ECO_TOP_DIR)/logs/6_final.gds.log 2>&1 || { tail -n 20 $(ECO_TOP_DIR)/logs/6_final.gds.log; exit 1; }
	tail -n 1 $(ECO_TOP_DIR)/logs/6_final.gds.log
	python3 checks/gds_structures.py $@ || { rm -f $@; exit 1; }

# Pictures of both ECO levels
$(ECO_DIR)/%/6_final.png: $(ECO_DIR)/%/6_final.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(VIEWER) flow/common/picture.tcl > $(ECO_DIR)/$*/logs/picture_6_final.log 2>&1

.PHONY: eco-slice eco-top eco-slice-gds eco-top-gds eco-slice-abstract
eco-slice: $(ECO_SLICE_DIR)/6_final.odb $(ECO_SLICE_DIR)/reports/6_final.clock.rpt $(ECO_SLICE_DIR)/reports/6_final.corners.rpt $(ECO_SLICE_DIR)/reports/6_final.shift.corners.rpt
eco-slice-gds: $(ECO_SLICE_DIR)/6_final.gds
eco-slice-abstract: $(ECO_SLICE_VIEWS)
eco-top: $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/reports/6_final.clock.rpt $(ECO_TOP_DIR)/reports/6_final.corners.rpt $(ECO_TOP_DIR)/reports/6_final.shift.corners.rpt
eco-top-gds: $(ECO_TOP_DIR)/6_final.gds

# FLAT TIMING AND CLOCK OF THE ECO
ECO_SIGNOFF_TOP   ?= build/signoff/sgc_top_eco
ECO_SIGNOFF_SLICE ?= build/signoff/sgc_slice_eco
ECO_FLAT_INPUTS = $(ECO_TOP_DIR)/6_final.v $(ECO_TOP_DIR)/6_final.spef $(ECO_SLICE_DIR)/6_final.v \
  $(ECO_SLICE_DIR)/6_final.spef flow/top/flat_load.tcl flow/top/cts_settings.tcl

# $(call eco_flat_run,SCRIPT,CORNER,TABLE): as flat_run, on the ECO databases
eco_flat_run = FLAT_CORNER=$(2) LIB_FILES="$(LIBS_$(2))" FLAT_TABLE=$(3) \
  FLAT_REPORT=$(ECO_TOP_DIR)/reports/$(basename $(notdir $(1)))_$(2).rpt FLAT_TOP_NETLIST=$(ECO_TOP_DIR)/6_final.v \
  FLAT_TOP_DEF=$(ECO_TOP_DIR)/6_final.def FLAT_TOP_SPEF=$(ECO_TOP_DIR)/6_final.spef FLAT_TOP_SIGNOFF=$(ECO_SIGNOFF_TOP) \
  FLAT_BLOCK=$(SLICE) FLAT_BLOCK_NETLIST=$(ECO_SLICE_DIR)/6_final.v FLAT_BLOCK_DEF=$(ECO_SLICE_DIR)/6_final.def \
  FLAT_BLOCK_SPEF=$(ECO_SLICE_DIR)/6_final.spef FLAT_BLOCK_SIGNOFF=$(ECO_SIGNOFF_SLICE) THREADS=$(THREADS) \
  $(PNR) $(PNR_LOG) $(ECO_TOP_DIR)/logs/$(basename $(notdir $(1)))_$(2).log $(1) > /dev/null || status=1;

$(ECO_TOP_DIR)/reports/flat_timing.rpt: $(ECO_FLAT_INPUTS) flow/top/flat_timing.tcl | tools-check
	rm -f $@.tmp
	status=0; \
	$(call eco_flat_run,flow/top/flat_timing.tcl,SS,$@.tmp) \
	$(call eco_flat_run,flow/top/flat_timing.tcl,FF,$@.tmp) \
	cat $@.tmp; [ $$status = 0 ] && mv $@.tmp $@

$(ECO_TOP_DIR)/reports/flat_clock.rpt: $(ECO_FLAT_INPUTS) flow/top/flat_clock.tcl | tools-check
	rm -f $@.tmp
	status=0; \
	$(call eco_flat_run,flow/top/flat_clock.tcl,SS,$@.tmp) \
	$(call eco_flat_run,flow/top/flat_clock.tcl,TT,$@.tmp) \
	$(call eco_flat_run,flow/top/flat_clock.tcl,FF,$@.tmp) \
	cat $@.tmp; [ $$status = 0 ] && mv $@.tmp $@

# Boundary timing of the ECO top, read through the ECO slice's views and flat
$(ECO_TOP_DIR)/reports/boundary_timing.rpt: $(ECO_FLAT_INPUTS) $(ECO_TOP_DIR)/6_final.odb $(ECO_SLICE_DIR)/abstract/$(SLICE)_SS.lib \
  $(ECO_SLICE_DIR)/abstract/$(SLICE)_FF.lib flow/top/boundary_timing.tcl checks/boundary_timing.py | tools-check
	$(call boundary_recipe,eco_flat_run,$(ECO_TOP_DIR)/6_final.odb,$(ECO_SLICE_DIR)/abstract/$(SLICE)_SS.lib,$(ECO_SLICE_DIR)/abstract/$(SLICE)_FF.lib)

# Each port of the ECO top through its own timing view and in its own timing
$(ECO_TOP_DIR)/reports/view_ports.rpt: $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.spef $(ECO_TOP_SDC_FUNC) \
  $(ECO_TOP_DIR)/abstract/$(TOP)_SS.lib $(ECO_TOP_DIR)/abstract/$(TOP)_FF.lib $(VIEW_PORTS_INPUTS) | tools-check
	$(call view_ports_recipe,$(ECO_TOP_DIR),$(ECO_TOP_SDC_FUNC),$(ECO_TOP_LIBS_SS),$(ECO_TOP_LIBS_FF),$(ECO_TOP_MACRO_LEFS))

# OWN CHECKS OF THE ECO
# The same scripts as on the base, on the ECO's netlists, layouts and patched RTL.
.PHONY: eco-own-checks eco-flat-timing eco-flat-clock eco-boundary-timing eco-top-view-ports
eco-own-checks: $(ECO_SLICE_DIR)/6_final.def $(ECO_TOP_DIR)/6_final.def $(ECO_SLICE_DIR)/abstract/$(SLICE).lef
	$(MAKE) own-checks CHECKS_DIR=build/checks_eco \
	  SLICE_CHECK_NETLIST=$(ECO_SLICE_DIR)/6_final.v SLICE_CHECK_DEF=$(ECO_SLICE_DIR)/6_final.def \
	  TOP_CHECK_NETLIST=$(ECO_TOP_DIR)/6_final.v TOP_CHECK_DEF=$(ECO_TOP_DIR)/6_final.def \
	  TOP_SLICE_LEF=$(ECO_SLICE_DIR)/abstract/$(SLICE).lef CHECK_RTL="$(sort $(ECO_SLICE_RTL) $(ECO_TOP_RTL))"
eco-flat-timing: $(ECO_TOP_DIR)/reports/flat_timing.rpt
eco-flat-clock: $(ECO_TOP_DIR)/reports/flat_clock.rpt
eco-boundary-timing: $(ECO_TOP_DIR)/reports/boundary_timing.rpt
eco-top-view-ports: $(ECO_TOP_DIR)/reports/view_ports.rpt

.PHONY: eco-pictures
eco-pictures: $(ECO_SLICE_DIR)/6_final.png $(ECO_TOP_DIR)/6_final.png

# TRACE COMPARISON OF THE ECO
# The revision 1.0 cases and the eco_* cases run on the patched RTL against the model's revision 1.1.
.PHONY: trace-eco
trace-eco: $(ECO_SRC)/applied
	python3 tests/trace/run_trace.py --revision eco --rtl $(ECO_SRC)/rtl --jobs $(THREADS) --build $(ECO_DIR)/trace \
	  --sim-cmd '$(call SIM_RUN,{filelist},sgc_trace_tb)'

# Pictures of the cells that each level's ECO added or resized, marked on the die
$(ECO_SLICE_DIR)/eco_changes.png: LEVEL_LEFS = $(MACRO_LEFS)
$(ECO_TOP_DIR)/eco_changes.png: LEVEL_LEFS = $(abspath $(ECO_TOP_MACRO_LEFS))
$(ECO_DIR)/%/eco_changes.png: $(ECO_DIR)/%/6_final.def $(ECO_DIR)/%/6_final.odb flow/eco/picture_changes.py
	klayout -zz -r flow/eco/picture_changes.py -rd design_def=$< -rd tech_file=$(KLAYOUT_LYT) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(LEVEL_LEFS)" -rd changes=$(ECO_DIR)/$*/reports/eco.changes.rpt \
	  -rd out_png=$@ -rd width=900 > $(ECO_DIR)/$*/logs/picture_changes.log 2>&1 || { tail -n 5 $(ECO_DIR)/$*/logs/picture_changes.log; exit 1; }
	tail -n 1 $(ECO_DIR)/$*/logs/picture_changes.log

eco-pictures: $(ECO_SLICE_DIR)/eco_changes.png $(ECO_TOP_DIR)/eco_changes.png
