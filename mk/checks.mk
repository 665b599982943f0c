# OWN SIGN-OFF CHECKS
CHECKS_DIR     := build/checks
CHECKS_REPORTS := $(CHECKS_DIR)/reports

# Each level is judged on its final netlist and DEF once they exist, and on the placed ones until then.
SLICE_CHECK_NETLIST ?= $(firstword $(wildcard $(SLICE_DIR)/6_final.v) $(SLICE_DIR)/3_place.v)
SLICE_CHECK_DEF     ?= $(firstword $(wildcard $(SLICE_DIR)/6_final.def) $(SLICE_DIR)/3_place.def)
TOP_CHECK_NETLIST   ?= $(firstword $(wildcard $(TOP_DIR)/6_final.v) $(TOP_DIR)/3_place.v)
TOP_CHECK_DEF       ?= $(firstword $(wildcard $(TOP_DIR)/6_final.def) $(TOP_DIR)/3_place.def)

# The kit's cell models, read where they lie. They cover RVT only; the scan check maps LVT and SLVT onto them.
KIT_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# The specification's targets
SLVT_MAX_SHARE     := 0.25
SLICE_ASPECT       := 1.5
SLICE_UTILIZATION  := 0.54
TOP_ASPECT         := 2.5
TOP_CHANNEL_UM     := 12
TOP_WEST_PINS      := 'desc_*' 'apb_*' pclk presetn
TOP_EAST_PINS      := 'vrd_*'
TOP_SCAN_PINS      := 'scan_*'

# An outline passes within 5% of its ratio. Utilization may lie from 1 point below to 8 above the target, as in
# the floorplan check, because the clock tree and repair add cells after placement. The clock pin must lie within
# 10 um of the corner, measured along the edges.
ASPECT_TOLERANCE   := 0.05
UTILIZATION_BAND   := -0.01 0.08
CLOCK_CORNER_UM    := 10

SCAN_SHIFT = python3 checks/scan_shift.py --kit-cells $(KIT_CELL_MODELS) --models $(SLICE_MODELS) \
  --sim-cmd '$(call SIM_NETLIST_RUN,{filelist},{top})'
XPROP = python3 checks/xprop.py --models $(SLICE_MODELS) --sim-cmd '$(call SIM_RUN,{filelist},{top})'
VT_MIX = python3 checks/vt_mix.py --max-slvt $(SLVT_MAX_SHARE)
SLICE_OUTLINE = python3 checks/check_outline.py slice --lefs $(CELL_LEFS) $(MACRO_LEFS) \
  --aspect $(SLICE_ASPECT) --aspect-tolerance $(ASPECT_TOLERANCE) \
  --utilization $(SLICE_UTILIZATION) --utilization-band $(UTILIZATION_BAND)
TOP_OUTLINE = python3 checks/check_outline.py top --lefs $(CELL_LEFS) $(MACRO_LEFS) $(TOP_SLICE_LEF) \
  --aspect $(TOP_ASPECT) --aspect-tolerance $(ASPECT_TOLERANCE) \
  --slice-master $(SLICE) --channel $(TOP_CHANNEL_UM) \
  --west $(TOP_WEST_PINS) --east $(TOP_EAST_PINS) --south-west $(TOP_SCAN_PINS) \
  --corner clk --corner-distance $(CLOCK_CORNER_UM)
CHECK_RTL = $(sort $(SLICE_RTL) $(TOP_RTL))

.PHONY: own-checks check-scan-slice check-scan-top check-xprop check-vt check-outline

own-checks: check-scan-slice check-scan-top check-xprop check-vt check-outline

check-scan-slice:
	@mkdir -p $(CHECKS_REPORTS)
	$(SCAN_SHIFT) --netlist $(SLICE_CHECK_NETLIST) --top $(SLICE) --clocks clk \
	  --work $(CHECKS_DIR)/scan_slice 2>&1 | tee $(CHECKS_REPORTS)/scan_slice.rpt

# The slices' chains run through the slice netlist.
check-scan-top:
	@mkdir -p $(CHECKS_REPORTS)
	$(SCAN_SHIFT) --netlist $(TOP_CHECK_NETLIST) --top $(TOP) --block $(SLICE_CHECK_NETLIST) --clocks clk pclk \
	  --work $(CHECKS_DIR)/scan_top 2>&1 | tee $(CHECKS_REPORTS)/scan_top.rpt

check-xprop:
	@mkdir -p $(CHECKS_REPORTS)
	$(XPROP) --rtl $(CHECK_RTL) --work $(CHECKS_DIR)/xprop 2>&1 | tee $(CHECKS_REPORTS)/xprop.rpt

