# HAND-OFF VIEWS
# What chip integration receives for each revision, for the top and for the slice: GDS, abstract LEF, Liberty
# for each corner (each written in a session of its own), the final netlist, one SPEF and the constraints of
# both modes. ASAP7 has one set of extraction rules, so the one extraction of the final layout serves SS, TT
# and FF.
HANDOFF_DIR := build/handoff

# Views of the top, base and ECO
$(TOP_DIR)/abstract/$(TOP).lef: $(TOP_DIR)/6_final.odb flow/common/abstract_lef.tcl
	@mkdir -p $(@D)
	ABSTRACT_DB=$< ABSTRACT_LEF=$@ THREADS=4 $(PNR) $(PNR_LOG) $(TOP_DIR)/logs/abstract_lef.log flow/common/abstract_lef.tcl > /dev/null

$(TOP_DIR)/abstract/$(TOP)_%.lib: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_SDC_FUNC) flow/common/timing_view.tcl flow/common/view_checks.py
	@mkdir -p $(@D)
	LIB_FILES="$(TOP_LIBS_$*)" VIEW_CORNER=$* VIEW_DB=$< VIEW_SPEF=$(TOP_DIR)/6_final.spef VIEW_LIB=$@ THREADS=4 \
	  $(PNR) $(PNR_LOG) $(TOP_DIR)/logs/abstract_$*.log flow/common/timing_view.tcl > /dev/null

$(ECO_TOP_DIR)/abstract/$(TOP).lef: $(ECO_TOP_DIR)/6_final.odb flow/common/abstract_lef.tcl
	@mkdir -p $(@D)
	ABSTRACT_DB=$< ABSTRACT_LEF=$@ THREADS=4 $(PNR) $(PNR_LOG) $(ECO_TOP_DIR)/logs/abstract_lef.log flow/common/abstract_lef.tcl > /dev/null

$(ECO_TOP_DIR)/abstract/$(TOP)_%.lib: $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.spef $(ECO_TOP_SDC_FUNC) flow/common/timing_view.tcl flow/common/view_checks.py
	@mkdir -p $(@D)
	LIB_FILES="$(ECO_TOP_LIBS_$*)" FAST_LIB_FILES= VIEW_CORNER=$* VIEW_DB=$< VIEW_SPEF=$(ECO_TOP_DIR)/6_final.spef VIEW_LIB=$@ \
	  THREADS=4 $(PNR) $(PNR_LOG) $(ECO_TOP_DIR)/logs/abstract_$*.log flow/common/timing_view.tcl > /dev/null

# HAND-OFF CONSTRAINTS
# Each mode's constraints are written by the final timing sessions (see the Makefile), with every port budget a
# number against a named clock pin, so that they read without the flow. Each is then read in a plain timing
# session on the hand-off views at SS and at FF. There it must read without a message and leave no endpoint
# unconstrained, and its worst setup slack at SS and hold slack at FF must lie within 1 ps of the final timing
# report of the same mode.
HANDOFF_CHECK_DIR := build/checks/handoff

# $(call handoff_check,NAME,LEVEL_DIR,DESIGN,SDC,SLOW_LIBS,FAST_LIBS,REFERENCE,WORK,FLAGS)
handoff_check = python3 checks/handoff_sdc.py --name "$(1)" --design $(3) --sdc $(4) --netlist $(2)/6_final.v \
  --spef $(2)/6_final.spef --slow-libs $(5) --fast-libs $(6) --reference $(7) --reference-name "final report" --work $(8) $(9)

# $(call handoff_sdc_rules,LEVEL_DIR,DESIGN,REVISION,SLOW_LIBS,FAST_LIBS)
define handoff_sdc_rules
$$(HANDOFF_CHECK_DIR)/$(3)/$(2).func.rpt: $(1)/handoff/$(2).func.sdc $(1)/reports/6_final.corners.rpt \
  $(1)/6_final.v $(1)/6_final.spef $(4) $(5) checks/handoff_sdc.py checks/handoff_sdc.tcl
	@mkdir -p $$(@D)
	$$(call handoff_check,$(3) $(2) func,$(1),$(2),$(1)/handoff/$(2).func.sdc,$(4),$(5),$(1)/reports/6_final.corners.rpt,$$(@D)) \
	  > $$@.tmp || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	cat $$@

$$(HANDOFF_CHECK_DIR)/$(3)/$(2).shift.rpt: $(1)/handoff/$(2).shift.sdc $(1)/reports/6_final.shift.corners.rpt \
  $(1)/6_final.v $(1)/6_final.spef $(4) $(5) checks/handoff_sdc.py checks/handoff_sdc.tcl
	@mkdir -p $$(@D)
	$$(call handoff_check,$(3) $(2) shift,$(1),$(2),$(1)/handoff/$(2).shift.sdc,$(4),$(5),$(1)/reports/6_final.shift.corners.rpt,$$(@D),--open-clock-gates) \
	  > $$@.tmp || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	cat $$@
endef

