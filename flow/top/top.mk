# TOP
TOP     := sgc_top
TOP_DIR ?= build/$(TOP)

TOP_PRIMITIVES := $(RTL_DIR)/sgc_pkg.sv $(RTL_DIR)/sgc_icg.sv $(RTL_DIR)/sgc_sync.sv $(RTL_DIR)/sgc_reset_sync.sv \
  $(RTL_DIR)/sgc_sram_256x64.sv
TOP_RTL_MAIN   ?= $(filter-out $(TOP_PRIMITIVES) $(RTL_DIR)/sgc_slice% $(RTL_DIR)/sgc_sram_%,$(sort $(wildcard $(RTL_DIR)/sgc_*.sv)))
TOP_RTL         = $(TOP_PRIMITIVES) $(TOP_RTL_MAIN)
TOP_SDC_FUNC   ?= constraints/sgc_top.func.sdc
TOP_SDC_SHIFT  ?= constraints/sgc_top.shift.sdc
# The stage scripts stand in flow/top. They source their settings from TOP_FLOW, where a speed grade keeps files
# of the same names that read the base's settings and change some of them (TOP_FLOW_TCL).
TOP_FLOW          ?= flow/top
TOP_FLOW_TCL      ?=
TOP_FLOORPLAN_TCL := flow/top/floorplan.tcl flow/top/floorplan_settings.tcl $(TOP_FLOW_TCL)
TOP_PLACE_TCL     := flow/top/place.tcl flow/top/place_settings.tcl flow/top/scan.tcl $(TOP_FLOW_TCL)
TOP_CTS_TCL       := flow/top/cts.tcl flow/top/cts_settings.tcl flow/top/trunk.tcl flow/top/place_settings.tcl \
  flow/top/scan.tcl $(TOP_FLOW_TCL)
TOP_ROUTE_TCL     := flow/top/global_route.tcl flow/top/route_settings.tcl $(TOP_FLOW_TCL)

# The slices enter as hard macros, by the abstract and the timing views of the routed slice.
TOP_SLICE_VIEWS  ?= $(SLICE_DIR)/abstract
TOP_SLICE_LEF    ?= $(TOP_SLICE_VIEWS)/$(SLICE).lef
TOP_SLICE_LIB_SS ?= $(TOP_SLICE_VIEWS)/$(SLICE)_SS.lib
TOP_SLICE_LIB_TT ?= $(TOP_SLICE_VIEWS)/$(SLICE)_TT.lib
TOP_SLICE_LIB_FF ?= $(TOP_SLICE_VIEWS)/$(SLICE)_FF.lib
TOP_SLICE_GDS    ?= $(SLICE_DIR)/6_final.gds
TOP_LIBS_SS       = $(LIBS_SS) $(TOP_SLICE_LIB_SS)
TOP_LIBS_TT       = $(LIBS_TT) $(TOP_SLICE_LIB_TT)
TOP_LIBS_FF       = $(LIBS_FF) $(TOP_SLICE_LIB_FF)
TOP_MACRO_LEFS   := $(MACRO_LEFS) $(TOP_SLICE_LEF)

# Placement repeats exactly only at one thread count. The value is private, so that a slice built on the way
# keeps its own count, and each recipe hands it to the tools' environment itself.
$(TOP_DIR)/%: override private THREADS = 4
$(TOP_DIR)/%: export DESIGN = $(TOP)
$(TOP_DIR)/%: export DESIGN_FLOW = $(TOP_FLOW)
$(TOP_DIR)/%: export RESULTS_DIR = $(TOP_DIR)
$(TOP_DIR)/%: export SDC_FUNC = $(TOP_SDC_FUNC)
$(TOP_DIR)/%: export SDC_SHIFT = $(TOP_SDC_SHIFT)
$(TOP_DIR)/%: export LIB_FILES = $(TOP_LIBS_SS)
$(TOP_DIR)/%: export MACRO_LEFS := $(TOP_MACRO_LEFS)

# Synthesis
$(eval $(call content_sum,$(TOP_DIR)/sums/1_synth,$(TOP_RTL) $(TOP_SDC_FUNC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SS) tools/synth.tcl,$(LIBS_SS) $(DONT_USE_CELLS) $(SYNTH_VERSION)))

