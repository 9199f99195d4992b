# TIMING SCENES
# From the clock tree on, each stage times the sign-off's own modes at both corners. The functional
# scenes keep the names slow and fast. The macro margin joins the modes that run at speed.
proc read_timing_libraries {} {
  set read {}
  foreach lib [concat $::slow_libs $::fast_libs] {
    if {$lib ni $read} {
      read_liberty $lib
      lappend read $lib
    }
  }
}

proc read_timing_constraints {} {
  foreach mode $::timing_modes {
    read_sdc -mode $mode constraints/$mode.sdc
    if {$mode in $::macro_margin_modes} {
      read_sdc -mode $mode constraints/macro_margin.sdc
    }
  }
  set_mode func
}

proc define_timing_scenes {} {
  foreach mode $::timing_modes {
    foreach corner {slow fast} {
      set libs [expr {$corner eq "slow" ? $::slow_libs : $::fast_libs}]
      define_scene [timing_scene $mode $corner] -mode $mode -liberty $libs
    }
  }
  set_mode func
}

proc timing_scene {mode corner} {
  expr {$mode eq "func" ? $corner : "${mode}_$corner"}
}

proc timing_scenes {} {
  set scenes {}
  foreach mode $::timing_modes {
    lappend scenes [timing_scene $mode slow] [timing_scene $mode fast]
  }
  return $scenes
}

# Worst slack over every scene, on one side.
proc worst_scene_slack {side} {
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  tcl::mathfunc::min {*}[lmap mode $::timing_modes {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene [timing_scene $mode $corner]] $side]
  }]
}
