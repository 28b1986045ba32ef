# Worst load slew of every signal net of 8 loads and more, slow corner, on a
# routed database's extraction and on the placement estimate of the same
# netlist, one line a net (SLEW_OUT, tab-separated), then a summary by fanout.
source [file join $::env(DMAP_ROOT) flow gate_liberty.tcl]
source $::env(PLATFORM_TCL)
read_db $::env(SLEW_DB)
set work [file dirname [file normalize $::env(SLEW_OUT)]]
foreach lib [gate_liberty_copies $::env(SLOW_LIB_FILES) [file join $work liberty_slow]] {
  read_liberty $lib
}
set ::clock_tree_built 1
source $::env(DMAP_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads >= 8} {
    lappend nets [list [$net getName] $loads]
  }
}
if {[llength $nets] == 0} {
  utl::error FLW 960 "slew compare: no net of 8 loads or more in [file tail $::env(SLEW_DB)]"
}

proc worst_load_slews {nets} {
  set result {}
  foreach item $nets {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [lindex $item 0]]] {
      if {[get_property $pin direction] eq "input"} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    dict set result [lindex $item 0] $worst
  }
  return $result
}

read_spef $::env(SLEW_SPEF)
set routed [worst_load_slews $nets]
estimate_parasitics -placement
set estimate [worst_load_slews $nets]

set out [open $::env(SLEW_OUT) w]
puts $out "# written by scripts/slew_compare.tcl: [file tail $::env(SLEW_DB)] with [file tail $::env(SLEW_SPEF)] against the placement estimate, slow corner"
puts $out "net\tloads\trouted_ps\testimate_ps"
set bins {8 16 24 32 48 64 100000}
set stats {}
foreach item $nets {
  lassign $item name loads
  set r [dict get $routed $name]
  set e [dict get $estimate $name]
  puts $out [format "%s\t%d\t%.1f\t%.1f" $name $loads $r $e]
  for {set i 0} {$i < [llength $bins] - 1} {incr i} {
    if {$loads >= [lindex $bins $i] && $loads < [lindex $bins [expr {$i + 1}]]} {
      dict lappend stats $i [list [expr {$r / max($e, 1.0)}] $r]
    }
  }
}
close $out
puts "loads      nets  routed/estimate median  95%   max   worst routed ps"
foreach i [lsort -integer [dict keys $stats]] {
  set ratios [lsort -real [lmap item [dict get $stats $i] {lindex $item 0}]]
  set worst [tcl::mathfunc::max {*}[lmap item [dict get $stats $i] {lindex $item 1}]]
  set n [llength $ratios]
  set hi [lindex $bins [expr {$i + 1}]]
  puts [format "%-9s %5d  %21.2f %5.2f %5.2f %10.1f" "[lindex $bins $i]-[expr {$hi == 100000 ? {} : $hi - 1}]" $n \
    [lindex $ratios [expr {$n / 2}]] [lindex $ratios [expr {int($n * 0.95)}]] [lindex $ratios end] $worst]
}