$(TOP_DIR)/1_synth.v: export SYNTH_TOP = $(TOP)
$(TOP_DIR)/1_synth.v: export SYNTH_RTL = $(TOP_RTL)
$(TOP_DIR)/1_synth.v: export SYNTH_LIBS = $(TOP_LIBS_SS)
$(TOP_DIR)/1_synth.v: export SYNTH_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)
$(TOP_DIR)/1_synth.v: export SYNTH_DONT_USE = $(DONT_USE_CELLS)
$(TOP_DIR)/1_synth.v: export SYNTH_SDC = $(TOP_SDC_FUNC)
$(TOP_DIR)/1_synth.v: export SYNTH_SDC_DIR = $(SIGNOFF_SDC_DIR)
$(TOP_DIR)/1_synth.v: export SYNTH_STAGES = $(TOP_DIR)/1_synth.stages
$(TOP_DIR)/1_synth.v: export SYNTH_REPORTS = $(TOP_DIR)/reports
$(TOP_DIR)/1_synth.v: export SYNTH_NETLIST = $(TOP_DIR)/1_synth.v
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/sums/1_synth | tools-check
	@mkdir -p $(@D)/logs $(@D)/reports
	rm -rf $(SYNTH_STAGES)
	THREADS=$(THREADS) $(SYNTH) 2>&1 | tee $(@D)/logs/1_synth.log > /dev/null
	python3 flow/common/cell_report.py --netlist $@ --lefs $(CELL_LEFS) $(TOP_MACRO_LEFS) > $(@D)/reports/1_synth.summary.rpt
	cat $(@D)/reports/1_synth.summary.rpt

# Floorplan: outline, slices and node memory, pins, taps and the scan flop swap
$(eval $(call content_sum,$(TOP_DIR)/sums/2_1_floorplan,$(TOP_DIR)/1_synth.v $(TOP_SDC_FUNC) $(TOP_SLICE_LEF) $(COMMON_TCL) $(TOP_FLOORPLAN_TCL),$(LIBS_SS) $(PNR_VERSION)))

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/sums/2_1_floorplan | tools-check
	THREADS=$(THREADS) $(PNR) $(PNR_LOG) $(@D)/logs/2_1_floorplan.log flow/common/floorplan.tcl > /dev/null

# Power grid
$(eval $(call content_sum,$(TOP_DIR)/sums/2_2_pdn,$(TOP_DIR)/2_1_floorplan.odb $(COMMON_TCL) flow/top/pdn.tcl,$(PNR_VERSION)))

$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/sums/2_2_pdn | tools-check
	THREADS=$(THREADS) $(PNR) $(PNR_LOG) $(@D)/logs/2_2_pdn.log flow/common/pdn.tcl > /dev/null

# Placement: global placement, scan stitching, repair, detailed placement and the stage checks
$(eval $(call content_sum,$(TOP_DIR)/sums/3_place,$(TOP_DIR)/2_2_pdn.odb $(TOP_SDC_FUNC) $(TOP_SLICE_LIB_SS) $(COMMON_TCL) $(TOP_PLACE_TCL) $(PNR_HOOKS),$(LIBS_SS) $(PNR_VERSION)))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/sums/3_place | tools-check
	THREADS=$(THREADS) $(PNR) $(PNR_LOG) $(@D)/logs/3_place.log flow/top/place.tcl > /dev/null

$(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.v: $(TOP_DIR)/3_place.odb ;

# Clock tree: the trunk, its taps and their trees, node memory clocks on the register tree, repair at SS and FF
TOP_CORNERS = FAST_LIB_FILES="$(TOP_LIBS_FF)"

$(eval $(call content_sum,$(TOP_DIR)/sums/4_cts,$(TOP_DIR)/3_place.odb $(TOP_SDC_FUNC) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF) $(COMMON_TCL) $(TOP_FLOORPLAN_TCL) $(TOP_CTS_TCL) $(PNR_HOOKS),$(LIBS_SS) $(LIBS_FF) $(PNR_VERSION)))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/sums/4_cts | tools-check
	THREADS=$(THREADS) $(TOP_CORNERS) $(PNR) $(PNR_LOG) $(@D)/logs/4_cts.log flow/top/cts.tcl > /dev/null

