# hold repair by class
# Register-to-register paths are repaired to HOLD_SLACK_MARGIN, paths from
# input ports and to or from the macros to a margin of their own, since
# their sign-off slack strays further from the estimate. The kit's delay
# cells are allowed for this repair only, because one of them gives the
# delay of three or four buffers, and the platform bars them everywhere else.
proc port_or_macro_path {path_end} {
  foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    if {[get_property $pin is_port]} {
      return 1
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc repair_hold_by_class {register_margin port_margin} {
  set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  if {[llength $delay_cells] == 0} {
    utl::error FLW 940 "hold: the kit's delay cells are not loaded"
  }
  # A delay cell takes more setup slack than a buffer, so what it cannot
  # mend goes to a second round with buffers alone.
  foreach allowed {1 0} {
    if {$allowed} {
      unset_dont_use $delay_cells
    } else {
      set_dont_use $delay_cells
    }
    repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $register_margin -verbose

    # Endpoints are taken as pins first, since a path found before a repair
    # is stale after it.
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $port_margin \
        -group_path_count 1000000 -endpoint_path_count 1] {
      if {[port_or_macro_path $path_end]} {
        lappend pins [get_property $path_end endpoint]
      }
    }
    set setup_margin [expr {$::env(SETUP_SLACK_MARGIN) * 1e-12}]
    foreach pin $pins {
      rsz::repair_hold_pin $pin $setup_margin [expr {$port_margin * 1e-12}] 0 0.2 10
    }
    utl::info FLW 941 [format "hold: %s, %d port and macro endpoints repaired to %.1f ps, worst hold %.1f ps" \
      [expr {$allowed ? "delay cells and buffers" : "buffers"}] [llength $pins] $port_margin [sta::worst_slack -min]]
  }
}
