# WHOLE SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command on each level, slice first because the
# top's level check reads the slice's run, and then the project's own scripts on the final databases, each
# also run once on a broken copy of its input, where it must fail. The base revision comes first, then the
# ECO on its routed databases, and last the 1 GHz grade (mk/grade.mk).
.PHONY: signoff signoff-slice signoff-top signoff-scripts signoff-slice-eco signoff-top-eco signoff-eco-scripts \
  placed-cells eco-placed-cells

# Flags for every whole run, such as --record or --release.
SIGNOFF_FLAGS ?=

# An own check that misses does not stop the run: each part's own checks run to the end (make -k), a part with a
# miss is listed in SIGNOFF_MISSES, the later configurations are still built and signed off, and the whole run
# fails at its end. A sign-off verdict of FAIL stops the run where it stands.
SIGNOFF_MISSES := build/signoff/own_checks.missed

signoff: signoff-scripts signoff-eco-scripts signoff-1ghz-scripts
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "error: own checks missed in:"; cat $(SIGNOFF_MISSES); exit 1; fi
	@echo "signoff: every sign-off run passed, and every own check of each part"

signoff-slice: slice-final slice-gds slice-abstract slice-picture
	@mkdir -p $(dir $(SIGNOFF_MISSES)) && rm -f $(SIGNOFF_MISSES)
	$(SIGNOFF) run signoff/sgc_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-slice top-final top-gds top-picture
	$(SIGNOFF) run signoff/sgc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-scripts: signoff-top
	$(MAKE) -k own-checks top-flat-timing top-flat-clock top-boundary-timing top-view-ports placed-cells hold-classes \
	  checks-selftest \
	  TOP_SIGNOFF_TIMING=build/signoff/sgc_top SLICE_SIGNOFF_TIMING=build/signoff/sgc_slice \
	  || echo "revision 1.0 (make signoff-scripts)" >> $(SIGNOFF_MISSES)

# The default goal builds the top as well.
all: top-gds top-picture

signoff-slice-eco: signoff-scripts eco-slice eco-slice-gds eco-slice-abstract eco-pictures
	$(SIGNOFF) run signoff/sgc_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-eco: signoff-slice-eco eco-top eco-top-gds
	$(SIGNOFF) run signoff/sgc_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-eco-scripts: signoff-top-eco
	$(MAKE) -k eco-own-checks eco-flat-timing eco-flat-clock eco-boundary-timing eco-top-view-ports eco-placed-cells \
	  selftest-bench-stimulus \
	  || echo "revision 1.1 (make signoff-eco-scripts)" >> $(SIGNOFF_MISSES)

# PLACED CELLS
# Each level's placed cells by the step that made them, counted as sign-off counts them; the top's report adds
# its slices. An ECO level is read against its base layout.
PLACED_CELLS = python3 flow/common/placed_cells.py

$(SLICE_DIR)/reports/placed_cells.rpt: $(SLICE_DIR)/6_final.def $(SLICE_DIR)/1_synth.v flow/common/placed_cells.py
	$(PLACED_CELLS) --def $< --synth $(SLICE_DIR)/1_synth.v --lefs $(CELL_LEFS) $(MACRO_LEFS) > $@.tmp
	mv $@.tmp $@ && cat $@

$(TOP_DIR)/reports/placed_cells.rpt: $(TOP_DIR)/6_final.def $(TOP_DIR)/1_synth.v $(SLICE_DIR)/reports/placed_cells.rpt \
  flow/common/placed_cells.py
	$(PLACED_CELLS) --def $< --synth $(TOP_DIR)/1_synth.v --lefs $(CELL_LEFS) $(TOP_MACRO_LEFS) \
	  --block $(SLICE) --block-report $(SLICE_DIR)/reports/placed_cells.rpt > $@.tmp
	mv $@.tmp $@ && cat $@

$(ECO_SLICE_DIR)/reports/placed_cells.rpt: $(ECO_SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.def $(SLICE_DIR)/1_synth.v \
  flow/common/placed_cells.py
	$(PLACED_CELLS) --def $< --synth $(SLICE_DIR)/1_synth.v --base-def $(SLICE_DIR)/6_final.def \
	  --eco-netlist $(ECO_SLICE_DIR)/eco_netlist.v --eco-changes $(ECO_SLICE_DIR)/reports/eco.changes.rpt \
	  --lefs $(CELL_LEFS) $(MACRO_LEFS) > $@.tmp
	mv $@.tmp $@ && cat $@

$(ECO_TOP_DIR)/reports/placed_cells.rpt: $(ECO_TOP_DIR)/6_final.def $(TOP_DIR)/6_final.def $(TOP_DIR)/1_synth.v \
  $(ECO_SLICE_DIR)/reports/placed_cells.rpt flow/common/placed_cells.py
	$(PLACED_CELLS) --def $< --synth $(TOP_DIR)/1_synth.v --base-def $(TOP_DIR)/6_final.def \
	  --eco-netlist $(ECO_TOP_DIR)/eco_netlist.v --eco-changes $(ECO_TOP_DIR)/reports/eco.changes.rpt \
	  --lefs $(CELL_LEFS) $(ECO_TOP_MACRO_LEFS) \
	  --block $(SLICE) --block-report $(ECO_SLICE_DIR)/reports/placed_cells.rpt > $@.tmp
	mv $@.tmp $@ && cat $@

placed-cells: $(SLICE_DIR)/reports/placed_cells.rpt $(TOP_DIR)/reports/placed_cells.rpt
eco-placed-cells: $(ECO_SLICE_DIR)/reports/placed_cells.rpt $(ECO_TOP_DIR)/reports/placed_cells.rpt
