
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
source $::env(DMAP_FLOW)/macro_clock.tcl
source $::env(DMAP_FLOW)/scan_order.tcl

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(DMAP_SDC)
estimate_parasitics -placement

# A leaf net whose registers lie far apart gives the far ones a slow clock
# edge. The half of its sinks farthest from the driver moves to a buffer of
# its own at their centre.
set clock_slew_limit 60
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 4} {
    continue
  }
  # leaf nets only, since splitting a trunk net would move whole subtrees
  set trunk 0
  foreach iterm $sinks {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set trunk 1
    }
  }
  if {$trunk} {
    continue
  }
  set worst 0.0
  foreach iterm $sinks {
    set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
  }
  if {$worst > $clock_slew_limit} {
    lappend split_nets [list $net $driver $sinks $worst]
  }
}
set count 0
foreach entry $split_nets {
  lassign $entry net driver sinks worst
  lassign [$driver getAvgXY] found driver_x driver_y
  set by_distance {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
  }
  set far [lrange [lsort -real -index 0 $by_distance] [expr {[llength $by_distance] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach item $far {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  set name "clkbuf_split_$count"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set far_net [odb::dbNet_create $block "${name}_net"]
  $far_net setSigType CLOCK
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach item $far {
    set iterm [lindex $item 3]
    $iterm disconnect
    $iterm connect $far_net
  }
  utl::info FLW 914 [format "cts: %s split, %d of %d sinks on %s, worst clock slew %.1f ps" \
    [$net getName] [llength $far] [llength $sinks] $name $worst]
  incr count
}
detailed_placement
estimate_parasitics -placement


# The cfg_clk tree is far smaller than the core_clk tree, so it reaches its
# registers a few hundred ps earlier, and every path between the two clocks
# would carry that skew. A chain of buffers at the cfg_clk port delays its
# tree to the mean core_clk arrival at the slow corner.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_net [[$block findBTerm cfg_clk] getNet]
set ::delay_chain {}
proc add_delay_buffer {block master port_net} {
  set sinks [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [[lindex $sinks 0] getAvgXY] found x y
  set index 0
  while {[$block findInst "clkbuf_cfg_delay_$index"] ne "NULL"} {
    incr index
  }
  set name "clkbuf_cfg_delay_$index"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $buffer setLocation [expr {$x - [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set ::delay_chain [linsert $::delay_chain 0 $buffer]
}
proc remove_delay_buffer {port_net} {
  set buffer [lindex $::delay_chain 0]
  set ::delay_chain [lrange $::delay_chain 1 end]
  set net [[$buffer findITerm Y] getNet]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $buffer
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbNet_destroy $net
}
# The chain's length comes from the delay per buffer, measured on the chain
# itself: a first buffer at the port also unloads the port's driver, so its
# own step is short.
set core_mean [mean_clock_arrival core_clk slow]
set cfg_start [mean_clock_arrival cfg_clk slow]
set cfg_mean $cfg_start
set length 1
for {set round 0} {$round < 4 && $core_mean - $cfg_start > 0} {incr round} {
  while {[llength $::delay_chain] < $length} {
    add_delay_buffer $block $delay_master $port_net
  }
  while {[llength $::delay_chain] > $length} {
    remove_delay_buffer $port_net
  }
  estimate_parasitics -placement
  set cfg_mean [mean_clock_arrival cfg_clk slow]
  set step [expr {($cfg_mean - $cfg_start) / $length}]
  if {$step <= 0} {
    break
  }
  set next [expr {min(64, max(1, round(($core_mean - $cfg_start) / $step)))}]
  if {$next == $length} {
    break
  }
  set length $next
}
set chain [llength $::delay_chain]
utl::info FLW 913 [format "cts: %d delay buffers on cfg_clk, mean arrival %.1f ps against %.1f for core_clk" \
  $chain $cfg_mean $core_mean]
# the port budgets follow the new arrival
source $::env(DMAP_SDC)
estimate_parasitics -placement

# Idle power (specification, "Idle power"): the buffers over the clock
# gates take the smallest buffer that keeps the gates' clocks within 5 ps,
# ahead of the repairs and of routing.
if {$::env(DMAP_IDLE_POWER) eq "tree"} {
  source $::env(DMAP_FLOW)/clock_power.tcl
  set ::clock_slew_limit $clock_slew_limit
  clock_buffer_resize $block 5.0 cts
  detailed_placement
  estimate_parasitics -placement
}

# The hooks above lengthen nets that placement had repaired: a clock gate and
# its copies move to their register groups, away from the drivers of their
# enable and test enable, and the scan chains take a new order. And routing
# slows the far loads of a net of high fanout well beyond the placement
# estimate (run "Slew after routing": at 64 loads and more up to 2.1 times
# the estimate and 328 ps against the limit of 320, at 48 to 63 loads at
# most 282 ps). So a fanout limit of the flow's own, not a sign-off limit,
# and a repair of slew, capacitance and fanout before timing repair. A limit
# of 32 put buffers on 491 nets and sent setup to -330 ps; 64 took 70 nets.
# The limit goes into the stage's SDC and so holds for global route's
# repair too.
set_max_fanout $::env(DMAP_MAX_FANOUT) [current_design]
repair_design_helper
estimate_parasitics -placement
repair_timing_helper -setup
source $::env(DMAP_FLOW)/hold_repair.tcl
repair_hold_by_class $::env(HOLD_SLACK_MARGIN) $::env(DMAP_PORT_HOLD_MARGIN)
detailed_placement
global_connect
estimate_parasitics -placement
utl::info FLW 917 [format "cts: mean arrival at the slow corner, registers %.1f ps, macros %.1f ps" \
  [mean_clock_arrival core_clk slow] [macro_arrival]]
report_worst_slack -max
report_worst_slack -min
