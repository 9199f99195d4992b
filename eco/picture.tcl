source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The supply grid would cover the cells, so this session drops it.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# CHANGED NETS
# Only the nets that the change routed keep their wires in this session, so they stand out over
# the cells and macros.
set changed {}
set names [open $::env(ECO_NETS)]
foreach line [split [read $names] "\n"] {
  if {[llength $line]} {
    lappend changed [lindex $line 0]
  }
}
close $names
foreach net [$block getNets] {
  if {[$net getName] ni $changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -resolution 0.2 $::env(LAYOUT_PICTURE)

# A second picture closes in on the new nets' cells, with a margin of 10 um.
set box {1e9 1e9 -1e9 -1e9}
foreach name $changed {
  if {![string match eco_* $name]} {
    continue
  }
  foreach iterm [[$block findNet $name] getITerms] {
    set cell_box [[$iterm getInst] getBBox]
    set box [list [expr {min([lindex $box 0], [$cell_box xMin] / 1000.0 - 10)}] [expr {min([lindex $box 1], [$cell_box yMin] / 1000.0 - 10)}] \
      [expr {max([lindex $box 2], [$cell_box xMax] / 1000.0 + 10)}] [expr {max([lindex $box 3], [$cell_box yMax] / 1000.0 + 10)}]]
  }
}
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Layers/M1" visible false
save_image -area $box -resolution 0.05 $::env(LAYOUT_DETAIL)
