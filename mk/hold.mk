# HOLD BUFFERS BY CLASS
# Each hold buffer of a level's layout by the end that it was inserted for, from the three stages that repair
# hold, each timed at FF alone on its own database with its buffers in and then taken out
# (flow/reports/hold_classes.tcl), and sorted into classes by flow/reports/hold_classes.py, which stops on a
# buffer that fits no class. The top's report also lists its repair and port buffers by the step that put
# them in (flow/reports/repair_buffers.py). The self-test gives the sorter a table whose end fits no class.
.PHONY: hold-classes selftest-hold-classes

HOLD_STAGES := 4_cts 5_1_grt 5_2_drt
HOLD_CLASSES = python3 flow/reports/hold_classes.py
HOLD_TABLE_SCRIPT := flow/reports/hold_classes.tcl

# $(call hold_table_rule,LEVEL_DIR,STAGE,EARLIER_STAGE,FF_LIBS)
define hold_table_rule
$(1)/reports/hold.$(2).tbl: $(1)/$(2).odb $(HOLD_TABLE_SCRIPT) $(if $(3),$(1)/reports/hold.$(3).tbl)
	HOLD_DB=$(1)/$(2).odb HOLD_EARLIER=$(if $(3),$(1)/reports/hold.$(3).tbl) HOLD_TABLE=$$@.tmp LIB_FILES="$(4)" \
	  THREADS=$$(THREADS) $$(PNR) $$(PNR_LOG) $(1)/logs/hold.$(2).log $(HOLD_TABLE_SCRIPT) > /dev/null
	mv $$@.tmp $$@
endef

$(eval $(call hold_table_rule,$(SLICE_DIR),4_cts,,$(LIBS_FF)))
$(eval $(call hold_table_rule,$(SLICE_DIR),5_1_grt,4_cts,$(LIBS_FF)))
$(eval $(call hold_table_rule,$(SLICE_DIR),5_2_drt,5_1_grt,$(LIBS_FF)))
$(eval $(call hold_table_rule,$(TOP_DIR),4_cts,,$(TOP_LIBS_FF)))
$(eval $(call hold_table_rule,$(TOP_DIR),5_1_grt,4_cts,$(TOP_LIBS_FF)))
$(eval $(call hold_table_rule,$(TOP_DIR),5_2_drt,5_1_grt,$(TOP_LIBS_FF)))

$(SLICE_DIR)/reports/hold_classes.rpt: $(foreach stage,$(HOLD_STAGES),$(SLICE_DIR)/reports/hold.$(stage).tbl) \
  flow/reports/hold_classes.py
	$(HOLD_CLASSES) --level $(SLICE) $(filter %.tbl,$^) > $@.tmp
	mv $@.tmp $@ && cat $@

$(TOP_DIR)/reports/hold_classes.rpt: $(foreach stage,$(HOLD_STAGES),$(TOP_DIR)/reports/hold.$(stage).tbl) \
  flow/reports/hold_classes.py
	$(HOLD_CLASSES) --level $(TOP) $(filter %.tbl,$^) > $@.tmp
	mv $@.tmp $@ && cat $@

hold-classes: $(SLICE_DIR)/reports/hold_classes.rpt $(TOP_DIR)/reports/hold_classes.rpt

selftest-hold-classes: flow/reports/hold_classes.py tests/cases/hold_classes_unclassed.tbl tests/cases/hold_classes_good.tbl
	$(HOLD_CLASSES) --level good tests/cases/hold_classes_good.tbl > /dev/null
	@if $(HOLD_CLASSES) --level broken tests/cases/hold_classes_unclassed.tbl > /dev/null 2>&1; then \
	  echo "selftest-hold-classes: a buffer that fits no class was not caught" >&2; exit 1; \
	else echo "selftest-hold-classes: a buffer that fits no class stops the report"; fi

# REPAIR AND PORT BUFFERS BY STEP
REPAIR_STAGES := 3_place 4_cts 5_1_grt 5_2_drt

# $(call cell_list_rule,LEVEL_DIR,STAGE)
define cell_list_rule
$(1)/reports/cells.$(2).lst: $(1)/$(2).odb flow/reports/cell_names.tcl
	CELLS_DB=$(1)/$(2).odb CELLS_LIST=$$@.tmp $$(PNR) $$(PNR_LOG) $(1)/logs/cells.$(2).log flow/reports/cell_names.tcl > /dev/null
	mv $$@.tmp $$@
