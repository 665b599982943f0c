include tools/tools.mk

# Placement and routing repeat exactly only at a fixed thread count, so the count is pinned here and a count
# given on make's command line does not change it. The top pins its own (flow/top/top.mk).
override THREADS := 6

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ifeq ($(wildcard $(PLATFORM_DIR)/lef/*.lef),)
$(error no ASAP7 platform at '$(PLATFORM_DIR)': set FLOW_HOME to the flow scripts' folder, or PLATFORM_DIR)
endif
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS  := LVT SLVT

# The RVT buffers are read only as the ports' driving cell.
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
LIBS_SS    := $(call corner_libs,SS) $(MACRO_LIBS)
LIBS_TT    := $(call corner_libs,TT) $(MACRO_LIBS)
LIBS_FF    := $(call corner_libs,FF) $(MACRO_LIBS)

TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Small and low-drive cells crowd the pins, flops without a scan twin cannot be swapped, the clock gates
# come only from the RTL's own wrapper, and LVT is the main flavour with SLVT for speed.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R

SIGNOFF_SDC_DIR := /opt/signoff

VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)

# Flow scripts read these from the environment.
export PLATFORM_DIR THREADS DONT_USE_CELLS
export TECH_LEF CELL_LEFS MACRO_LEFS

# CONTENT SUMS
# A stage runs again only when the content of its inputs or its settings changes. Each stage depends on a sum
# file that is rewritten only when the sums of its inputs differ from those of the last run.
# $(call content_sum,SUM_FILE,INPUT_FILES,SETTINGS_TEXT)
define content_sum
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

.PHONY: FORCE
FORCE:

# FINAL PARASITICS AND REPORTS
# The final parasitics come from OpenROAD's extraction of the DEF, and the final timing from OpenSTA, the
# extraction and the timer that sign-off uses. The router's own extraction made the timing views read hold up
# to 1.6 ps better than flat timing at the slices' inputs, and its timer reads a gate with two inputs on one net
# slower than OpenSTA does (3.2 ps on the worst path of revision 1.1's slice). The final reports, the timing
# views and the hand-off all read this one SPEF.
EXTRACTOR = openroad -no_init -no_splash -exit -threads 1
# The post-route repair rounds read the same extraction (extract_final in flow/common/checks.tcl).
export EXTRACT_COMMAND = $(EXTRACTOR)
TIMER     = sta -no_init -no_splash -exit -threads $(THREADS)

FINAL_TIMING_SCRIPTS := flow/common/final_timing.tcl flow/common/reports.tcl flow/handoff/clock_gates.py \
  flow/handoff/merge_sdc.py

# $(call final_timing_recipe,LEVEL_DIR,DESIGN,MODE,SDC,CORNERS,STAGE): OpenSTA at FF and at SS, then the hand-off
# SDC of the mode from the constraints that both sessions wrote and the clock arrivals at SS
define final_timing_recipe
	@mkdir -p $(1)/handoff
	for corner in ff ss; do \
	  $(5) TIMING_MODE=$(3) TIMING_CORNER=$$$$corner TIMING_SDC=$(4) TIMING_NETLIST=$(1)/6_final.v \
	    TIMING_SPEF=$(1)/6_final.spef TIMING_SDC_OUT=$(1)/handoff/$(2).$(3).$$$$corner.sdc \
	    TIMING_PIN_SDC=$(1)/handoff/$(2).$(3).ff.sdc $$(TIMER) \
	    flow/common/final_timing.tcl > $(1)/logs/$(6).$$$$corner.log 2>&1 || \
	    { tail -n 20 $(1)/logs/$(6).$$$$corner.log; exit 1; }; \
	done
	{ head -n 2 $(1)/reports/$(6).ss.corners.rpt; head -n 2 $(1)/reports/$(6).ff.corners.rpt; \
	  tail -n +3 $(1)/reports/$(6).ss.corners.rpt; tail -n +3 $(1)/reports/$(6).ff.corners.rpt; } > $(1)/reports/$(6).corners.rpt
	python3 flow/handoff/merge_sdc.py $(1)/handoff/$(2).$(3).ss.sdc $(1)/handoff/$(2).$(3).ff.sdc \
	  $(1)/handoff/$(2).$(3).ss.sdc.arrivals $(1)/handoff/$(2).$(3).sdc
	head -n 4 $(1)/reports/$(6).corners.rpt
endef

# $(call final_outputs,LEVEL_DIR,DESIGN,SDC_FUNC,SDC_SHIFT,CORNERS)
define final_outputs
$(1)/6_final.def $(1)/6_final.v: $(1)/6_final.odb ;

$(1)/6_final.spef: $(1)/6_final.def flow/common/extract.tcl
	EXTRACT_DEF=$$< EXTRACT_SPEF=$$@ $$(EXTRACTOR) -log $(1)/logs/6_final.extract.log flow/common/extract.tcl > /dev/null
	grep '^extraction:' $(1)/logs/6_final.extract.log

$(1)/reports/6_final.clock.rpt: $(1)/6_final.odb $(1)/6_final.spef $(3) flow/common/final_report.tcl
	THREADS=$$(THREADS) $(5) $$(PNR) $$(PNR_LOG) $(1)/logs/6_final.report.log flow/common/final_report.tcl > /dev/null

$(1)/reports/6_final.corners.rpt $(1)/handoff/$(2).func.sdc &: $(1)/6_final.v $(1)/6_final.spef $(3) $$(FINAL_TIMING_SCRIPTS)
$(call final_timing_recipe,$(1),$(2),func,$(3),$(5),6_final)

$(1)/reports/6_final.shift.corners.rpt $(1)/handoff/$(2).shift.sdc &: $(1)/6_final.v $(1)/6_final.spef $(4) $$(FINAL_TIMING_SCRIPTS)
$(call final_timing_recipe,$(1),$(2),shift,$(4),$(5),6_final.shift)
endef

# SLICE
SLICE      := sgc_slice
SLICE_DIR  ?= build/$(SLICE)
SLICE_FLOW ?= flow/slice

# The RTL's folder: the frozen sources, or the patched copies of a later revision
RTL_DIR        ?= rtl
SLICE_RTL_MAIN ?= $(sort $(wildcard $(RTL_DIR)/sgc_slice*.sv))
SLICE_RTL       = $(RTL_DIR)/sgc_pkg.sv $(RTL_DIR)/sgc_icg.sv $(RTL_DIR)/sgc_sync.sv $(RTL_DIR)/sgc_reset_sync.sv \
                  $(RTL_DIR)/sgc_sram_256x128.sv $(RTL_DIR)/sgc_sram_256x64.sv $(SLICE_RTL_MAIN)
SLICE_MODELS    := tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/cells/ICGx2_ASAP7_75t_L.sv
SLICE_SDC_FUNC  ?= constraints/sgc_slice.func.sdc
SLICE_SDC_SHIFT ?= constraints/sgc_slice.shift.sdc

COMMON_TCL := $(wildcard flow/common/*.tcl)
SLICE_TCL  ?= $(wildcard $(SLICE_FLOW)/*.tcl)

$(SLICE_DIR)/%: export DESIGN = $(SLICE)
$(SLICE_DIR)/%: export DESIGN_FLOW = $(SLICE_FLOW)
$(SLICE_DIR)/%: export RESULTS_DIR = $(SLICE_DIR)
$(SLICE_DIR)/%: export SDC_FUNC = $(SLICE_SDC_FUNC)
$(SLICE_DIR)/%: export SDC_SHIFT = $(SLICE_SDC_SHIFT)
$(SLICE_DIR)/%: export LIB_FILES = $(LIBS_SS)
# Set here too, because a slice stage built for the top would otherwise take the top's list, which names the
# slice's own abstract.
$(SLICE_DIR)/%: export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Lint
.PHONY: slice-lint
slice-lint:
	$(SYNTH_LINT) --top $(SLICE) $(SLICE_RTL) $(SLICE_MODELS)

# Synthesis
$(eval $(call content_sum,$(SLICE_DIR)/sums/1_synth,$(SLICE_RTL) $(SLICE_SDC_FUNC) tools/synth.tcl,$(LIBS_SS) $(DONT_USE_CELLS) $(SYNTH_VERSION)))

$(SLICE_DIR)/1_synth.v: export SYNTH_TOP = $(SLICE)
$(SLICE_DIR)/1_synth.v: export SYNTH_RTL = $(SLICE_RTL)
$(SLICE_DIR)/1_synth.v: export SYNTH_LIBS = $(LIBS_SS)
$(SLICE_DIR)/1_synth.v: export SYNTH_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
$(SLICE_DIR)/1_synth.v: export SYNTH_DONT_USE = $(DONT_USE_CELLS)
$(SLICE_DIR)/1_synth.v: export SYNTH_SDC = $(SLICE_SDC_FUNC)
$(SLICE_DIR)/1_synth.v: export SYNTH_SDC_DIR = $(SIGNOFF_SDC_DIR)
$(SLICE_DIR)/1_synth.v: export SYNTH_STAGES = $(SLICE_DIR)/1_synth.stages
$(SLICE_DIR)/1_synth.v: export SYNTH_REPORTS = $(SLICE_DIR)/reports
$(SLICE_DIR)/1_synth.v: export SYNTH_NETLIST = $(SLICE_DIR)/1_synth.v
$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/sums/1_synth | tools-check
	@mkdir -p $(@D)/logs $(@D)/reports
	rm -rf $(SYNTH_STAGES)
	$(SYNTH) 2>&1 | tee $(@D)/logs/1_synth.log > /dev/null
	python3 flow/common/cell_report.py --netlist $@ --lefs $(CELL_LEFS) $(MACRO_LEFS) > $(@D)/reports/1_synth.summary.rpt
	cat $(@D)/reports/1_synth.summary.rpt

# Outline proposal from the synthesized area
.PHONY: slice-outline
slice-outline: $(SLICE_DIR)/1_synth.v
	python3 flow/common/outline.py --summary $(SLICE_DIR)/reports/1_synth.summary.rpt \
	  --utilization 0.54 --aspect 1.5 --tap-area 70

# Floorplan: outline, macros, pins, taps and the scan flop swap
$(eval $(call content_sum,$(SLICE_DIR)/sums/2_1_floorplan,$(SLICE_DIR)/1_synth.v $(SLICE_SDC_FUNC) $(COMMON_TCL) $(SLICE_TCL),$(LIBS_SS) $(PNR_VERSION)))

$(SLICE_DIR)/2_1_floorplan.odb: $(SLICE_DIR)/sums/2_1_floorplan | tools-check
	@mkdir -p $(@D)/logs
	$(PNR) $(PNR_LOG) $(@D)/logs/2_1_floorplan.log flow/common/floorplan.tcl > /dev/null

# Power grid
$(eval $(call content_sum,$(SLICE_DIR)/sums/2_2_pdn,$(SLICE_DIR)/2_1_floorplan.odb $(COMMON_TCL) $(SLICE_TCL),$(PNR_VERSION)))

$(SLICE_DIR)/2_2_pdn.odb: $(SLICE_DIR)/sums/2_2_pdn | tools-check
	@mkdir -p $(@D)/logs
	$(PNR) $(PNR_LOG) $(@D)/logs/2_2_pdn.log flow/common/pdn.tcl > /dev/null

# Placement: global placement, scan stitching, repair, detailed placement and the stage checks
$(eval $(call content_sum,$(SLICE_DIR)/sums/3_place,$(SLICE_DIR)/2_2_pdn.odb $(SLICE_SDC_FUNC) $(SLICE_SDC_SHIFT) $(COMMON_TCL) $(SLICE_TCL),$(LIBS_SS) $(PNR_VERSION)))

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/sums/3_place | tools-check
	@mkdir -p $(@D)/logs
	$(PNR) $(PNR_LOG) $(@D)/logs/3_place.log flow/common/place.tcl > /dev/null

$(SLICE_DIR)/3_place.def $(SLICE_DIR)/3_place.v: $(SLICE_DIR)/3_place.odb ;

# Clock tree: macro clocks hung on the register tree, port budgets read again, repair at SS and FF
SLICE_CORNERS = FAST_LIB_FILES="$(LIBS_FF)"

$(eval $(call content_sum,$(SLICE_DIR)/sums/4_cts,$(SLICE_DIR)/3_place.odb $(SLICE_SDC_FUNC) $(COMMON_TCL) $(SLICE_TCL) $(PNR_HOOKS),$(LIBS_SS) $(LIBS_FF) $(PNR_VERSION)))

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/sums/4_cts | tools-check
	@mkdir -p $(@D)/logs
	$(SLICE_CORNERS) $(PNR) $(PNR_LOG) $(@D)/logs/4_cts.log flow/common/cts.tcl > /dev/null

# Global route and repair on its parasitics
$(eval $(call content_sum,$(SLICE_DIR)/sums/5_1_grt,$(SLICE_DIR)/4_cts.odb $(SLICE_SDC_FUNC) $(COMMON_TCL) $(SLICE_TCL) $(PNR_HOOKS),$(LIBS_SS) $(LIBS_FF) $(PNR_VERSION)))

$(SLICE_DIR)/5_1_grt.odb: $(SLICE_DIR)/sums/5_1_grt | tools-check
	@mkdir -p $(@D)/logs
	$(SLICE_CORNERS) $(PNR) $(PNR_LOG) $(@D)/logs/5_1_grt.log flow/common/global_route.tcl > /dev/null

# Detailed route
$(eval $(call content_sum,$(SLICE_DIR)/sums/5_2_drt,$(SLICE_DIR)/5_1_grt.odb $(SLICE_SDC_FUNC) $(COMMON_TCL) $(SLICE_TCL) $(PNR_HOOKS),$(LIBS_SS) $(LIBS_FF) $(PNR_VERSION)))

$(SLICE_DIR)/5_2_drt.odb: $(SLICE_DIR)/sums/5_2_drt | tools-check
	@mkdir -p $(@D)/logs
	$(SLICE_CORNERS) $(PNR) $(PNR_LOG) $(@D)/logs/5_2_drt.log flow/common/detail_route.tcl > /dev/null

# Fill, final database, DEF, netlist and parasitics
$(eval $(call content_sum,$(SLICE_DIR)/sums/6_final,$(SLICE_DIR)/5_2_drt.odb $(SLICE_SDC_FUNC) $(COMMON_TCL) $(SLICE_TCL),$(LIBS_SS) $(LIBS_FF) $(PNR_VERSION)))

$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/sums/6_final | tools-check
	@mkdir -p $(@D)/logs
	$(SLICE_CORNERS) $(PNR) $(PNR_LOG) $(@D)/logs/6_final.log flow/common/final.tcl > /dev/null

$(eval $(call final_outputs,$(SLICE_DIR),$(SLICE),$(SLICE_SDC_FUNC),$(SLICE_SDC_SHIFT),$(SLICE_CORNERS)))

# GDS, streamed from the DEF with the platform's layer map and cell layouts. The SRAM models have no
# layout and stay empty cells.
CELL_GDS    := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.def flow/common/gds.py checks/gds_structures.py
	klayout -zz -r flow/common/gds.py -rd design_def=$< -rd out_gds=$@ -rd tech_file=$(KLAYOUT_LYT) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cell_files="$(CELL_GDS)" -rd block_files="" \
	  -rd empty_cells='fakeram.*' > $(SLICE_DIR)/logs/6_final.gds.log 2>&1 || { tail -n 20 $(SLICE_DIR)/logs/6_final.gds.log; exit 1; }
	tail -n 1 $(SLICE_DIR)/logs/6_final.gds.log
	python3 checks/gds_structures.py $@ || { rm -f $@; exit 1; }

# Floorplan and scan targets. A speed grade's settings read the base's, so it names the base's files first.
SLICE_CHECK_SETTINGS ?= $(SLICE_FLOW)/floorplan_settings.tcl $(SLICE_FLOW)/place_settings.tcl

$(SLICE_DIR)/reports/check_floorplan.rpt: $(SLICE_DIR)/3_place.def flow/check_floorplan.py $(SLICE_TCL)
	python3 flow/check_floorplan.py --def $< --lefs $(CELL_LEFS) $(MACRO_LEFS) --placed-utilization-min 0.515 \
	  --settings $(SLICE_CHECK_SETTINGS) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# The shift mode on the placed slice
$(SLICE_DIR)/reports/3_place.shift.timing.rpt: $(SLICE_DIR)/3_place.odb $(SLICE_SDC_SHIFT) flow/common/mode_check.tcl
	CHECK_STAGE=3_place CHECK_MODE=shift CHECK_SDC=$(SLICE_SDC_SHIFT) \
	  $(PNR) $(PNR_LOG) $(SLICE_DIR)/logs/3_place.shift.log flow/common/mode_check.tcl > /dev/null

# Equivalence of the placed netlist with the RTL, run in the resolved folder
SLICE_EQUIV_DIR = $(realpath $(SLICE_DIR))/equivalence

$(SLICE_DIR)/reports/equivalence.rpt: $(SLICE_DIR)/3_place.v $(SLICE_DIR)/1_synth.v tools/equiv.py | tools-check
	$(EQUIV) --top $(SLICE) --workdir $(SLICE_EQUIV_DIR) --netlist $(realpath $<) \
	  --stages $(realpath $(SLICE_DIR))/1_synth.stages --libs $(LIBS_SS) --clock clk \
	  --constant scan_en=0 --remove-port scan_out --sources $(abspath $(SLICE_RTL)) > $@.tmp 2>&1 || \
	  { tail -n 30 $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -n 5 $@

# Static drop of the routed slice at TT, fed at its top supply straps
$(SLICE_DIR)/reports/6_final.ir.rpt: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.spef flow/common/ir_drop.tcl $(SLICE_FLOW)/power_settings.tcl
	LIB_FILES="$(LIBS_TT)" $(PNR) $(PNR_LOG) $(SLICE_DIR)/logs/6_final.ir.log flow/common/ir_drop.tcl > /dev/null

# Equivalence of the routed netlist with the RTL
SLICE_FINAL_EQUIV_DIR = $(realpath $(SLICE_DIR))/equivalence_final

$(SLICE_DIR)/reports/6_final.equivalence.rpt: $(SLICE_DIR)/6_final.v $(SLICE_DIR)/1_synth.v tools/equiv.py | tools-check
	$(EQUIV) --top $(SLICE) --workdir $(SLICE_FINAL_EQUIV_DIR) --netlist $(realpath $<) \
	  --stages $(realpath $(SLICE_DIR))/1_synth.stages --libs $(LIBS_SS) --clock clk \
	  --constant scan_en=0 --remove-port scan_out --sources $(abspath $(SLICE_RTL)) > $@.tmp 2>&1 || \
	  { tail -n 30 $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -n 5 $@

# Abstracts for the top
$(SLICE_DIR)/abstract/$(SLICE).floorplan.lef: $(SLICE_DIR)/2_2_pdn.odb flow/common/abstract_lef.tcl
	@mkdir -p $(@D)
	ABSTRACT_DB=$< ABSTRACT_LEF=$@ $(PNR) $(PNR_LOG) $(SLICE_DIR)/logs/abstract_floorplan.log flow/common/abstract_lef.tcl > /dev/null

$(SLICE_DIR)/abstract/$(SLICE).lef: $(SLICE_DIR)/6_final.odb flow/common/abstract_lef.tcl
	@mkdir -p $(@D)
	ABSTRACT_DB=$< ABSTRACT_LEF=$@ $(PNR) $(PNR_LOG) $(SLICE_DIR)/logs/abstract_lef.log flow/common/abstract_lef.tcl > /dev/null

# One session for each corner, so that each view carries its own clock-to-output.
$(SLICE_DIR)/abstract/$(SLICE)_%.lib: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.spef $(SLICE_SDC_FUNC) flow/common/timing_view.tcl flow/common/view_checks.py
	@mkdir -p $(@D)
	LIB_FILES="$(LIBS_$*)" VIEW_CORNER=$* VIEW_DB=$< VIEW_SPEF=$(SLICE_DIR)/6_final.spef VIEW_LIB=$@ \
	  $(PNR) $(PNR_LOG) $(SLICE_DIR)/logs/abstract_$*.log flow/common/timing_view.tcl > /dev/null

# The same views under the names that the top's flow reads
$(SLICE_DIR)/abstract/$(SLICE)_ss.lib: $(SLICE_DIR)/abstract/$(SLICE)_SS.lib
	cp $< $@
$(SLICE_DIR)/abstract/$(SLICE)_tt.lib: $(SLICE_DIR)/abstract/$(SLICE)_TT.lib
	cp $< $@
$(SLICE_DIR)/abstract/$(SLICE)_ff.lib: $(SLICE_DIR)/abstract/$(SLICE)_FF.lib
	cp $< $@

# Pictures of the placed and the routed slice
$(SLICE_DIR)/%.png: $(SLICE_DIR)/%.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(VIEWER) flow/common/picture.tcl > $(SLICE_DIR)/logs/picture_$*.log 2>&1

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-checks slice-equivalence slice-ci \
        slice-cts slice-grt slice-drt slice-final slice-gds slice-ir slice-final-equivalence \
        slice-floorplan-lef slice-abstract slice-picture \
        slice-signoff-timing slice-signoff-layout slice-signoff-decks slice-clean
slice-synth: $(SLICE_DIR)/1_synth.v
slice-floorplan: $(SLICE_DIR)/2_1_floorplan.odb
slice-pdn: $(SLICE_DIR)/2_2_pdn.odb
slice-place: $(SLICE_DIR)/3_place.odb
slice-checks: $(SLICE_DIR)/reports/check_floorplan.rpt $(SLICE_DIR)/reports/3_place.shift.timing.rpt
slice-equivalence: $(SLICE_DIR)/reports/equivalence.rpt
slice-ci: slice-place slice-checks slice-equivalence
slice-cts: $(SLICE_DIR)/4_cts.odb
slice-grt: $(SLICE_DIR)/5_1_grt.odb
slice-drt: $(SLICE_DIR)/5_2_drt.odb
slice-final: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/reports/6_final.clock.rpt $(SLICE_DIR)/reports/6_final.corners.rpt $(SLICE_DIR)/reports/6_final.shift.corners.rpt
slice-gds: $(SLICE_DIR)/6_final.gds
slice-ir: $(SLICE_DIR)/reports/6_final.ir.rpt
slice-final-equivalence: $(SLICE_DIR)/reports/6_final.equivalence.rpt
slice-floorplan-lef: $(SLICE_DIR)/abstract/$(SLICE).floorplan.lef
slice-abstract: $(SLICE_DIR)/abstract/$(SLICE).lef \
  $(foreach corner,SS TT FF ss tt ff,$(SLICE_DIR)/abstract/$(SLICE)_$(corner).lib)
slice-picture: $(SLICE_DIR)/3_place.png $(SLICE_DIR)/6_final.png

# Sign-off subsets of the routed slice, each in a folder of its own
SLICE_SIGNOFF = signoff run signoff/$(SLICE).toml
slice-signoff-timing: $(SLICE_DIR)/6_final.def
	$(SLICE_SIGNOFF) --only slack,electrical,clocks,corners,parasitics,sdc,constrained,exceptions --out build/so_slice_timing
slice-signoff-layout: $(SLICE_DIR)/6_final.def
	$(SLICE_SIGNOFF) --only placement,macros,grid,routing,antenna --out build/so_slice_layout
slice-signoff-decks: $(SLICE_DIR)/6_final.gds
	$(SLICE_SIGNOFF) --only drc,lvs --out build/so_slice_decks
slice-clean:
	rm -rf $(SLICE_DIR)

.PHONY: all
all: slice-ci slice-final slice-gds slice-abstract slice-picture

# Targets of other levels and parts
-include flow/top/top.mk
-include mk/*.mk
