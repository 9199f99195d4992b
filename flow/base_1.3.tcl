# RELEASE 1.3
# Spare cells for metal-only changes, and decap fill placed ahead of detailed routing, so that the
# router sees the decap cells' own metal.
set spare_cells 1
# A gap between LVT or SLVT cells takes fill of their own flavour, so every flavour is listed.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set fill_before_route 1

# SPARE CELLS
# A cluster stands at the centroid of the logic of each square of the pitch, so a new net from a
# spare runs up to about one pitch (centre to corner). At SS an INVx1 (6.4 ps/fF) on the signal
# wire of setRC.tcl (32.3 ohm/um, 0.173 fF/um) takes 1.11 ps/um plus 0.0028 ps/um2 (Elmore), so
# 28 um costs 33 ps, 5% of the 666.7 ps period. Its slew of about 85 ps stays far under the 320 ps
# limit, which it reaches near 125 um. A used spare flop takes its clock from a free-running leaf,
# which must lie within the pitch as well.
set spare_pitch 28.0                ;# um
set spare_bin_least 50              ;# logic cells, a square with fewer is served by its neighbours
set spare_tie_cell TIELOx1_ASAP7_75t_R  ;# one for each spare cell, on all its inputs

# Cells of one cluster, 30 in all. They cover two register field bits (a flop, two AO22 as the
# mux, an INV and a NAND2 or NOR2 each), a changed pipeline condition (a flop and a few gates), an
# inverted or gated enable, a counter's increment condition (AOI or OAI and XOR2), a buffer and the
# hold buffers that a flop on another leaf than its data needs.
set spare_cluster {
  SDFHx1_ASAP7_75t_R   3
  AO22x1_ASAP7_75t_R   4
  INVx1_ASAP7_75t_R    4
  NAND2x1_ASAP7_75t_R  3
  NOR2x1_ASAP7_75t_R   3
  AOI21x1_ASAP7_75t_R  2
  OAI21x1_ASAP7_75t_R  2
  AOI22x1_ASAP7_75t_R  1
  OAI22x1_ASAP7_75t_R  1
  XOR2x2_ASAP7_75t_R   2
  BUFx4_ASAP7_75t_R    1
  HB1xp67_ASAP7_75t_R  2
  HB3xp67_ASAP7_75t_R  2
}

# CLOCK TREE
# The clock trees take their buffers from the SLVT library, as release 1.1's tree builder chose on
# its own. On release 1.2's layout it took RVT buffers, and the flops' tree was two levels deeper
# and about 100 ps later, which the port paths pay for with the timing derate on the whole latency.
set clock_tree_library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120