endef

$(foreach stage,$(REPAIR_STAGES),$(eval $(call cell_list_rule,$(SLICE_DIR),$(stage))))
$(foreach stage,$(REPAIR_STAGES),$(eval $(call cell_list_rule,$(TOP_DIR),$(stage))))

$(SLICE_DIR)/reports/repair_buffers.rpt: $(SLICE_DIR)/6_final.def flow/reports/repair_buffers.py \
  $(foreach stage,$(REPAIR_STAGES),$(SLICE_DIR)/reports/cells.$(stage).lst)
	python3 flow/reports/repair_buffers.py --level $(SLICE) --def $< --lefs $(CELL_LEFS) $(MACRO_LEFS) -- \
	  $(foreach stage,$(REPAIR_STAGES),$(stage)=$(SLICE_DIR)/reports/cells.$(stage).lst) > $@.tmp
	mv $@.tmp $@ && cat $@

$(TOP_DIR)/reports/repair_buffers.rpt: $(TOP_DIR)/6_final.def flow/reports/repair_buffers.py \
  $(foreach stage,$(REPAIR_STAGES),$(TOP_DIR)/reports/cells.$(stage).lst)
	python3 flow/reports/repair_buffers.py --level $(TOP) --def $< --lefs $(CELL_LEFS) $(TOP_MACRO_LEFS) -- \
	  $(foreach stage,$(REPAIR_STAGES),$(stage)=$(TOP_DIR)/reports/cells.$(stage).lst) > $@.tmp
	mv $@.tmp $@ && cat $@

hold-classes: $(SLICE_DIR)/reports/repair_buffers.rpt $(TOP_DIR)/reports/repair_buffers.rpt

# CLOCK ARRIVALS AT THE ROUTE'S HOLD ENDS
# For each end that the global route's hold repair served and a register launches: the launch and capture
# clock arrivals and the hold slack at FF on the route's database, on placement estimates without the route's
# hold buffers, and on a global route as the stage makes it, with them and without them
# (flow/reports/hold_skew.tcl), summed up by the units of start and end (hold_skew.py). A report; it judges
# nothing.
.PHONY: hold-skew selftest-hold-skew

# $(call hold_skew_rule,LEVEL_DIR,FF_LIBS,PARASITICS,BUFFERS)
define hold_skew_rule
$(1)/reports/hold_skew.5_1_grt.$(3).$(4).tbl: $(1)/5_1_grt.odb $(1)/reports/hold.5_1_grt.tbl flow/reports/hold_skew.tcl
	HOLD_DB=$(1)/5_1_grt.odb HOLD_TABLE_IN=$(1)/reports/hold.5_1_grt.tbl HOLD_PARASITICS=$(3) \
	  HOLD_REMOVE=$(if $(filter without,$(4)),$(1)/reports/hold.5_1_grt.tbl) HOLD_OUT=$$@.tmp LIB_FILES="$(2)" \
	  THREADS=$$(THREADS) $$(PNR) $$(PNR_LOG) $(1)/logs/hold_skew.$(3).$(4).log flow/reports/hold_skew.tcl > /dev/null
	mv $$@.tmp $$@
endef

HOLD_SKEW_VARIANTS := placement.without global_routing.with global_routing.without
$(foreach variant,$(HOLD_SKEW_VARIANTS),$(eval $(call hold_skew_rule,$(TOP_DIR),$(TOP_LIBS_FF),$(basename $(variant)),$(subst .,,$(suffix $(variant))))))

$(TOP_DIR)/reports/hold_skew.rpt: $(foreach variant,$(HOLD_SKEW_VARIANTS),$(TOP_DIR)/reports/hold_skew.5_1_grt.$(variant).tbl) \
  flow/reports/hold_skew.py
	python3 flow/reports/hold_skew.py $(filter %.tbl,$^) > $@.tmp
	mv $@.tmp $@ && cat $@

hold-skew: $(TOP_DIR)/reports/hold_skew.rpt

selftest-hold-skew: flow/reports/hold_skew.py tests/cases/hold_skew_short_row.tbl
	@if python3 flow/reports/hold_skew.py tests/cases/hold_skew_short_row.tbl > /dev/null 2>&1; then \
	  echo "selftest-hold-skew: a row without its slack was not caught" >&2; exit 1; \
	else echo "selftest-hold-skew: a row without its slack stops the summary"; fi
