# Scan controls

# Both scan controls are static in each mode: low in func, high in shift.
set test_level [expr {$sdc_mode eq "shift" ? 1 : 0}]
# scan_en opens the clock gates' test enables, and later selects the scan path
set_case_analysis $test_level [get_ports scan_en]
# test_mode bypasses the reset synchronizers
set_case_analysis $test_level [get_ports test_mode]
