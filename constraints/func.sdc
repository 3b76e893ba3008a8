# ==============================================================================
# func.sdc : functional mode, read ahead of caulk_zf.sdc
# ==============================================================================

set czf_mode func

# Functional mode holds the reset bypass off, so resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Functional mode holds the scan multiplexers on their data inputs.
set_case_analysis 0 [get_ports scan_en]
