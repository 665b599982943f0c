# SPEED GRADE 2.0: REVISION 1.1 AT 1 GHZ
# The grade runs the whole flow again, from synthesis, on revision 1.1's patched RTL (build/eco/src) with its own
# constraints and settings, in a folder of its own. A second make runs the base's rules on the grade's files, so
# every stage, check and report is the base's own; only the variables below differ. The released layouts and
# their files are not touched.
GRADE       := 1ghz
GRADE_DIR   := build/$(GRADE)
GRADE_SLICE := $(GRADE_DIR)/$(SLICE)
GRADE_TOP   := $(GRADE_DIR)/$(TOP)

GRADE_VARS = GRADE=$(GRADE) RTL_DIR=$(ECO_SRC)/rtl \
  SLICE_DIR=$(GRADE_SLICE) SLICE_FLOW=flow/slice_$(GRADE) \
  SLICE_TCL="$(filter-out %/path_causes.tcl,$(wildcard flow/slice_$(GRADE)/*.tcl flow/slice/*.tcl))" \
  SLICE_CHECK_SETTINGS="$(foreach flow,slice slice_$(GRADE),flow/$(flow)/floorplan_settings.tcl flow/$(flow)/place_settings.tcl)" \
  SLICE_SDC_FUNC=constraints/sgc_slice_$(GRADE).func.sdc SLICE_SDC_SHIFT=constraints/sgc_slice.shift.sdc \
  TOP_DIR=$(GRADE_TOP) TOP_FLOW=flow/top_$(GRADE) TOP_FLOW_TCL="$(filter-out %/path_causes.tcl,$(wildcard flow/top_$(GRADE)/*.tcl))" \
  TOP_SDC_FUNC=constraints/sgc_top_$(GRADE).func.sdc TOP_SDC_SHIFT=constraints/sgc_top_$(GRADE).shift.sdc \
  CHECKS_DIR=build/checks_$(GRADE) HANDOFF_CHECK_DIR=build/checks_$(GRADE)/handoff \
  TOP_SIGNOFF_TIMING=build/so_$(GRADE)_top_timing SLICE_SIGNOFF_TIMING=build/so_$(GRADE)_slice_timing \
  SLICE_CONFIG=sgc_slice_$(GRADE) TOP_CONFIG=sgc_top_$(GRADE) HANDOFF_REVISION=2.0

GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

# Any base target on the grade's files: make grade-slice-place, grade-top-grt, grade-own-checks and so on.
grade-%: eco-sources
	$(GRADE_MAKE) $*

# WHOLE SIGN-OFF OF THE GRADE
# After the release's four configurations, each level of the grade with the same flags, then the project's own
# scripts on the grade. The top's footprint is judged against the released top, which the release part builds.
.PHONY: signoff-slice-$(GRADE) signoff-top-$(GRADE) signoff-$(GRADE)-scripts

