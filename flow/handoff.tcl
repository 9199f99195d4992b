source flow/settings.tcl

set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUTPUT)

# LIBRARIES
# A timing model is written with its own corner's libraries alone: with both corners loaded, the
# fast model takes the slow clock-to-output, which hides hold misses at the top. The constraints
# are written with both corners, as the flow reads them, so that each port budget keeps the
# reference register that the flow's timing used.
switch $view {
  model {
    set corner $::env(HANDOFF_CORNER)
    set corner_libs [dict get [dict create SS $slow_libs FF $fast_libs] $corner]
    define_corners $corner
    foreach lib $corner_libs {
      read_liberty -corner $corner $lib
    }
  }
  sdc {
    define_corners slow fast
    foreach lib $slow_libs {
      read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
      read_liberty -corner fast $lib
    }
  }
  bist {
    foreach lib $slow_libs {
      read_liberty $lib
    }
  }
}

# The release's final layout and its extracted wires, release 1.3's by default.
set layout [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$build/final.odb"}]
set layout_spef [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : "$build/6_eco.spef"}]
read_db $layout

# VIEWS
# The routed wires are extracted once, and that one file serves both corners.
switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $output
  }
  model {
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    read_spef $layout_spef
    # The router's own settings for a model (HANDOFF_HOOK, named by the make include of the
    # programs) have it time the block as the sign-off timer does. A model session without them
    # fails rather than write another reading.
    source $::env(HANDOFF_HOOK)
    write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top $output
  }
  sdc {
    set ::clock_tree_built 1
    read_sdc constraints/$::env(HANDOFF_MODE).sdc
    read_spef $layout_spef
    write_sdc $output

    # write_sdc names the slow corner's library in set_driving_cell, which a session at the fast
    # corner alone does not have, so the name is taken out, as the constraints leave it.
    set file [open $output]
    set text [read $file]
    close $file
    regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
    set file [open $output w]
    puts -nonewline $file $text
    close $file
  }
  scan {
    source flow/handoff_scan.tcl
  }
  bist {
    source flow/handoff_bist.tcl
  }
  default {
    error "no hand-off view $view"
  }
}