check-vt:
	@mkdir -p $(CHECKS_REPORTS)
	$(VT_MIX) --netlists $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST) 2>&1 | tee $(CHECKS_REPORTS)/vt.rpt

check-outline:
	@mkdir -p $(CHECKS_REPORTS)
	{ $(SLICE_OUTLINE) --def $(SLICE_CHECK_DEF); slice=$$?; $(TOP_OUTLINE) --def $(TOP_CHECK_DEF); \
	  exit $$(( slice || $$? )); } 2>&1 | tee $(CHECKS_REPORTS)/outline.rpt

# FLOORPLAN FIGURES
# The routed levels' areas, densities and worst wiring cuts, from which the implementation plan sizes the outlines.
FLOORPLAN_FIGURES = python3 flow/reports/floorplan_figures.py --tech-lef $(TECH_LEF)

.PHONY: floorplan-figures
floorplan-figures: $(SLICE_CHECK_DEF) $(TOP_CHECK_DEF)
	@mkdir -p $(CHECKS_REPORTS)
	{ $(FLOORPLAN_FIGURES) slice --def $(SLICE_CHECK_DEF) --lefs $(CELL_LEFS) $(MACRO_LEFS) --utilization $(SLICE_UTILIZATION) \
	    --aspect $(SLICE_ASPECT) && \
	  $(FLOORPLAN_FIGURES) top --def $(TOP_CHECK_DEF) --lefs $(CELL_LEFS) $(MACRO_LEFS) $(TOP_SLICE_LEF) \
	    --slice-master $(SLICE); } 2>&1 | tee $(CHECKS_REPORTS)/floorplan_figures.rpt; exit $${PIPESTATUS[0]}

# SELF-TEST
# Each check is run on a broken copy of its input and must fail with the message that names the fault.
SELFTEST_DIR := $(CHECKS_DIR)/selftest

# $(call expect_failure,NAME,COMMAND,MESSAGE)
define expect_failure
	@if { $(2); } > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "error: $(1): the check passed a broken input"; exit 1; fi
	@grep -q -e '$(3)' $(SELFTEST_DIR)/$(1).log || \
	  { echo "error: $(1): the check failed without the message '$(3)'"; tail -n 20 $(SELFTEST_DIR)/$(1).log; exit 1; }
	@echo "$(1): fails as expected: $$(grep -m 1 -e '$(3)' $(SELFTEST_DIR)/$(1).log)"
endef

.PHONY: checks-selftest selftest-scan-cut selftest-scan-check selftest-scan-enable selftest-xprop selftest-vt selftest-outline \
        selftest-gds-structures selftest-flat-timing selftest-flat-hold selftest-flat-parasitics \
  selftest-flat-clock selftest-boundary-views selftest-boundary-setup selftest-boundary-flat selftest-view-ports \
  selftest-view-checks

checks-selftest: selftest-hold-classes selftest-hold-skew selftest-scan-cut selftest-scan-check selftest-scan-enable selftest-xprop \
  selftest-vt selftest-outline \
  selftest-gds-structures selftest-flat-timing selftest-flat-hold selftest-flat-parasitics \
  selftest-flat-clock selftest-boundary-views selftest-boundary-setup selftest-boundary-flat selftest-view-ports \
  selftest-view-checks

selftest-scan-cut:
	python3 checks/faults.py cut-chain $(SLICE_CHECK_NETLIST) $(SELFTEST_DIR)/scan_cut/$(SLICE).v
	$(call expect_failure,scan_cut,$(SCAN_SHIFT) --netlist $(SELFTEST_DIR)/scan_cut/$(SLICE).v --top $(SLICE) \
	  --clocks clk --work $(SELFTEST_DIR)/scan_cut,is cut after [0-9]* flops)

# The placement stage's chain check must follow a scan input 40 repeaters down a net, and must report one taken off.
selftest-scan-check: $(TOP_DIR)/3_place.odb
	@mkdir -p $(SELFTEST_DIR)
	SCAN_CHECK_DB=$< SCAN_CHECK_CASE=deep $(PNR) $(PNR_LOG) $(SELFTEST_DIR)/scan_check_deep.log \
	  checks/scan_check_cases.tcl > /dev/null
	@grep -q 'chain scan_in\[16\] -> scan_out\[16\] has' $(SELFTEST_DIR)/scan_check_deep.log
	@echo "scan_check: follows a scan input 40 buffers down its net"
	$(call expect_failure,scan_check,SCAN_CHECK_DB=$< SCAN_CHECK_CASE=cut \
	  $(PNR) checks/scan_check_cases.tcl,the chain of scan_in.16. stops after 2 flops)

