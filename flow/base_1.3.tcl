# RELEASE 1.3
# Spare cells for metal-only changes, and decap fill placed ahead of detailed routing, so that the
# router sees the decap cells' own metal.
set spare_cells 1
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set fill_before_route 1

# The clock trees take their buffers from the SLVT library, as release 1.1's tree builder chose on
# its own. On release 1.2's layout it took RVT buffers, and the flops' tree was two levels deeper
# and about 100 ps later, which the port paths pay for with the timing derate on the whole latency.
set clock_tree_library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120
