set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_first {items x y} {
  set ordered {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend ordered [lindex $item 0]
    set x [lindex $item 1]
    set y [lindex $item 2]
  }
  return [list $ordered $x $y]
}

# Scan flops in the order of a depth-first walk of the built clock tree:
# the flops of one leaf together, then the branches below it. Neighbours on
# a chain then share a leaf or a nearby branch, so their clock skew is small.
proc tree_order {net x y} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend flops [list $inst {*}[centre $inst]]
    } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend branches [list [$output getNet] {*}[centre $inst]]
        }
      }
    }
  }
  lassign [nearest_first $flops $x $y] order x y
  set branches [lmap item $branches {list [lindex $item 0] [branch_arrival [lindex $item 0]]}]
  foreach item [lsort -real -decreasing -index 1 $branches] {
    lassign [tree_order [lindex $item 0] $x $y] below x y
    lappend order {*}$below
  }
  return [list $order $x $y]
}

# Branches of one net are walked from the latest clock to the earliest, so
# that a chain crossing from one branch to the next is captured no later
# than it was launched, and that shift path needs no hold buffer.
proc branch_arrival {net} {
  set driver [$net getFirstOutput]
  set name [string cat [[$driver getInst] getName] / [[$driver getMTerm] getName]]
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners fast]} {
      return [dict get $corners fast]
    }
  }
  utl::error FLW 933 "scan: no clock arrival at the fast corner on $name"
}

set scan_flops [lmap inst [$block getInsts] {
  expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
sta::worst_slack_cmd max
set core [$block getCoreArea]
lassign [tree_order [[$block findBTerm core_clk] getNet] [$core xMin] [$core yMin]] core_order
lassign [tree_order [[$block findBTerm cfg_clk] getNet] [$core xMin] [$core yMin]] cfg_order
set reached [llength [lsort -unique [concat $core_order $cfg_order]]]
if {$reached != [llength $scan_flops] || $reached != [llength $core_order] + [llength $cfg_order]} {
  utl::error FLW 930 "scan: the clock trees reach $reached of [llength $scan_flops] scan flops once"
}

# chain ends as the stitch after placement left them: the net into the first
# scan input, and the pin that the last scan output drives (the port or its
# buffer)
set chain_count 16
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set tail [[$driver getInst] findITerm A]
  } else {
    set tail $port
  }
  lappend tails $tail
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  lappend heads $net
}

# unstitch, and remove what only served the old order
foreach inst $scan_flops {
  [$inst findITerm SI] disconnect
}
foreach tail $tails {
  $tail disconnect
}
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1
        && [$net getSigType] ne "CLOCK" && $net ni $heads} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
}
foreach inst $scan_flops {
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# fifteen core_clk chains and one on cfg_clk, cut from the tree order
set chains {}
set total [llength $core_order]
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  lappend chains [lrange $core_order [expr {$chain * $total / ($chain_count - 1)}] \
    [expr {($chain + 1) * $total / ($chain_count - 1) - 1}]]
}
lappend chains $cfg_order

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# written by flow/scan_order.tcl after the clock tree; SDFH has only QN, so every stage inverts"
set chain 0
foreach flops $chains {
  set net [lindex $heads $chain]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  set tail [lindex $tails $chain]
  if {[string match *u_sync* [[lindex $flops end] getName]]} {
    utl::error FLW 931 "scan chain $chain ends on the synchronizer [[lindex $flops end] getName]"
  }
  $tail connect $net
  puts $listing "chain $chain [llength $flops]"
  foreach inst $flops {
    puts $listing "  [$inst getName]"
  }
  incr chain
}
close $listing
utl::info FLW 932 "scan: chains restitched in clock-tree order, lengths [lmap flops $chains {llength $flops}], $removed buffers of the old order removed"
