read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {passed check text} {
  if {!$passed} {
    incr ::failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $check: $text"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc ratio {box} {
  return [expr {double([$box xMax] - [$box xMin]) / ([$box yMax] - [$box yMin])}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  set aspect [ratio $box]
  verdict [expr {abs($aspect - 1.5) <= 0.015}] "outline $name" [format "%.2f x %.2f um, %.3f:1" \
    [microns [expr {[$box xMax] - [$box xMin]}]] [microns [expr {[$box yMax] - [$box yMin]}]] $aspect]
}

# outline fixed at RTL freeze
foreach {name box variable} [list die $die DIE_AREA core $core CORE_AREA] {
  set frozen [lmap value $::env($variable) {expr {round($value * $dbu)}}]
  set actual [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  verdict [expr {$actual eq $frozen}] "outline frozen $name" \
    [format "%s um, %s um at freeze" [lmap value $actual {microns $value}] $::env($variable)]
}

# utilization at floorplan, macros and taps included. It was 54% at RTL
# freeze, when the outline was fixed; RTL changes after the freeze raise it
# on that outline, and above 60% the placer's density target of 62% leaves
# no room for the tree and repair.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
verdict [expr {$utilization >= 52.0 && $utilization <= 60.0}] "utilization" \
  [format "%.1f%% at floorplan, 54%% at freeze, at most 60%%" $utilization]

# routing layers
set top_layer [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "unset"}]
verdict [expr {$top_layer eq "M7"}] "routing layers" "MAX_ROUTING_LAYER is $top_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        if {[$bterm getSigType] ni {POWER GROUND}} {
          lappend high_pins [$bterm getName]
        }
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] "signal pins" \
  [expr {[llength $high_pins] ? "above M7: [lrange $high_pins 0 4]" : "all on M7 or below"}]

# macros by kind, in index order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name
        && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set record_buffers [macros_of fakeram_256x128]
set banks [macros_of fakeregfile_64x64]
verdict [expr {[llength $record_buffers] == 4 && [llength $banks] == 4}] "macro count" \
  "[llength $record_buffers] record buffers, [llength $banks] counter banks"

# halos and the cells kept out of them
foreach inst [concat $record_buffers $banks] {
  set halo [$inst getHalo]
  set box [$inst getBBox]
  if {$halo eq "NULL"} {
    verdict 0 "halo [$inst getName]" "none"
    continue
  }
  set smallest [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  set intruders 0
  set left [expr {[$box xMin] - [$halo xMin]}]
  set bottom [expr {[$box yMin] - [$halo yMin]}]
  set right [expr {[$box xMax] + [$halo xMax]}]
  set top [expr {[$box yMax] + [$halo yMax]}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $left && [$cell_box xMin] < $right
        && [$cell_box yMax] > $bottom && [$cell_box yMin] < $top} {
      incr intruders
    }
  }
  verdict [expr {$smallest >= 1.0 * $dbu && $intruders == 0}] "halo [$inst getName]" \
    [format "%.2f um, %d cells inside" [microns $smallest] $intruders]
}

# The pins of a macro are on the left edge of its master, so R0 puts them
# west and MY east. A facing pair is MY then R0, and upright is R0 or MY.
set core_top [$core yMax]
foreach {west east} $record_buffers {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
  set orientations "[$west getOrient] [$east getOrient]"
  set facing [expr {$orientations eq "MY R0"}]
  verdict [expr {$facing && $channel >= 8.0 && $channel <= 12.0}] \
    "record pair [$west getName] [$east getName]" \
    [format "orientations %s, pin channel %.2f um" $orientations $channel]
  set blocked 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area xMin] >= [$west_box xMax] && [$area xMax] <= [$east_box xMin]
        && [$area yMax] - [$area yMin] >= ([$west_box yMax] - [$west_box yMin]) / 2} {
      set blocked 1
    }
  }
  verdict $blocked "channel [$west getName] [$east getName]" \
    [expr {$blocked ? "soft blockage present" : "no soft blockage"}]
}
foreach inst $record_buffers {
  set box [$inst getBBox]
  set gap [microns [expr {$core_top - [$box yMax]}]]
  verdict [expr {[$inst getOrient] in {R0 MY} && $gap >= 0 && $gap <= 0.1}] \
    "record buffer [$inst getName]" [format "%s, %.3f um below the north edge" [$inst getOrient] $gap]
}
set first_box [[lindex $record_buffers 0] getBBox]
set corner_gap [microns [expr {[$first_box xMin] - [$core xMin]}]]
verdict [expr {$corner_gap >= 0 && $corner_gap <= 1.0}] "north-west corner" \
  [format "first record buffer %.2f um from the west edge" $corner_gap]