signoff-slice-$(GRADE): eco-sources
	$(GRADE_MAKE) slice-final slice-gds slice-abstract slice-picture
	$(SIGNOFF) run signoff/sgc_slice_$(GRADE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-$(GRADE): signoff-slice-$(GRADE) $(TOP_DIR)/6_final.def
	$(GRADE_MAKE) top-final top-gds top-picture
	$(SIGNOFF) run signoff/sgc_top_$(GRADE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-$(GRADE)-scripts: signoff-top-$(GRADE)
	$(GRADE_MAKE) own-checks vt-budget footprint top-flat-timing top-flat-clock top-boundary-timing top-view-ports \
	  placed-cells selftest-footprint selftest-vt-budget \
	  TOP_SIGNOFF_TIMING=build/signoff/sgc_top_$(GRADE) SLICE_SIGNOFF_TIMING=build/signoff/sgc_slice_$(GRADE) -k \
	  || echo "grade $(GRADE) (make signoff-$(GRADE)-scripts)" >> $(SIGNOFF_MISSES)

# The grade's own targets, defined only in the second make
ifneq ($(GRADE),)

# VT PLAN
# Each level's share of SLVT cells is held to its budget in the implementation plan, on the placed netlist
# and on the final one; a level over its budget fails. The whole block, the top and its four slices, is held
# to the specification's 25%.
SLICE_SLVT_BUDGET := 0.10
TOP_SLVT_BUDGET   := 0.15

# $(call vt_budget,NETLIST,BUDGET,REPORT)
vt_budget = @mkdir -p $(dir $(3)) && python3 checks/vt_mix.py --max-slvt $(2) --netlists $(1) 2>&1 | tee $(3)

.PHONY: vt-budget vt-budget-slice-placed vt-budget-top-placed vt-budget-slice-final vt-budget-top-final
vt-budget-slice-placed: $(SLICE_DIR)/3_place.v
	$(call vt_budget,$<,$(SLICE_SLVT_BUDGET),$(SLICE_DIR)/reports/3_place.vt.rpt)
vt-budget-top-placed: $(TOP_DIR)/3_place.v
	$(call vt_budget,$<,$(TOP_SLVT_BUDGET),$(TOP_DIR)/reports/3_place.vt.rpt)
vt-budget-slice-final: $(SLICE_DIR)/6_final.v
	$(call vt_budget,$<,$(SLICE_SLVT_BUDGET),$(SLICE_DIR)/reports/6_final.vt.rpt)
vt-budget-top-final: $(TOP_DIR)/6_final.v
	$(call vt_budget,$<,$(TOP_SLVT_BUDGET),$(TOP_DIR)/reports/6_final.vt.rpt)

# The grade's stage targets fail on a level over its budget.
slice-ci: vt-budget-slice-placed
top-ci: vt-budget-top-placed
slice-final: vt-budget-slice-final
top-final: vt-budget-top-final

# The top's final netlist with every other cell in SLVT must fail its budget.
.PHONY: selftest-vt-budget
selftest-vt-budget: $(TOP_DIR)/6_final.v
	@mkdir -p $(SELFTEST_DIR)/vt_budget
	python3 checks/faults.py more-slvt $< $(SELFTEST_DIR)/vt_budget/$(TOP).v
	$(call expect_failure,vt_budget,python3 checks/vt_mix.py --max-slvt $(TOP_SLVT_BUDGET) \
	  --netlists $(SELFTEST_DIR)/vt_budget/$(TOP).v,SLVT cells exceed)

vt-budget:
	@mkdir -p $(CHECKS_REPORTS)
	{ python3 checks/vt_mix.py --max-slvt $(SLICE_SLVT_BUDGET) --netlists $(SLICE_CHECK_NETLIST) && \
	  python3 checks/vt_mix.py --max-slvt $(TOP_SLVT_BUDGET) --netlists $(TOP_CHECK_NETLIST) && \
	  $(VT_MIX) --netlists $(TOP_CHECK_NETLIST) $(SLICE_CHECK_NETLIST) --whole 1 4; } 2>&1 | tee $(CHECKS_REPORTS)/vt_budget.rpt

# WORST PATHS BY CAUSE
# Each level's worst setup endpoints at placement and in the final layout, grouped by the part of the design
# that limits them
$(SLICE_DIR)/reports/%.causes.rpt: $(SLICE_DIR)/%.odb $(SLICE_DIR)/6_final.spef flow/reports/path_causes.tcl $(SLICE_FLOW)/path_causes.tcl
	CAUSES_DB=$< CAUSES_SPEF=$(SLICE_DIR)/6_final.spef CAUSES_REPORT=$@ $(PNR) $(PNR_LOG) $(SLICE_DIR)/logs/$*.causes.log flow/reports/path_causes.tcl > /dev/null

$(TOP_DIR)/reports/%.causes.rpt: $(TOP_DIR)/%.odb $(TOP_DIR)/6_final.spef flow/reports/path_causes.tcl $(TOP_FLOW)/path_causes.tcl
	THREADS=$(THREADS) CAUSES_DB=$< CAUSES_SPEF=$(TOP_DIR)/6_final.spef CAUSES_REPORT=$@ $(PNR) $(PNR_LOG) $(TOP_DIR)/logs/$*.causes.log flow/reports/path_causes.tcl > /dev/null

.PHONY: causes
causes: $(foreach stage,3_place 6_final,$(SLICE_DIR)/reports/$(stage).causes.rpt $(TOP_DIR)/reports/$(stage).causes.rpt)

# FOOTPRINT
# The grade's top must drop into the place of the released top: the same die, pins, layers and positions.
RELEASED_TOP_DEF := build/$(TOP)/6_final.def
FOOTPRINT = python3 checks/footprint.py --reference $(RELEASED_TOP_DEF) --clock clk

.PHONY: footprint selftest-footprint
footprint:
	@mkdir -p $(CHECKS_REPORTS)
	$(FOOTPRINT) --def $(TOP_CHECK_DEF) 2>&1 | tee $(CHECKS_REPORTS)/footprint.rpt

selftest-footprint:
	@mkdir -p $(SELFTEST_DIR)/footprint
	python3 checks/faults.py move-pin $(TOP_CHECK_DEF) $(SELFTEST_DIR)/footprint/$(TOP).def --name vrd_valid
	$(call expect_failure,footprint,$(FOOTPRINT) --def $(SELFTEST_DIR)/footprint/$(TOP).def,pin vrd_valid moved)

endif
