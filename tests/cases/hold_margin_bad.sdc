source constraints/common.sdc

set_case_analysis 0 [get_ports mbist_mode]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# A hold uncertainty of 30 ps on clk takes every path under the 10 ps margin.
set_clock_uncertainty -hold 30 [get_clocks clk]
