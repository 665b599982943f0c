# HAND-OFF VIEWS
# What chip integration receives for the block: GDS, abstract LEF, Liberty for each corner (each written in a
# session of its own), the final netlist, parasitics and the constraints of both modes.
HANDOFF_DIR := build/handoff

$(TOP_DIR)/abstract/$(TOP).lef: $(TOP_DIR)/6_final.odb flow/common/abstract_lef.tcl
	@mkdir -p $(@D)
	ABSTRACT_DB=$< ABSTRACT_LEF=$@ THREADS=4 $(PNR) $(PNR_LOG) $(TOP_DIR)/logs/abstract_lef.log flow/common/abstract_lef.tcl > /dev/null

$(TOP_DIR)/abstract/$(TOP)_%.lib: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_SDC_FUNC) flow/common/timing_view.tcl
	@mkdir -p $(@D)
	LIB_FILES="$(TOP_LIBS_$*)" VIEW_CORNER=$* VIEW_DB=$< VIEW_SPEF=$(TOP_DIR)/6_final.spef VIEW_LIB=$@ THREADS=4 \
	  $(PNR) $(PNR_LOG) $(TOP_DIR)/logs/abstract_$*.log flow/common/timing_view.tcl > /dev/null

HANDOFF_VIEWS := $(TOP_DIR)/6_final.gds $(TOP_DIR)/abstract/$(TOP).lef \
  $(foreach corner,SS TT FF,$(TOP_DIR)/abstract/$(TOP)_$(corner).lib) \
  $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_DIR)
	cp $(TOP_DIR)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(TOP_DIR)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(TOP_DIR)/6_final.spef $(HANDOFF_DIR)/$(TOP).spef
	cp $(TOP_DIR)/abstract/$(TOP).lef $(TOP_DIR)/abstract/$(TOP)_*.lib $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

all: handoff
