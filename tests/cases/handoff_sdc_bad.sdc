# Functional constraints written for an older netlist: two host ports carry their earlier names, and
# reg_clk is never created, so the register port's flops are left without a clock.
create_clock -name clk -period 666.7000 [get_ports {clk}]
set_clock_uncertainty -setup 20.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_case_analysis 0 [get_ports {mbist_mode}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]
set_input_delay 270.0000 -clock [get_clocks {clk}] -max [get_ports {host_rx_valid_i}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {host_rx_valid_i}]
set_output_delay 270.0000 -clock [get_clocks {clk}] -max [get_ports {host_tx_valid_o}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {host_tx_valid_o}]