# An unswitched scan enable leaves the chain intact in structure, so only the simulation can find it.
selftest-scan-enable:
	python3 checks/faults.py scan-enable-low $(SLICE_CHECK_NETLIST) $(SELFTEST_DIR)/scan_enable/$(SLICE).v
	$(call expect_failure,scan_enable,$(SCAN_SHIFT) --netlist $(SELFTEST_DIR)/scan_enable/$(SLICE).v \
	  --top $(SLICE) --clocks clk --work $(SELFTEST_DIR)/scan_enable,chain [0-9]* does not return its pattern)

selftest-xprop:
	python3 checks/faults.py force-x rtl/$(TOP).sv $(SELFTEST_DIR)/xprop/$(TOP).sv --name vrd_valid
	$(call expect_failure,xprop,$(XPROP) --rtl $(filter-out rtl/$(TOP).sv,$(CHECK_RTL)) \
	  $(SELFTEST_DIR)/xprop/$(TOP).sv --work $(SELFTEST_DIR)/xprop,^unknown: vrd_valid)

selftest-vt:
	python3 checks/faults.py more-slvt $(SLICE_CHECK_NETLIST) $(SELFTEST_DIR)/vt/$(SLICE).v
	$(call expect_failure,vt,$(VT_MIX) --netlists $(SELFTEST_DIR)/vt/$(SLICE).v,SLVT cells exceed)

selftest-outline:
	python3 checks/faults.py move-pin $(TOP_CHECK_DEF) $(SELFTEST_DIR)/outline/$(TOP).def --name vrd_valid
	$(call expect_failure,outline,$(TOP_OUTLINE) --def $(SELFTEST_DIR)/outline/$(TOP).def,\
	  vrd_valid is not on the east edge)

selftest-gds-structures:
	python3 checks/faults.py double-structure $(SLICE_DIR)/6_final.gds $(SELFTEST_DIR)/gds/$(SLICE).gds \
	  --name INVx1_ASAP7_75t_L
	$(call expect_failure,gds_structures,python3 checks/gds_structures.py $(SELFTEST_DIR)/gds/$(SLICE).gds,\
	  INVx1_ASAP7_75t_L is defined 2 times over)

# The flat scripts on the routed base of both levels at one corner, with one input broken. Parasitics come from
# the flow's files, since the sign-off folders named here do not exist.
# $(call selftest_flat,NAME,SCRIPT,CORNER,SDC,BLOCK_SPEF[,SESSION])
selftest_flat = DESIGN=$(TOP) SDC_FUNC=$(4) FLAT_CORNER=$(3) LIB_FILES="$(LIBS_$(3))" \
  FLAT_TABLE=$(SELFTEST_DIR)/$(1)/table.rpt FLAT_REPORT=$(SELFTEST_DIR)/$(1)/paths.rpt \
  FLAT_TOP_NETLIST=$(TOP_DIR)/6_final.v FLAT_TOP_DEF=$(TOP_DIR)/6_final.def FLAT_TOP_SPEF=$(TOP_DIR)/6_final.spef \
  FLAT_TOP_SIGNOFF=$(SELFTEST_DIR)/$(1)/none FLAT_BLOCK=$(SLICE) FLAT_BLOCK_NETLIST=$(SLICE_DIR)/6_final.v \
  FLAT_BLOCK_DEF=$(SLICE_DIR)/6_final.def FLAT_BLOCK_SPEF=$(5) FLAT_BLOCK_SIGNOFF=$(SELFTEST_DIR)/$(1)/none \
  $(PNR) $(PNR_LOG) $(SELFTEST_DIR)/$(1)/$(or $(6),session).log $(2)

FLAT_SELFTEST_SDC_TIMING := $(SELFTEST_DIR)/flat_timing/$(TOP).sdc
FLAT_SELFTEST_SDC_HOLD   := $(SELFTEST_DIR)/flat_hold/$(TOP).sdc
FLAT_SELFTEST_SPEF       := $(SELFTEST_DIR)/flat_parasitics/$(SLICE).spef
FLAT_SELFTEST_SDC_CLOCK  := $(SELFTEST_DIR)/flat_clock/$(TOP).sdc
FLAT_SELFTEST_TIMING     := $(call selftest_flat,flat_timing,flow/top/flat_timing.tcl,SS,$(FLAT_SELFTEST_SDC_TIMING),$(SLICE_DIR)/6_final.spef)
FLAT_SELFTEST_HOLD       := $(call selftest_flat,flat_hold,flow/top/flat_timing.tcl,FF,$(FLAT_SELFTEST_SDC_HOLD),$(SLICE_DIR)/6_final.spef)
FLAT_SELFTEST_PARASITICS := $(call selftest_flat,flat_parasitics,flow/top/flat_timing.tcl,FF,$(TOP_SDC_FUNC),$(FLAT_SELFTEST_SPEF))
FLAT_SELFTEST_CLOCK      := $(call selftest_flat,flat_clock,flow/top/flat_clock.tcl,SS,$(FLAT_SELFTEST_SDC_CLOCK),$(SLICE_DIR)/6_final.spef)

