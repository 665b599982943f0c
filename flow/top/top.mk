# TOP
TOP     := sgc_top
TOP_DIR := build/$(TOP)

TOP_PRIMITIVES := rtl/sgc_pkg.sv rtl/sgc_icg.sv rtl/sgc_sync.sv rtl/sgc_reset_sync.sv rtl/sgc_sram_256x64.sv
TOP_RTL_MAIN   ?= $(filter-out $(TOP_PRIMITIVES) rtl/sgc_slice% rtl/sgc_sram_%,$(sort $(wildcard rtl/sgc_*.sv)))
TOP_RTL         = $(TOP_PRIMITIVES) $(TOP_RTL_MAIN)
TOP_SDC_FUNC   := constraints/sgc_top.func.sdc
TOP_SDC_SHIFT  := constraints/sgc_top.shift.sdc
TOP_TCL        := $(wildcard flow/top/*.tcl)

# The slices enter as hard macros, by the abstract of the placed slice and its slow view.
TOP_SLICE_LEF ?= $(SLICE_DIR)/abstract/$(SLICE).lef
TOP_SLICE_LIB ?= $(SLICE_DIR)/abstract/$(SLICE)_ss.lib
TOP_LIBS_SS    = $(LIBS_SS) $(TOP_SLICE_LIB)
TOP_MACRO_LEFS := $(MACRO_LEFS) $(TOP_SLICE_LEF)

# Placement repeats exactly only at one thread count. The value is private, so that a slice built on the way
# keeps its own count, and each recipe hands it to the tools' environment itself.
$(TOP_DIR)/%: private THREADS = 4
$(TOP_DIR)/%: export DESIGN = $(TOP)
$(TOP_DIR)/%: export DESIGN_FLOW = flow/top
$(TOP_DIR)/%: export RESULTS_DIR = $(TOP_DIR)
$(TOP_DIR)/%: export SDC_FUNC = $(TOP_SDC_FUNC)
$(TOP_DIR)/%: export SDC_SHIFT = $(TOP_SDC_SHIFT)
$(TOP_DIR)/%: export LIB_FILES = $(TOP_LIBS_SS)
$(TOP_DIR)/%: export MACRO_LEFS := $(TOP_MACRO_LEFS)

# Synthesis
$(eval $(call content_sum,$(TOP_DIR)/sums/1_synth,$(TOP_RTL) $(TOP_SDC_FUNC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) tools/synth.tcl,$(LIBS_SS) $(DONT_USE_CELLS) $(SYNTH_VERSION)))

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
$(eval $(call content_sum,$(TOP_DIR)/sums/2_1_floorplan,$(TOP_DIR)/1_synth.v $(TOP_SDC_FUNC) $(TOP_SLICE_LEF) $(COMMON_TCL) $(TOP_TCL),$(LIBS_SS) $(PNR_VERSION)))

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/sums/2_1_floorplan | tools-check
	THREADS=$(THREADS) $(PNR) $(PNR_LOG) $(@D)/logs/2_1_floorplan.log flow/common/floorplan.tcl > /dev/null

# Power grid
$(eval $(call content_sum,$(TOP_DIR)/sums/2_2_pdn,$(TOP_DIR)/2_1_floorplan.odb $(COMMON_TCL) $(TOP_TCL),$(PNR_VERSION)))

$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/sums/2_2_pdn | tools-check
	THREADS=$(THREADS) $(PNR) $(PNR_LOG) $(@D)/logs/2_2_pdn.log flow/common/pdn.tcl > /dev/null

# Placement: global placement, scan stitching, repair, detailed placement and the stage checks
$(eval $(call content_sum,$(TOP_DIR)/sums/3_place,$(TOP_DIR)/2_2_pdn.odb $(TOP_SDC_FUNC) $(TOP_SLICE_LIB) $(COMMON_TCL) $(TOP_TCL),$(LIBS_SS) $(PNR_VERSION)))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/sums/3_place | tools-check
	THREADS=$(THREADS) $(PNR) $(PNR_LOG) $(@D)/logs/3_place.log flow/top/place.tcl > /dev/null

$(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.v: $(TOP_DIR)/3_place.odb ;

# The shift mode on the placed top
$(TOP_DIR)/reports/3_place.shift.timing.rpt: $(TOP_DIR)/3_place.odb $(TOP_SDC_SHIFT) $(COMMON_TCL)
	THREADS=$(THREADS) CHECK_STAGE=3_place CHECK_MODE=shift CHECK_SDC=$(TOP_SDC_SHIFT) \
	  $(PNR) $(PNR_LOG) $(TOP_DIR)/logs/3_place.shift.log flow/common/mode_check.tcl > /dev/null

# Picture of the placed top
$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(VIEWER) flow/common/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

.PHONY: top-synth top-floorplan top-pdn top-place top-checks top-ci top-picture top-clean
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_1_floorplan.odb
top-pdn: $(TOP_DIR)/2_2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top-checks: $(TOP_DIR)/reports/3_place.shift.timing.rpt
top-ci: top-place top-checks
top-picture: $(TOP_DIR)/3_place.png
top-clean:
	rm -rf $(TOP_DIR)/1_synth* $(TOP_DIR)/2_* $(TOP_DIR)/3_* $(TOP_DIR)/sums $(TOP_DIR)/logs $(TOP_DIR)/reports
