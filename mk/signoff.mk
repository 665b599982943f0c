# WHOLE SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command on each level, slice first because the
# top's level check reads the slice's run, and then the project's own scripts on the final databases, each
# also run once on a broken copy of its input, where it must fail. The base revision comes first, then the
# ECO on its routed databases.
.PHONY: signoff signoff-slice signoff-top signoff-scripts signoff-slice-eco signoff-top-eco signoff-eco-scripts

# Flags for every whole run, such as --record or --release.
SIGNOFF_FLAGS ?=

signoff: signoff-scripts signoff-eco-scripts

signoff-slice: slice-gds slice-abstract slice-picture
	$(SIGNOFF) run signoff/sgc_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-slice top-gds top-picture
	$(SIGNOFF) run signoff/sgc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-scripts: signoff-top
	$(MAKE) own-checks top-flat-timing top-flat-clock top-boundary-hold checks-selftest \
	  TOP_SIGNOFF_TIMING=build/signoff/sgc_top SLICE_SIGNOFF_TIMING=build/signoff/sgc_slice

# The default goal builds the top as well.
all: top-gds top-picture

signoff-slice-eco: signoff-scripts eco-slice-gds eco-slice-abstract eco-pictures
	$(SIGNOFF) run signoff/sgc_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-eco: signoff-slice-eco eco-top-gds
	$(SIGNOFF) run signoff/sgc_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-eco-scripts: signoff-top-eco
	$(MAKE) eco-own-checks eco-flat-timing eco-flat-clock eco-boundary-hold
