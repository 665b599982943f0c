# HAND-OFF VIEWS
# What chip integration receives for each revision, for the top and for the slice: GDS, abstract LEF, Liberty
# for each corner (each written in a session of its own), the final netlist, parasitics for each corner and
# the constraints of both modes. ASAP7 has one set of extraction rules, so the three corners' parasitics are
# the same extraction under three names.
HANDOFF_DIR := build/handoff

# Views of the top, base and ECO
$(TOP_DIR)/abstract/$(TOP).lef: $(TOP_DIR)/6_final.odb flow/common/abstract_lef.tcl
	@mkdir -p $(@D)
	ABSTRACT_DB=$< ABSTRACT_LEF=$@ THREADS=4 $(PNR) $(PNR_LOG) $(TOP_DIR)/logs/abstract_lef.log flow/common/abstract_lef.tcl > /dev/null

$(TOP_DIR)/abstract/$(TOP)_%.lib: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_SDC_FUNC) flow/common/timing_view.tcl
	@mkdir -p $(@D)
	LIB_FILES="$(TOP_LIBS_$*)" VIEW_CORNER=$* VIEW_DB=$< VIEW_SPEF=$(TOP_DIR)/6_final.spef VIEW_LIB=$@ THREADS=4 \
	  $(PNR) $(PNR_LOG) $(TOP_DIR)/logs/abstract_$*.log flow/common/timing_view.tcl > /dev/null

$(ECO_TOP_DIR)/abstract/$(TOP).lef: $(ECO_TOP_DIR)/6_final.odb flow/common/abstract_lef.tcl
	@mkdir -p $(@D)
	ABSTRACT_DB=$< ABSTRACT_LEF=$@ THREADS=4 $(PNR) $(PNR_LOG) $(ECO_TOP_DIR)/logs/abstract_lef.log flow/common/abstract_lef.tcl > /dev/null

$(ECO_TOP_DIR)/abstract/$(TOP)_%.lib: $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.spef $(ECO_TOP_SDC_FUNC) flow/common/timing_view.tcl
	@mkdir -p $(@D)
	LIB_FILES="$(ECO_TOP_LIBS_$*)" FAST_LIB_FILES= VIEW_CORNER=$* VIEW_DB=$< VIEW_SPEF=$(ECO_TOP_DIR)/6_final.spef VIEW_LIB=$@ \
	  THREADS=4 $(PNR) $(PNR_LOG) $(ECO_TOP_DIR)/logs/abstract_$*.log flow/common/timing_view.tcl > /dev/null

# $(call handoff_views,LEVEL_DIR,DESIGN,SDC_FUNC,SDC_SHIFT): the files that one level's hand-off takes
handoff_views = $(1)/6_final.gds $(1)/abstract/$(2).lef $(foreach corner,SS TT FF,$(1)/abstract/$(2)_$(corner).lib) \
  $(1)/6_final.v $(1)/6_final.spef $(3) $(4)

# $(call handoff_copy,LEVEL_DIR,DESIGN,SDC_FUNC,SDC_SHIFT,TARGET): copies one level's views under their names
define handoff_copy
	@mkdir -p $(5)
	cp $(1)/6_final.gds $(5)/$(2).gds
	cp $(1)/abstract/$(2).lef $(1)/abstract/$(2)_SS.lib $(1)/abstract/$(2)_TT.lib $(1)/abstract/$(2)_FF.lib $(5)/
	cp $(1)/6_final.v $(5)/$(2).v
	for corner in SS TT FF; do cp $(1)/6_final.spef $(5)/$(2)_$$corner.spef; done
	cp $(3) $(5)/$(2).func.sdc
	cp $(4) $(5)/$(2).shift.sdc
endef

HANDOFF_BASE := $(call handoff_views,$(TOP_DIR),$(TOP),$(TOP_SDC_FUNC),$(TOP_SDC_SHIFT)) \
  $(call handoff_views,$(SLICE_DIR),$(SLICE),$(SLICE_SDC_FUNC),$(SLICE_SDC_SHIFT))
HANDOFF_ECO := $(call handoff_views,$(ECO_TOP_DIR),$(TOP),$(ECO_TOP_SDC_FUNC),$(ECO_TOP_SDC_SHIFT)) \
  $(call handoff_views,$(ECO_SLICE_DIR),$(SLICE),$(SLICE_SDC_FUNC),$(SLICE_SDC_SHIFT))

.PHONY: handoff
handoff: $(HANDOFF_BASE) $(HANDOFF_ECO)
	rm -rf $(HANDOFF_DIR)
	$(call handoff_copy,$(TOP_DIR),$(TOP),$(TOP_SDC_FUNC),$(TOP_SDC_SHIFT),$(HANDOFF_DIR)/1.0/$(TOP))
	$(call handoff_copy,$(SLICE_DIR),$(SLICE),$(SLICE_SDC_FUNC),$(SLICE_SDC_SHIFT),$(HANDOFF_DIR)/1.0/$(SLICE))
	$(call handoff_copy,$(ECO_TOP_DIR),$(TOP),$(ECO_TOP_SDC_FUNC),$(ECO_TOP_SDC_SHIFT),$(HANDOFF_DIR)/1.1/$(TOP))
	$(call handoff_copy,$(ECO_SLICE_DIR),$(SLICE),$(SLICE_SDC_FUNC),$(SLICE_SDC_SHIFT),$(HANDOFF_DIR)/1.1/$(SLICE))
	find $(HANDOFF_DIR) -type f | sort | xargs ls -l

all: handoff