selftest-flat-timing:
	@rm -rf $(SELFTEST_DIR)/flat_timing && mkdir -p $(SELFTEST_DIR)/flat_timing
	python3 checks/faults.py tighten-clock $(TOP_SDC_FUNC) $(FLAT_SELFTEST_SDC_TIMING) --name clk --value 1000
	$(call expect_failure,flat_timing,$(FLAT_SELFTEST_TIMING),flat timing at SS: setup misses by)

selftest-flat-hold:
	@rm -rf $(SELFTEST_DIR)/flat_hold && mkdir -p $(SELFTEST_DIR)/flat_hold
	python3 checks/faults.py hold-uncertainty $(TOP_SDC_FUNC) $(FLAT_SELFTEST_SDC_HOLD) --name clk --value 30
	$(call expect_failure,flat_hold,$(FLAT_SELFTEST_HOLD),flat timing at FF: hold misses by)

selftest-flat-parasitics:
	@rm -rf $(SELFTEST_DIR)/flat_parasitics && mkdir -p $(SELFTEST_DIR)/flat_parasitics
	python3 checks/faults.py drop-spef-net $(SLICE_DIR)/6_final.spef $(FLAT_SELFTEST_SPEF)
	$(call expect_failure,flat_parasitics,$(FLAT_SELFTEST_PARASITICS),[0-9]* nets without parasitics)

selftest-flat-clock:
	@rm -rf $(SELFTEST_DIR)/flat_clock && mkdir -p $(SELFTEST_DIR)/flat_clock
	python3 checks/faults.py clock-latency $(TOP_SDC_FUNC) $(FLAT_SELFTEST_SDC_CLOCK) --name clk --value 200
	$(call expect_failure,flat_clock,$(FLAT_SELFTEST_CLOCK),flat clock at SS: insertion [0-9.]* ps over)

# Boundary timing: hold with a slice view whose clock-to-output delays are 20 ps too long (as a view written with
# a driving cell on the clock port reads), setup with one whose clock-to-output delays are 5 ps too short, and
# hold with an uncertainty that flat timing can't meet.
# $(call selftest_boundary,NAME,SDC,BLOCK_LIB,CHECK,CORNER)
selftest_boundary = \
	BOUNDARY_MODE=views BOUNDARY_CHECK=$(4) BOUNDARY_TABLE=$(SELFTEST_DIR)/$(1)/table.rpt FLAT_TOP_DB=$(TOP_DIR)/6_final.odb \
	  FLAT_BLOCK_LIB=$(3) DESIGN_FLOW=flow/top RESULTS_DIR=$(SELFTEST_DIR)/$(1) MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	  FAST_LIB_FILES= $(call selftest_flat,$(1),flow/top/boundary_timing.tcl,$(5),$(2),$(SLICE_DIR)/6_final.spef,views) \
	  && BOUNDARY_MODE=flat BOUNDARY_CHECK=$(4) BOUNDARY_TABLE=$(SELFTEST_DIR)/$(1)/table.rpt \
	  $(call selftest_flat,$(1),flow/top/boundary_timing.tcl,$(5),$(2),$(SLICE_DIR)/6_final.spef,flat) \
	  && $(BOUNDARY_TIMING) --checks $(4) $(SELFTEST_DIR)/$(1)/table.rpt

BOUNDARY_SELFTEST_LIB       := $(SELFTEST_DIR)/boundary_views/$(SLICE)_FF.lib
BOUNDARY_SELFTEST_SETUP_LIB := $(SELFTEST_DIR)/boundary_setup/$(SLICE)_SS.lib
BOUNDARY_SELFTEST_SDC       := $(SELFTEST_DIR)/boundary_flat/$(TOP).sdc

selftest-boundary-views:
	@rm -rf $(SELFTEST_DIR)/boundary_views && mkdir -p $(SELFTEST_DIR)/boundary_views
	python3 checks/faults.py slow-view-outputs $(TOP_SLICE_LIB_FF) $(BOUNDARY_SELFTEST_LIB) --value 20
	$(call expect_failure,boundary_views,$(call selftest_boundary,boundary_views,$(TOP_SDC_FUNC),$(BOUNDARY_SELFTEST_LIB),hold,FF),\
	  the views read hold [0-9.]* ps better than flat timing)

