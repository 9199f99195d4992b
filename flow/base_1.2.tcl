# RELEASE 1.2
# No spare cells, and plain fillers placed after detailed routing.
set spare_cells 0
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set fill_before_route 0
set clock_tree_library ""          ;# the tree builder picks its cells