# A speed grade names its own revision.
HANDOFF_REVISION ?= 1.0
$(eval $(call handoff_sdc_rules,$(TOP_DIR),$(TOP),$(HANDOFF_REVISION),$(TOP_LIBS_SS),$(TOP_LIBS_FF)))
$(eval $(call handoff_sdc_rules,$(SLICE_DIR),$(SLICE),$(HANDOFF_REVISION),$(LIBS_SS),$(LIBS_FF)))
$(eval $(call handoff_sdc_rules,$(ECO_TOP_DIR),$(TOP),1.1,$(ECO_TOP_LIBS_SS),$(ECO_TOP_LIBS_FF)))
$(eval $(call handoff_sdc_rules,$(ECO_SLICE_DIR),$(SLICE),1.1,$(LIBS_SS),$(LIBS_FF)))

HANDOFF_SDC_CHECKS := $(foreach revision,1.0 1.1,$(foreach design,$(TOP) $(SLICE),$(foreach mode,func shift, \
  $(HANDOFF_CHECK_DIR)/$(revision)/$(design).$(mode).rpt)))

.PHONY: handoff-sdc check-handoff-sdc
handoff-sdc: $(foreach level,$(TOP_DIR) $(SLICE_DIR) $(ECO_TOP_DIR) $(ECO_SLICE_DIR),$(foreach mode,func shift, \
  $(level)/handoff/$(notdir $(level)).$(mode).sdc))
check-handoff-sdc: $(HANDOFF_SDC_CHECKS)
	@cat $^

# $(call handoff_views,LEVEL_DIR,DESIGN): the files that one level's hand-off takes
handoff_views = $(1)/6_final.gds $(1)/abstract/$(2).lef $(foreach corner,SS TT FF,$(1)/abstract/$(2)_$(corner).lib) \
  $(1)/6_final.v $(1)/6_final.spef $(1)/handoff/$(2).func.sdc $(1)/handoff/$(2).shift.sdc

# $(call handoff_copy,LEVEL_DIR,DESIGN,TARGET): copies one level's views under their names
define handoff_copy
	@mkdir -p $(3)
	cp $(1)/6_final.gds $(3)/$(2).gds
	cp $(1)/abstract/$(2).lef $(1)/abstract/$(2)_SS.lib $(1)/abstract/$(2)_TT.lib $(1)/abstract/$(2)_FF.lib $(3)/
	cp $(1)/6_final.v $(3)/$(2).v
	cp $(1)/6_final.spef $(3)/$(2).spef
	cp $(1)/handoff/$(2).func.sdc $(1)/handoff/$(2).shift.sdc $(3)/
endef

HANDOFF_BASE := $(call handoff_views,$(TOP_DIR),$(TOP)) $(call handoff_views,$(SLICE_DIR),$(SLICE))
HANDOFF_ECO := $(call handoff_views,$(ECO_TOP_DIR),$(TOP)) $(call handoff_views,$(ECO_SLICE_DIR),$(SLICE))

.PHONY: handoff
handoff: $(HANDOFF_BASE) $(HANDOFF_ECO) $(HANDOFF_SDC_CHECKS) eco-sources
	rm -rf $(HANDOFF_DIR)
	$(call handoff_copy,$(TOP_DIR),$(TOP),$(HANDOFF_DIR)/1.0/$(TOP))
	$(call handoff_copy,$(SLICE_DIR),$(SLICE),$(HANDOFF_DIR)/1.0/$(SLICE))
	$(call handoff_copy,$(ECO_TOP_DIR),$(TOP),$(HANDOFF_DIR)/1.1/$(TOP))
	$(call handoff_copy,$(ECO_SLICE_DIR),$(SLICE),$(HANDOFF_DIR)/1.1/$(SLICE))
	cat $(HANDOFF_SDC_CHECKS)
	$(GRADE_MAKE) handoff-grade
	find $(HANDOFF_DIR) -type f | sort | xargs ls -l

all: handoff

# HAND-OFF VIEWS OF A SPEED GRADE
# In the grade's own make (mk/grade.mk), its two levels under their revision
ifneq ($(GRADE),)
HANDOFF_GRADE_DIR := $(HANDOFF_DIR)/$(HANDOFF_REVISION)

.PHONY: handoff-grade
handoff-grade: $(call handoff_views,$(TOP_DIR),$(TOP)) $(call handoff_views,$(SLICE_DIR),$(SLICE)) \
  $(foreach design,$(TOP) $(SLICE),$(foreach mode,func shift,$(HANDOFF_CHECK_DIR)/$(HANDOFF_REVISION)/$(design).$(mode).rpt))
	rm -rf $(HANDOFF_GRADE_DIR)
	$(call handoff_copy,$(TOP_DIR),$(TOP),$(HANDOFF_GRADE_DIR)/$(TOP))
	$(call handoff_copy,$(SLICE_DIR),$(SLICE),$(HANDOFF_GRADE_DIR)/$(SLICE))
	cat $(filter %.rpt,$^)

endif