set record_east [[[lindex $record_buffers end] getBBox] xMax]
foreach inst $banks {
  set box [$inst getBBox]
  set gap [microns [expr {$core_top - [$box yMax]}]]
  verdict [expr {[$inst getOrient] in {R0 MY} && [$box xMin] >= $record_east && $gap >= 0 && $gap <= 1.0}] \
    "counter bank [$inst getName]" \
    [format "%s, %.1f um east of the record buffers, %.3f um below the north edge" \
      [$inst getOrient] [microns [expr {[$box xMin] - $record_east}]] $gap]
}

# pins: side and position of each port
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return {none 0 0}
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die [[ord::get_db_block] getDieArea]
  set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
    [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  return [list $side $x $y]
}
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
proc bus_bits {name} {
  set bits {}
  foreach port [ports "$name\\\[*\\\]"] {
    regexp {\[(\d+)\]$} $port -> bit
    lappend bits [list $bit $port]
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}
proc check_side {group pattern side} {
  set wrong {}
  foreach port [ports $pattern] {
    if {[lindex [pin_place $port] 0] ne $side} {
      lappend wrong $port
    }
  }
  verdict [expr {[llength $wrong] == 0}] "pins $group" \
    [expr {[llength $wrong] ? "not on the $side edge: [lrange $wrong 0 4]" : "[llength [ports $pattern]] on the $side edge"}]
}
# position along the edge: y for east and west, x for south
proc along {port} {
  lassign [pin_place $port] side x y
  return [expr {$side in {west east} ? $y : $x}]
}
proc check_order {group ports} {
  set previous ""
  set wrong {}
  foreach port $ports {
    if {$previous ne "" && [along $port] <= [along $previous]} {
      lappend wrong $port
    }
    set previous $port
  }
  verdict [expr {[llength $wrong] == 0}] "pin order $group" \
    [expr {[llength $wrong] ? "out of order at [lrange $wrong 0 4]" : "[llength $ports] pins in bit order"}]
}

check_side detector det_* west
check_side "llr bus" llr_* east
check_side feedback hd_* east
check_side axi4-lite axi_* south
check_side scan scan_* south
foreach port {core_clk cfg_clk core_rst_n cfg_rst_n} {
  check_side $port $port south
}
check_order det_data [bus_bits det_data]
check_order llr_data [bus_bits llr_data]

set macro_bottom [$core yMax]
foreach inst [concat $record_buffers $banks] {
  set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
}
set highest 0
foreach port [ports det_*] {
  set highest [expr {max($highest, [along $port])}]
}
verdict [expr {$highest < $macro_bottom}] "pins detector height" \
  [format "highest at %.1f um, macros from %.1f um" [microns $highest] [microns $macro_bottom]]

set llr_top 0
set llr_places {}
foreach port [ports llr_*] {
  set llr_top [expr {max($llr_top, [along $port])}]
  lappend llr_places [list [along $port] $port]
}
set feedback_bottom [$die yMax]
foreach port [ports hd_*] {
  set feedback_bottom [expr {min($feedback_bottom, [along $port])}]
}
verdict [expr {$feedback_bottom > $llr_top}] "pins feedback at the north end" \
  [format "lowest hd pin %.1f um, highest llr pin %.1f um" [microns $feedback_bottom] [microns $llr_top]]
set rank [lsearch -exact [lmap entry [lsort -integer -index 0 $llr_places] {lindex $entry 1}] llr_credit]
set share [expr {double($rank) / max(1, [llength $llr_places] - 1)}]
verdict [expr {abs($share - 0.5) <= 0.05}] "pin llr_credit" \
  [format "at %.0f%% of the llr pins from the south" [expr {100 * $share}]]

set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set die_width [expr {[$die xMax] - [$die xMin]}]
foreach {group pattern low high} [list axi4-lite axi_* 0 0.5 scan scan_* 0.5 1 \
    clocks *_clk 0.4 0.6 resets *_rst_n 0.4 0.6] {
  set wrong {}
  foreach port [ports $pattern] {
    set share [expr {double([along $port] - [$die xMin]) / $die_width}]
    if {$share < $low || $share > $high} {
      lappend wrong $port
    }
  }
  verdict [expr {[llength $wrong] == 0}] "pins $group span" \
    [expr {[llength $wrong] ? "outside $low to $high of the south edge: [lrange $wrong 0 4]" : "within $low to $high of the south edge"}]
}

# scan: every flop but the reset synchronizers' is a scan flop
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master_name] && ![string match DFFASRHQN* $master_name]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $plain] == 0}] "scan flops" \
  [expr {[llength $plain] ? "[llength $plain] plain flops, first [lrange $plain 0 4]" : "[llength $scan_flops] scan flops, no plain flop"}]