# Global route and repair on its parasitics
$(eval $(call content_sum,$(TOP_DIR)/sums/5_1_grt,$(TOP_DIR)/4_cts.odb $(TOP_SDC_FUNC) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF) $(COMMON_TCL) $(TOP_FLOORPLAN_TCL) $(TOP_CTS_TCL) $(TOP_ROUTE_TCL) $(PNR_HOOKS),$(LIBS_SS) $(LIBS_FF) $(PNR_VERSION)))

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/sums/5_1_grt | tools-check
	THREADS=$(THREADS) $(TOP_CORNERS) $(PNR) $(PNR_LOG) $(@D)/logs/5_1_grt.log flow/top/global_route.tcl > /dev/null

# Detailed route
$(eval $(call content_sum,$(TOP_DIR)/sums/5_2_drt,$(TOP_DIR)/5_1_grt.odb $(TOP_SDC_FUNC) $(COMMON_TCL) $(TOP_FLOORPLAN_TCL) $(TOP_CTS_TCL) $(TOP_ROUTE_TCL) $(PNR_HOOKS),$(LIBS_SS) $(LIBS_FF) $(PNR_VERSION)))

$(TOP_DIR)/5_2_drt.odb: $(TOP_DIR)/sums/5_2_drt | tools-check
	THREADS=$(THREADS) $(TOP_CORNERS) $(PNR) $(PNR_LOG) $(@D)/logs/5_2_drt.log flow/common/detail_route.tcl > /dev/null

# Fill, final database, DEF, netlist and parasitics
$(eval $(call content_sum,$(TOP_DIR)/sums/6_final,$(TOP_DIR)/5_2_drt.odb $(TOP_SDC_FUNC) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF) $(COMMON_TCL) $(TOP_CTS_TCL) $(TOP_ROUTE_TCL),$(LIBS_SS) $(LIBS_FF) $(PNR_VERSION)))

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/sums/6_final | tools-check
	THREADS=$(THREADS) $(TOP_CORNERS) $(PNR) $(PNR_LOG) $(@D)/logs/6_final.log flow/common/final.tcl > /dev/null

$(eval $(call final_outputs,$(TOP_DIR),$(TOP),$(TOP_SDC_FUNC),$(TOP_SDC_SHIFT),$(TOP_CORNERS)))

# GDS, merged from the DEF with the platform's layer map and cell layouts and the slice's own GDS. The SRAM
# models have no layout and stay empty cells. The DEF reader takes relative LEF paths from the DEF's folder,
# so the slice's LEF goes by its full path.
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(TOP_SLICE_GDS) flow/common/gds.py checks/gds_structures.py
	klayout -zz -r flow/common/gds.py -rd design_def=$< -rd out_gds=$@ -rd tech_file=$(KLAYOUT_LYT) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(abspath $(TOP_MACRO_LEFS))" -rd cell_files="$(CELL_GDS)" -rd block_files="$(TOP_SLICE_GDS)" \
	  -rd empty_cells='fakeram.*' > $(TOP_DIR)/logs/6_final.gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/6_final.gds.log; exit 1; }
	tail -n 1 $(TOP_DIR)/logs/6_final.gds.log
	python3 checks/gds_structures.py $@ || { rm -f $@; exit 1; }

# Static drop of the routed top at TT, fed at its M9 straps, with each slice drawing its own reported power
$(TOP_DIR)/reports/6_final.ir.rpt: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(SLICE_DIR)/reports/6_final.ir.rpt \
  flow/common/ir_drop.tcl $(TOP_FLOW)/power_settings.tcl
	LIB_FILES="$(TOP_LIBS_TT)" SLICE_POWER_REPORT=$(SLICE_DIR)/reports/6_final.power.rpt THREADS=$(THREADS) \
	  $(PNR) $(PNR_LOG) $(TOP_DIR)/logs/6_final.ir.log flow/common/ir_drop.tcl > /dev/null

# FLAT TIMING AND CLOCK
# The top's and the slice's final netlists, linked, with the parasitics that sign-off extracted for each
# corner where its timing run is younger than the layout, else the flow's own.
TOP_SIGNOFF_TIMING   ?= build/so_top_timing
SLICE_SIGNOFF_TIMING ?= build/so_slice_timing

