source flow/akepa.func.sdc

# scan_en and test_mode stay free in the flow, so that their nets are buffered like any other
# and the shift paths get hold repair; sign-off holds them in each mode
unset_case_analysis [get_ports {scan_en test_mode}]
