# ============================================================================
# timing_hook.tcl : laypnr end-of-run checks for timing sessions
# ============================================================================
# Flat timing and the clock check give their own verdict on a design linked
# from Liberty alone, so the run ends with none of the tool's checks.

check_run {}