TOP_FLAT_INPUTS = $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef $(SLICE_DIR)/6_final.v $(SLICE_DIR)/6_final.spef \
  $(TOP_SDC_FUNC) flow/top/flat_load.tcl flow/top/cts_settings.tcl $(TOP_FLOW_TCL)

# $(call flat_run,SCRIPT,CORNER,TABLE): one session at one corner; a miss is reported once the table is complete
flat_run = FLAT_CORNER=$(2) LIB_FILES="$(LIBS_$(2))" FLAT_TABLE=$(3) \
  FLAT_REPORT=$(TOP_DIR)/reports/$(basename $(notdir $(1)))_$(2).rpt FLAT_TOP_NETLIST=$(TOP_DIR)/6_final.v \
  FLAT_TOP_DEF=$(TOP_DIR)/6_final.def FLAT_TOP_SPEF=$(TOP_DIR)/6_final.spef FLAT_TOP_SIGNOFF=$(TOP_SIGNOFF_TIMING) \
  FLAT_BLOCK=$(SLICE) FLAT_BLOCK_NETLIST=$(SLICE_DIR)/6_final.v FLAT_BLOCK_DEF=$(SLICE_DIR)/6_final.def \
  FLAT_BLOCK_SPEF=$(SLICE_DIR)/6_final.spef FLAT_BLOCK_SIGNOFF=$(SLICE_SIGNOFF_TIMING) THREADS=$(THREADS) \
  $(PNR) $(PNR_LOG) $(TOP_DIR)/logs/$(basename $(notdir $(1)))_$(2).log $(1) > /dev/null || status=1;

$(TOP_DIR)/reports/flat_timing.rpt: $(TOP_FLAT_INPUTS) flow/top/flat_timing.tcl | tools-check
	rm -f $@.tmp
	status=0; \
	$(call flat_run,flow/top/flat_timing.tcl,SS,$@.tmp) \
	$(call flat_run,flow/top/flat_timing.tcl,FF,$@.tmp) \
	cat $@.tmp; [ $$status = 0 ] && mv $@.tmp $@

$(TOP_DIR)/reports/flat_clock.rpt: $(TOP_FLAT_INPUTS) flow/top/flat_clock.tcl | tools-check
	rm -f $@.tmp
	status=0; \
	$(call flat_run,flow/top/flat_clock.tcl,SS,$@.tmp) \
	$(call flat_run,flow/top/flat_clock.tcl,TT,$@.tmp) \
	$(call flat_run,flow/top/flat_clock.tcl,FF,$@.tmp) \
	cat $@.tmp; [ $$status = 0 ] && mv $@.tmp $@

# The clock's arrival along the trunk and at the slices' pins, flat at SS (flow/reports/trunk_arrivals.tcl): a
# report for the implementation plan's clocking table.
$(TOP_DIR)/reports/trunk_arrivals.rpt: $(TOP_FLAT_INPUTS) flow/reports/trunk_arrivals.tcl | tools-check
	rm -f $@.tmp
	printf '%-6s %-28s %9s\n' corner "trunk buffer or pin" "late, ps" > $@.tmp
	status=0; \
	$(call flat_run,flow/reports/trunk_arrivals.tcl,SS,$@.tmp) \
	cat $@.tmp; [ $$status = 0 ] && mv $@.tmp $@

# Setup at SS and hold at FF across the slices' boundary, read through the slices' timing views and flat, with the
# difference per direction. It fails where flat timing misses, or where the views read better than flat timing by
# more than the bar.
BOUNDARY_BAR    := 1.0
BOUNDARY_TIMING  = python3 checks/boundary_timing.py --bar $(BOUNDARY_BAR)

# $(call boundary_sessions,RUN,CHECK,CORNER,TOP_DB,BLOCK_LIB): RUN is flat_run or eco_flat_run. The views session
# loads the one corner alone, as LIB_FILES, and its log is kept beside the flat session's.
define boundary_sessions
	BOUNDARY_MODE=views BOUNDARY_CHECK=$(2) BOUNDARY_TABLE=$@.tmp FLAT_TOP_DB=$(4) FLAT_BLOCK_LIB=$(5) FAST_LIB_FILES= \
	  $(call $(1),flow/top/boundary_timing.tcl,$(3),$@.views) \
	mv -f $(dir $@)../logs/boundary_timing_$(3).log $(dir $@)../logs/boundary_timing_$(3).views.log; \
	BOUNDARY_MODE=flat BOUNDARY_CHECK=$(2) BOUNDARY_TABLE=$@.tmp $(call $(1),flow/top/boundary_timing.tcl,$(3),$@.flat)
