source [file join $::env(DMAP_ROOT) flow gate_liberty.tcl]
source $::env(PLATFORM_TCL)
read_db $::env(HOLD_DB)

# one corner a session, as sign-off times it
set corner $::env(HOLD_CORNER)
switch $corner {
  fast {set libs $::env(FAST_LIB_FILES)}
  slow {set libs $::env(SLOW_LIB_FILES)}
  default {utl::error FLW 950 "HOLD_CORNER is fast or slow, not $corner"}
}
set work [file dirname [file normalize $::env(HOLD_OUT)]]
foreach lib [gate_liberty_copies $libs [file join $work liberty_$corner]] {
  read_liberty $lib
}
set block [ord::get_db_block]

set ::env(SIGNOFF_MODE) $::env(HOLD_MODE)
set ::clock_tree_built 1
source $::env(DMAP_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# parasitics: a SPEF where one is named, else the tree stage's estimate
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
  set parasitics [file tail $::env(HOLD_SPEF)]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# clock net at a register's or macro's clock pin
proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      return [$net getName]
    }
  }
  return ""
}

proc db_inst {pin} {
  sta::sta_to_db_inst [$pin instance]
}

# Classes: shift within one leaf, shift across leaves, functional register to
# register, input ports, output ports, macro pins (either end on a macro).
proc path_class {path_end} {
  set end [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} {
    return input
  }
  if {[get_property $end is_port]} {
    return output
  }
  set end_inst [db_inst $end]
  set start_inst [db_inst $start]
  if {[[$end_inst getMaster] isBlock] || [[$start_inst getMaster] isBlock]} {
    return macro
  }
  if {[get_name [$end port]] eq "SI"} {
    return [expr {[clock_net $end_inst] eq [clock_net $start_inst] ? "shift_leaf" : "shift_across"}]
  }
  return functional
}

proc hold_buffers {path_end} {
  set count 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
      incr count
    }
  }
  return $count
}

set out [open $::env(HOLD_OUT) w]
puts $out "# written by scripts/hold_slack.tcl: [file tail $::env(HOLD_DB)], $corner corner, $::env(HOLD_MODE) mode, parasitics $parasitics"
puts $out "endpoint\tstartpoint\tclass\tslack_ps\tskew_ps\thold_buffers"
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set slack [get_property $path_end slack]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  # capture clock arrival minus launch clock arrival (or the input's arrival)
  set launch [get_property [lindex [get_property $path_end points] 0] arrival]
  set capture [$path_end target_clk_path]
  set skew [expr {$capture eq "NULL" ? 0.0 : [sta::time_sta_ui [$capture arrival]] - $launch}]
  puts $out [join [list [get_full_name [get_property $path_end endpoint]] \
    [get_full_name [get_property $path_end startpoint]] [path_class $path_end] \
    [format %.2f $slack] [format %.2f $skew] \
    [hold_buffers $path_end]] \t]
  incr count
}
close $out
puts "hold slack: $count endpoints written to $::env(HOLD_OUT) ($corner, $::env(HOLD_MODE), $parasitics)"
