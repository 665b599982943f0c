from .sgc_model import Case, SgcModel, Trace, flow_hash, read_case, read_trace, run_case, write_case