# loads of a net, looking through buffers that repair may have added
proc loads_of {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_of [$output getNet]]
        }
      }
    } else {
      lappend loads [list [[$iterm getMTerm] getName] $inst]
    }
  }
  return $loads
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : ""}]
        foreach candidate [$inst getITerms] {
          if {[$candidate isInputSignal] && ($input eq "" || [[$candidate getMTerm] getName] eq $input)} {
            set next [$candidate getNet]
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set chained 0
set core_lengths {}
set cfg_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict 0 "scan chain $chain" "no scan_in\[$chain\] port or net"
    continue
  }
  set net [$port getNet]
  set flops {}
  set ending ""
  while {[llength $flops] <= [llength $scan_flops]} {
    set next {}
    foreach load [loads_of $net] {
      lassign $load pin object
      if {$pin eq "SI"} {
        lappend next $object
      } elseif {$pin eq "port" && $object eq "scan_out\[$chain\]"} {
        set ending $object
      }
    }
    if {[llength $next] != 1} {
      break
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set problems {}
  if {[llength $flops] == 0} {
    lappend problems "no flops"
  }
  if {$ending eq ""} {
    lappend problems "does not reach scan_out\[$chain\]"
  }
  set roots [lsort -unique [lmap inst $flops {clock_root [[$inst findITerm CLK] getNet]}]]
  if {[llength $roots] != 1} {
    lappend problems "clocks [join $roots {, }]"
  }
  if {[llength $flops] && [string match *u_sync* [[lindex $flops end] getName]]} {
    lappend problems "ends on a synchronizer"
  }
  incr chained [llength $flops]
  switch -- [lindex $roots 0] {
    core_clk { lappend core_lengths [llength $flops] }
    cfg_clk { lappend cfg_lengths [llength $flops] }
  }
  verdict [expr {[llength $problems] == 0}] "scan chain $chain" \
    [expr {[llength $problems] ? [join $problems ", "] : "[llength $flops] flops on [lindex $roots 0]"}]
}
set balanced [expr {[llength $core_lengths] == 15 && [llength $cfg_lengths] == 1
  && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}]
verdict $balanced "scan balance" \
  "[llength $core_lengths] chains on core_clk of $core_lengths flops, [llength $cfg_lengths] on cfg_clk"
# Spare flops (specification, "Spare cells") join the chains at the tree
# stage, so before it they are counted apart; every other scan flop is on
# a chain.
set spare_flops [lmap inst $scan_flops {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
set spares_chained 0
foreach inst $spare_flops {
  set net [[$inst findITerm SI] getNet]
  if {$net ne "NULL" && ![string match spare_*_lo [$net getName]]} {
    incr spares_chained
  }
}
set design_flops [expr {[llength $scan_flops] - [llength $spare_flops]}]
verdict [expr {$chained - $spares_chained == $design_flops}] "scan coverage" \
  "[expr {$chained - $spares_chained}] of $design_flops scan flops on the chains; spare flops: $spares_chained of [llength $spare_flops] on the chains, the rest join at the tree stage"

exit [expr {$failures > 0}]
