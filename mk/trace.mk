# TRACE COMPARISON
# The cases of revision 1.0 in tests/cases run on the RTL and on the reference model, and the traces must
# be equal.
.PHONY: trace
trace:
	python3 tests/trace/run_trace.py --jobs $(THREADS) --build build/trace \
	  --sim-cmd '$(call SIM_RUN,{filelist},sgc_trace_tb)'
