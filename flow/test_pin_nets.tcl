# Test pin nets before the first repair

# Release the case analysis on scan_en and test_mode for this session
# Their nets reach every scan flop and every clock gate, and the repair leaves a net alone while a constant holds it,
# so without this they would keep one driver for thousands of loads. Later stages read the constraints again.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
