source constraints/common.sdc

# MODE
# Synthesis and placement time functional and memory test paths together, with the scan straps
# off. From the clock tree on, the layout times each sign-off mode on its own.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# TEST STRAPS
# mbist_mode changes only while rst_n is low, for at least 8 clk cycles, so four periods bound it.
set_max_delay -ignore_clock_latency -from [get_ports mbist_mode] [expr {4 * $clk_period}]
set_false_path -hold -from [get_ports mbist_mode]

source constraints/macro_margin.sdc