endef

# $(call boundary_recipe,RUN,TOP_DB,BLOCK_LIB_SS,BLOCK_LIB_FF)
define boundary_recipe
	rm -f $@.tmp
	status=0; \
	$(call boundary_sessions,$(1),setup,SS,$(2),$(3)) \
	$(call boundary_sessions,$(1),hold,FF,$(2),$(4)) \
	[ $$status = 0 ] && cat $@.tmp && { $(BOUNDARY_TIMING) $@.tmp > $@.diff; bar=$$?; cat $@.diff; \
	  cat $@.diff >> $@.tmp; [ $$bar = 0 ]; } && mv $@.tmp $@
endef

$(TOP_DIR)/reports/boundary_timing.rpt: $(TOP_FLAT_INPUTS) $(TOP_DIR)/6_final.odb $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF) \
  flow/top/boundary_timing.tcl checks/boundary_timing.py | tools-check
	$(call boundary_recipe,flat_run,$(TOP_DIR)/6_final.odb,$(TOP_SLICE_LIB_SS),$(TOP_SLICE_LIB_FF))

# Each port of the top read through the top's own timing view, as chip integration reads it, and in the top's
# own timing from its final database, setup at SS and hold at FF. It fails where the view reads a port's slack
# better than own timing by more than the bar, and lists every port group's difference.
VIEW_PORTS_BAR    := 1.0
VIEW_PORTS         = python3 checks/view_ports.py --bar $(VIEW_PORTS_BAR)
VIEW_PORTS_INPUTS  = flow/top/view_ports.tcl flow/top/view_ports_read.tcl checks/view_ports.py

# $(call view_ports_run,LEVEL_DIR,SDC,LIBS,MACRO_LEFS,VIEW_LIB,CORNER,CHECK,WORK): the own session, which writes
# the port constraints, then the view session on them, both adding rows to WORK/table.rpt
view_ports_run = DESIGN=$(TOP) DESIGN_FLOW=$(TOP_FLOW) RESULTS_DIR=$(8) SDC_FUNC=$(2) LIB_FILES="$(3)" FAST_LIB_FILES= \
  MACRO_LEFS="$(4)" PORTS_CORNER=$(6) PORTS_CHECK=$(7) PORTS_DB=$(1)/6_final.odb PORTS_SPEF=$(1)/6_final.spef \
  PORTS_SDC=$(8)/ports_$(6).sdc PORTS_TABLE=$(8)/table.rpt THREADS=$(THREADS) \
  $(PNR) $(PNR_LOG) $(8)/own_$(6).log flow/top/view_ports.tcl > /dev/null \
  && DESIGN=$(TOP) LIB_FILES="$(LIBS_$(6))" PORTS_VIEW_LIB=$(5) PORTS_CORNER=$(6) PORTS_CHECK=$(7) \
  PORTS_SDC=$(8)/ports_$(6).sdc PORTS_WRAPPER=$(8)/wrapper.v PORTS_TABLE=$(8)/table.rpt \
  sta -no_init -no_splash -exit flow/top/view_ports_read.tcl > $(8)/view_$(6).log 2>&1

