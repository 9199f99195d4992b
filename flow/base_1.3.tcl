# RELEASE 1.3
# Spare cells for metal-only changes, and decap fill placed ahead of detailed routing, so that the
# router sees the decap cells' own metal.
set spare_cells 1
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set fill_before_route 1
