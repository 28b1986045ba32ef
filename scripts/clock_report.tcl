source $::env(PLATFORM_TCL)
read_db $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
switch $corner {
  slow {set libs $::env(SLOW_LIB_FILES)}
  fast {set libs $::env(FAST_LIB_FILES)}
  typical {set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]}
  default {utl::error FLW 940 "CLOCK_CORNER is slow, typical or fast, not $corner"}
}
if {$corner eq "typical"} {
  # the platform lists the typical Liberty for its primary threshold only
  set libs [lsort -unique [concat {*}[lmap lib $libs {
    expr {[string match *_TT_* $lib] ? [lmap vt {L R SL} {
      string map [list _LVT_ _${vt}VT_ _RVT_ _${vt}VT_ _SLVT_ _${vt}VT_] $lib
    }] : [list $lib]}
  }]]]
}
foreach lib $libs {
  read_liberty $lib
}
set block [ord::get_db_block]
set failures 0

set ::env(SIGNOFF_MODE) func
source $::env(DMAP_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set spef [file rootname $::env(CLOCK_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics [file tail $spef]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock report: [file tail $::env(CLOCK_DB)], $corner corner, func mode, parasitics $parasitics"

# clock arrival at a sink pin, midway between early and late
proc arrival {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [expr {[$path arrival] - [[$path start_path] arrival]}]
  }
  return [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

proc summary {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  format "%d sinks, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" [llength $values] \
    $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]
}

# sinks by kind: registers, macro clock pins and clock gates
set slew_limit 60.0
foreach clock_name {core_clk cfg_clk} {
  set kinds {registers {} macros {} gates {}}
  set slews {}
  set missing 0
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock_name] < 0} {
      continue
    }
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} {
      continue
    }
    set master [$cell name]
    set port [get_name [$pin port]]
    if {[string match ICG* $master] && $port eq "CLK"} {
      set kind gates
    } elseif {[string match fake* $master] && $port in {clk rclk wclk}} {
      set kind macros
    } elseif {[regexp {^(SDF|DFF|ASYNC)} $master] && $port eq "CLK"} {
      set kind registers
    } else {
      continue
    }
    set value [arrival $pin rise]
    if {$value eq ""} {
      incr missing
      continue
    }
    dict lappend kinds $kind $value
    if {$kind ne "gates"} {
      lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
  foreach kind {registers macros gates} {
    puts "$clock_name $kind: [summary [dict get $kinds $kind]]"
  }
  set all [concat [dict get $kinds registers] [dict get $kinds macros]]
  puts "$clock_name registers and macros: [summary $all]"
  if {$missing > 0} {
    puts "FAIL $clock_name: $missing sink pins without a clock arrival"
    incr failures
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over [llength [lmap item $slews {expr {[lindex $item 0] > $slew_limit ? 1 : [continue]}}]]
  puts [format "%s clock-pin slew: worst %.1f ps at %s, %d of %d pins over %.0f ps" $clock_name \
    {*}[lindex $slews 0] $over [llength $slews] $slew_limit]
}

# paths between the two clocks
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  set slacks {}
  foreach side {max min} {
    set path_end [lindex [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay $side -group_path_count 1] 0]
    lappend slacks [expr {$path_end eq "" ? "none" : [format "%.1f ps" [get_property $path_end slack]]}]
  }
  puts "$launch to $capture: worst setup [lindex $slacks 0], worst hold [lindex $slacks 1]"
}

# clock network cells
set clock_cells {}
foreach inst [$block getInsts] {
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  dict incr clock_cells [[$inst getMaster] getName]
}
dict for {master count} $clock_cells {
  puts "clock cell $master: $count"
}

# Hold buffers by what they finally drive, through any buffers after them:
# the scan input of the next flop on a chain, a macro input or any other data
# pin; those whose data comes from an input port, through buffers only, count
# as input ports.
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc hold_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend sinks {*}[hold_sinks [output_net $inst]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc from_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set classes {scan 0 input 0 macro 0 functional 0}
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_count
  dict incr hold_masters [[$inst getMaster] getName]
  set kind functional
  if {[from_port [[$inst findITerm A] getNet]]} {
    set kind input
  } else {
    foreach sink [hold_sinks [output_net $inst]] {
      if {[[[$sink getInst] getMaster] isBlock]} {
        set kind macro
      } elseif {[[$sink getMTerm] getName] eq "SI" && $kind ne "macro"} {
        set kind scan
      }
    }
  }
  dict incr classes $kind
}
puts [format "hold buffers: %d, scan shift (Q to SI) %d, input ports %d, macro inputs %d, other functional %d" \
  $hold_count [dict get $classes scan] [dict get $classes input] [dict get $classes macro] [dict get $classes functional]]
puts "hold buffer cells: $hold_masters"
exit $failures
