# SCAN CONTROLS
# The flow leaves scan_en and test_mode free, so that their nets are buffered and the scan
# paths get hold repair. The sign-off modes hold them by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