# $(call view_ports_recipe,LEVEL_DIR,SDC,LIBS_SS,LIBS_FF,MACRO_LEFS)
define view_ports_recipe
	rm -rf $(1)/view_ports && mkdir -p $(1)/view_ports
	$(call view_ports_run,$(1),$(2),$(3),$(5),$(1)/abstract/$(TOP)_SS.lib,SS,setup,$(1)/view_ports) \
	  || { tail -n 5 $(1)/view_ports/*_SS.log; exit 1; }
	$(call view_ports_run,$(1),$(2),$(4),$(5),$(1)/abstract/$(TOP)_FF.lib,FF,hold,$(1)/view_ports) \
	  || { tail -n 5 $(1)/view_ports/*_FF.log; exit 1; }
	cp $(1)/view_ports/table.rpt $@.tmp
	$(VIEW_PORTS) $@.tmp --checks setup hold > $@.diff; bar=$$?; cat $@.diff; cat $@.diff >> $@.tmp; [ $$bar = 0 ] && mv $@.tmp $@
endef

$(TOP_DIR)/reports/view_ports.rpt: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_SDC_FUNC) $(TOP_DIR)/abstract/$(TOP)_SS.lib \
  $(TOP_DIR)/abstract/$(TOP)_FF.lib $(VIEW_PORTS_INPUTS) | tools-check
	$(call view_ports_recipe,$(TOP_DIR),$(TOP_SDC_FUNC),$(TOP_LIBS_SS),$(TOP_LIBS_FF),$(TOP_MACRO_LEFS))

# The shift mode on the placed top
$(TOP_DIR)/reports/3_place.shift.timing.rpt: $(TOP_DIR)/3_place.odb $(TOP_SDC_SHIFT) $(COMMON_TCL)
	THREADS=$(THREADS) CHECK_STAGE=3_place CHECK_MODE=shift CHECK_SDC=$(TOP_SDC_SHIFT) \
	  $(PNR) $(PNR_LOG) $(TOP_DIR)/logs/3_place.shift.log flow/common/mode_check.tcl > /dev/null

# Pictures of the placed and the routed top
$(TOP_DIR)/%.png: $(TOP_DIR)/%.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(VIEWER) flow/common/picture.tcl > $(TOP_DIR)/logs/picture_$*.log 2>&1

# Sign-off subsets of the routed top, each in a folder of its own
TOP_SIGNOFF = signoff run signoff/$(TOP).toml -j $(THREADS)
top-signoff-timing: override private THREADS = 4
top-signoff-timing: $(TOP_DIR)/6_final.def
	$(TOP_SIGNOFF) --only slack,electrical,clocks,corners,parasitics,sdc,constrained,exceptions --out $(TOP_SIGNOFF_TIMING)
top-signoff-logic: override private THREADS = 4
top-signoff-logic: $(TOP_DIR)/6_final.def
	$(TOP_SIGNOFF) --only crossings,structure --out build/so_top_logic
top-signoff-layout: override private THREADS = 4
top-signoff-layout: $(TOP_DIR)/6_final.def
	$(TOP_SIGNOFF) --only placement,macros,grid,routing,antenna --out build/so_top_layout
top-signoff-decks: override private THREADS = 4
top-signoff-decks: $(TOP_DIR)/6_final.gds
	$(TOP_SIGNOFF) --only drc,lvs --out build/so_top_decks

.PHONY: top-synth top-floorplan top-pdn top-place top-checks top-ci top-picture top-clean top-cts top-grt top-drt \
        top-final top-gds top-ir top-flat-timing top-flat-clock top-trunk-arrivals top-boundary-timing top-view-ports top-signoff-timing top-signoff-logic top-signoff-layout \
        top-signoff-decks
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_1_floorplan.odb
top-pdn: $(TOP_DIR)/2_2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top-checks: $(TOP_DIR)/reports/3_place.shift.timing.rpt
top-ci: top-place top-checks
top-picture: $(TOP_DIR)/3_place.png $(TOP_DIR)/6_final.png
top-cts: $(TOP_DIR)/4_cts.odb
top-grt: $(TOP_DIR)/5_1_grt.odb
top-drt: $(TOP_DIR)/5_2_drt.odb
top-final: $(TOP_DIR)/6_final.odb $(TOP_DIR)/reports/6_final.clock.rpt $(TOP_DIR)/reports/6_final.corners.rpt $(TOP_DIR)/reports/6_final.shift.corners.rpt
top-gds: $(TOP_DIR)/6_final.gds
top-ir: $(TOP_DIR)/reports/6_final.ir.rpt
top-flat-timing: $(TOP_DIR)/reports/flat_timing.rpt
top-boundary-timing: $(TOP_DIR)/reports/boundary_timing.rpt
top-view-ports: $(TOP_DIR)/reports/view_ports.rpt
top-flat-clock: $(TOP_DIR)/reports/flat_clock.rpt
top-trunk-arrivals: $(TOP_DIR)/reports/trunk_arrivals.rpt
top-clean:
	rm -rf $(TOP_DIR)/1_synth* $(TOP_DIR)/[2-6]_* $(TOP_DIR)/sums $(TOP_DIR)/logs $(TOP_DIR)/reports
