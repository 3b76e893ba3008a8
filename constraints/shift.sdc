# ==============================================================================
# shift.sdc : scan shift mode, read ahead of caulk_zf.sdc
# ==============================================================================

set czf_mode shift

# Shift mode takes every asynchronous clear straight from the reset pins.
set_case_analysis 1 [get_ports test_mode]

# Shift mode holds the scan multiplexers on their scan inputs.
set_case_analysis 1 [get_ports scan_en]
