# MACRO MARGIN
# The specification keeps 30 ps of setup slack on every functional path into or out of a macro,
# and repair works to the clock alone, so the layout times those paths 30 ps short. Sign-off times
# them to the clock, and the project's own check reads the margin.
set macro_cells [get_cells -filter "ref_name =~ fake*" *]
set macro_path_limit [expr {[get_property [get_clocks clk] period] - 30.0}]
set_max_delay $macro_path_limit -from $macro_cells
set_max_delay $macro_path_limit -to $macro_cells
