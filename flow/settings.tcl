set top lanyard_ntb
set build build/flow
set platform $::env(FLOW_HOME)/platforms/asap7

# KIT
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set macro_lefs [lmap name $macro_masters { string cat $platform/lef/$name.lef }]

# The slow corner sets the units (ps, fF), so its cell libraries come before the macros' views.
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
foreach name $macro_masters {
  lappend slow_libs $platform/lib/NLDM/$name.lib
}

# The fast corner times hold. The macros have one view only, which serves both corners.
set fast_libs [string map {_SS_ _FF_} $slow_libs]

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use {DFFHQx4_ASAP7_75t_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

# OUTLINE
# Each release has its own outline file, chosen by OUTLINE, release 1.1's by default as in the Makefile.
set outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "1.1"}]
source flow/outline_$outline.tcl


# FLOORPLAN
set frozen_area 51046.0             ;# um2 of placed cells, taps and macros at RTL freeze
set placement_growth 0.05           ;# taps, port buffers and repair, from the last placed run
set aspect_ratio 1.3                ;# height over width
set core_margin 2.16                ;# die edge to core, room for the pins (8 rows)
set channel_least 5.0               ;# between the pin edges of a macro pair
set channel_most 7.0
set macro_halo 2.0                  ;# rows kept clear around macros
set macro_stack_gap 0.192           ;# between a tag macro and the data macro under it, four M4 tracks
set tap_distance 25.0               ;# the kit's tap rule
set row_least 14.0                  ;# shorter row pieces get no tap and are removed
set pin_step 0.15                   ;# along the west and east edges, M4 and M6 taking turns
set south_pin_step 0.48             ;# along the south edge, on M5

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set queue_m5_pitch 1.08             ;# M5 pairs over each stall queue regfile
set queue_m5_pairs 6
set queue_pin_clearance 2.16        ;# east column, from the pin edge to the first pair
set queue_m5_offset 0.82            ;# west column, from the outline, so the last pair stays as far from the pins
set m7_width 0.544                  ;# the widest M7 strap of the kit
set m7_spacing 0.544
set m7_pitch 10.8
set v6_cut_pitch 0.078              ;# the deck's V6 spacing, wider than pdngen's own

# PLACEMENT
set scan_chain_count 16
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.72
set reset_ports {rst_n reg_rst_n}
set port_buffer_cell BUFx4_ASAP7_75t_R

# SPARE CELLS
# A cluster stands at the centroid of the logic of each square of the pitch, so a new net from a
# spare runs up to about one pitch (centre to corner). At SS an INVx1 (6.4 ps/fF) on the signal
# wire of setRC.tcl (32.3 ohm/um, 0.173 fF/um) takes 1.11 ps/um plus 0.0028 ps/um2 (Elmore), so
# 28 um costs 33 ps, 5% of the 666.7 ps period. Its slew of about 85 ps stays far under the 320 ps
# limit, which it reaches near 125 um. A used spare flop takes its clock from a free-running leaf,
# which must lie within the pitch as well.
set spare_prefix spare_              ;# instance names of spare cells and their tie cells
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
set timing_modes {func bist shift}  ;# from the tree on, each mode at SS and FF
set macro_margin_modes {func bist}
set clock_estimate_layer M5         ;# clock wires are estimated as routed on M5
set macro_clock_buffer BUFx16f_ASAP7_75t_R
# Each cache and window memory takes its clock through a gate at the foot of its column (plan,
# Clocks). The wire from a gate to its pin is 84 um for a tag or window memory and 42 um for a data
# memory, so the leads spread by class and the tag and window memories get the least. The delay
# cells therefore set the least lead over the macro clock pins, which bounds the hold cells on
# every macro input, not the mean: on the placed layout of the first gated run (r16) the least lay
# about 20 ps under the mean, and a least of 30 ps at FF keeps the mean near release 1.1's 50 ps.
set memory_gate_place 1             ;# each memory's gate at the foot of its column, in line with its clock pin
set macro_clock_lead 30.0           ;# ps at FF, macro clock pins ahead of the flops that drive them, on global routes
set macro_lead_measure least        ;# the lead that the delay cells set: mean or least over the macro clock pins
set macro_clock_tolerance 8.0       ;# ps
# The clock trees take their buffers from the SLVT library, as release 1.1's tree builder chose on
# its own. On release 1.2's layout it took RVT buffers, and the flops' tree was two levels deeper
# and about 100 ps later, which the port paths pay for with the timing derate on the whole latency.
set clock_tree_library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120
set clock_delay_cell BUFx4f_ASAP7_75t_R
set clock_delay_most 16
set scan_link_delay_cell BUFx2_ASAP7_75t_R
set tap_reach 40.0                  ;# um, farthest tree buffer that the test clock mux is moved to
set hold_margin 12.0                ;# ps at FF, before the routed timing is known

# ROUTING
set route_layer_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set route_setup_margin 0.0          ;# ps
set route_setup_floor -30.0         ;# ps at SS on global routes, below which the run stops
set route_iterations 64
set antenna_margin 10               ;# percent
# Decap cells carry metal of their own, so the fill goes in ahead of detailed routing, the widest
# cells first.
# A gap between LVT or SLVT cells takes fill of their own flavour, so every flavour is listed.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO
# A port input's hold check launches from the register that the constraints take as the mean
# arrival, and the flow, the sign-off and the own checks each pick their own. On release 1.3's
# first candidate the own check read the fabric ATS inputs 4.2 ps worse than the flow (run r18),
# so the ECO repairs hold to 15.5 ps in the flow's timing, to keep 10 ps in every reading.
set eco_hold_margin 15.5            ;# ps at FF, on the extracted wires
set eco_setup_margin 15.0           ;# ps at SS, kept on the paths that hold repair lengthens, for the wires that it reroutes