selftest-boundary-setup:
	@rm -rf $(SELFTEST_DIR)/boundary_setup && mkdir -p $(SELFTEST_DIR)/boundary_setup
	python3 checks/faults.py slow-view-outputs $(TOP_SLICE_LIB_SS) $(BOUNDARY_SELFTEST_SETUP_LIB) --value=-5
	$(call expect_failure,boundary_setup,$(call selftest_boundary,boundary_setup,$(TOP_SDC_FUNC),$(BOUNDARY_SELFTEST_SETUP_LIB),setup,SS),\
	  the views read setup [0-9.]* ps better than flat timing)

selftest-boundary-flat:
	@rm -rf $(SELFTEST_DIR)/boundary_flat && mkdir -p $(SELFTEST_DIR)/boundary_flat
	python3 checks/faults.py hold-uncertainty $(TOP_SDC_FUNC) $(BOUNDARY_SELFTEST_SDC) --name clk --value 30
	$(call expect_failure,boundary_flat,$(call selftest_boundary,boundary_flat,$(BOUNDARY_SELFTEST_SDC),$(TOP_SLICE_LIB_FF),hold,FF),\
	  flat timing at FF: hold misses by)

# The top's ports at SS, with one output's clock-to-output delay 5 ps short in the top's slow view
VIEW_PORTS_SELFTEST_LIB := $(SELFTEST_DIR)/view_ports/$(TOP)_SS.lib
VIEW_PORTS_SELFTEST = $(call view_ports_run,$(TOP_DIR),$(TOP_SDC_FUNC),$(TOP_LIBS_SS),$(TOP_MACRO_LEFS),$(VIEW_PORTS_SELFTEST_LIB),SS,setup,$(SELFTEST_DIR)/view_ports)

selftest-view-ports:
	@rm -rf $(SELFTEST_DIR)/view_ports && mkdir -p $(SELFTEST_DIR)/view_ports
	python3 checks/faults.py fast-view-output $(TOP_DIR)/abstract/$(TOP)_SS.lib $(VIEW_PORTS_SELFTEST_LIB) --name desc_ready --value 5
	$(call expect_failure,view_ports,$(VIEW_PORTS_SELFTEST) && $(VIEW_PORTS) $(SELFTEST_DIR)/view_ports/table.rpt --checks setup,\
	  the view reads setup [0-9.]* ps better than own timing at desc_ready)

# The correction of the slice's slow view against the slice's own timing, with one input's slack 100 ps off, so
# that the view and the block's timing no longer read the same check
VIEW_CHECKS_SELFTEST := $(SELFTEST_DIR)/view_checks/$(SLICE)_SS

selftest-view-checks: $(SLICE_DIR)/abstract/$(SLICE)_SS.lib
	@rm -rf $(SELFTEST_DIR)/view_checks && mkdir -p $(SELFTEST_DIR)/view_checks
	cp $< $(VIEW_CHECKS_SELFTEST).lib
	awk 'NR == 1 { $$8 = $$8 + 100 } { print }' $<.checks > $(VIEW_CHECKS_SELFTEST).checks
	$(call expect_failure,view_checks,python3 flow/common/view_checks.py $(VIEW_CHECKS_SELFTEST).lib \
	  $(VIEW_CHECKS_SELFTEST).checks,more than 25 apart)

# Hand-off constraints of the slice without the output delays of one port, which leaves that port unconstrained
HANDOFF_SELFTEST_SDC := $(SELFTEST_DIR)/handoff_sdc/$(SLICE).func.sdc

.PHONY: selftest-handoff-sdc
checks-selftest: selftest-handoff-sdc

selftest-handoff-sdc: $(SLICE_DIR)/handoff/$(SLICE).func.sdc
	@rm -rf $(SELFTEST_DIR)/handoff_sdc && mkdir -p $(SELFTEST_DIR)/handoff_sdc
	grep -v '^set_output_delay .*\[get_ports {ctl_drop}\]$$' $< > $(HANDOFF_SELFTEST_SDC)
	$(call expect_failure,handoff_sdc,$(call handoff_check,selftest $(SLICE) func,$(SLICE_DIR),$(SLICE),\
	  $(HANDOFF_SELFTEST_SDC),$(LIBS_SS),$(LIBS_FF),$(SLICE_DIR)/reports/6_final.corners.rpt,\
	  $(SELFTEST_DIR)/handoff_sdc),the timing setup at SS is incomplete)
