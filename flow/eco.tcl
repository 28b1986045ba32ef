source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DMAP_FLOW)/clock_power.tcl

# A second round can start from this stage's own database.
set eco_input 5_2_route
if {[info exists ::env(DMAP_ECO_INPUT)]} {
  set eco_input $::env(DMAP_ECO_INPUT)
}
set eco_sdc [expr {$eco_input eq "5_2_route" ? "5_1_grt.sdc" : "$eco_input.sdc"}]
# Steps: extract (parasitics of the routed database), repair, and after a
# repair with new cells finish_extract and finish, which read
# flow/eco_route.py's database.
set eco_step [expr {[info exists ::env(DMAP_ECO_STEP)] ? $::env(DMAP_ECO_STEP) : "repair"}]
if {$eco_step in {finish finish_extract}} {
  load_design 5_2_eco_routed.odb 5_2_eco_patched.sdc
} else {
  load_design $eco_input.odb $eco_sdc
}

# Extraction rewrites the wires that it reads (one net went from 707 wire
# segments to 147), and the router then found violations all over the old
# routing. The parasitics therefore come from a session of their own, for
# the routed database and again for the rerouted one: an extraction ahead
# of the finish step's writes at 572fc81 left 11 wires and vias of its
# database out of the GDS.
set spef $::env(RESULTS_DIR)/5_2_eco.spef
define_process_corner -ext_model_index 0 X
if {$eco_step in {extract finish_extract}} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# port budgets follow the built tree
# Sign-off holds scan_en constant in both of its modes (0 in func, 1 in
# shift: constraints, modes), so it times no path from that port. The
# flow's constraints leave scan_en free, so that the earlier stages repair
# hold on the shift paths; this stage judges and repairs setup as sign-off
# does and leaves out setup from scan_en, whose clock-gate enables read
# -2.2 ps at d883bee once the port budgets followed the extracted tree.
# Hold from scan_en stays in.
proc eco_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(DMAP_SDC)]
  set_propagated_clock [all_clocks]
  set_false_path -setup -from [get_ports scan_en]
}
eco_constraints

# The constraints that this stage writes for the later stages are the
# flow's own, without the line above.
proc write_flow_sdc {file} {
  write_sdc -no_timestamp $file
  set in [open $file]
  set text [read $in]
  close $in
  set line "set_false_path -setup\\\n    -from \[get_ports {scan_en}\]\n"
  set first [string first $line $text]
  if {$first < 0 || $first != [string last $line $text]} {
    utl::error FLW 934 "eco: $file does not hold the stage's scan_en setup exclusion exactly once"
  }
  set text [string replace $text $first [expr {$first + [string length $line] - 1}]]
  set out [open $file w]
  puts -nonewline $out $text
  close $out
}
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set corners $::env(CORNERS)

# Each corner reads the SPEF by name. Read once, it left fast-corner hold
# a few ps away from sign-off's figure.
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::spef
  }
}

proc count_violators {check corner} {
  sta::redirect_string_begin
  report_check_types $check -corner $corner -violators
  set text [sta::redirect_string_end]
  return [regexp -all {\(VIOLATED\)} $text]
}

proc failing_endpoints {side corner} {
  llength [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
}

# slack in ps, then failing endpoints and pins over each limit
proc figures {} {
  set result {}
  foreach corner $::corners {
    dict set result $corner [list \
      [sta::worst_slack -max -corner $corner] [failing_endpoints max $corner] \
      [sta::worst_slack -min -corner $corner] [failing_endpoints min $corner] \
      [count_violators -max_slew $corner] [count_violators -max_capacitance $corner] \
      [count_violators -max_fanout $corner]]
  }
  return $result
}

proc print_figures {label result} {
  dict for {corner entry} $result {
    lassign $entry setup setup_failing hold hold_failing slew cap fanout
    utl::info FLW 920 [format "eco %s %s: setup %.1f ps (%d failing), hold %.1f ps (%d failing), over slew %d, cap %d, fanout %d" \
      $label $corner $setup $setup_failing $hold $hold_failing $slew $cap $fanout]
  }
}

proc any_failing {result index} {
  dict for {corner entry} $result {
    if {[lindex $entry $index] > 0} {
      return 1
    }
  }
  return 0
}

proc snapshot_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc snapshot_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc escape {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}

proc exact_pins {args} {
  get_pins [lmap name $args {escape $name}]
}

# pins over a slew limit at some corner, with that limit
proc slew_violations {} {
  set pins {}
  foreach corner $::corners {
    sta::redirect_string_begin
    report_check_types -max_slew -corner $corner -violators
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit]} {
        dict set pins $pin $limit
      }
    }
  }
  return $pins
}

# halves of a group of loads until each fits in a box of this size (um)
proc cluster {loads size} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || max($width, $height) <= $size} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 $half-1] $size] [cluster [lrange $sorted $half end] $size]]
}

# The resizer judges a net by its own wire estimate, which after detailed
# routing can read far less resistance than extraction: a 79-load net read
# 157 ps at its far loads against 341 ps extracted. Loads that the extracted
# slew still puts over the margined limit go behind a buffer of their own,
# placed among them.
proc split_loads {block} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {1.0 - ([env_var_exists_and_non_empty SLEW_MARGIN] ? $::env(SLEW_MARGIN) : 0) / 100.0}]
  set limits {}
  dict for {name limit} [slew_violations] {
    set name [string map {\\ {}} $name]
    set iterm [$block findITerm $name]
    set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [[$block findBTerm $name] getNet]}]
    set key [$net getName]
    if {![dict exists $limits $key] || $limit < [dict get $limits $key]} {
      dict set limits $key $limit
    }
  }
  set count 0
  dict for {net_name limit} $limits {
    set net [$block findNet $net_name]
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin_name [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
      if {[get_property [exact_pins $pin_name] slew_max] > $limit * $margin} {
        lassign [$iterm getAvgXY] found x y
        lappend far [list $pin_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    foreach group [cluster $far 20] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      set name eco_split_$count
      insert_buffer -buffer_cell $::split_buffer -net [get_nets [escape $net_name]] \
        -load_pins [exact_pins {*}[lmap load $group {lindex $load 0}]] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      utl::info FLW 926 [format "eco: %d loads of %s behind %s at (%.1f, %.1f)" \
        [llength $group] $net_name $name $x $y]
      incr count
    }
  }
  return $count
}
set split_buffer BUFx6f_ASAP7_75t_L

# Sign-off holds register clock pins to 60 ps of slew at the typical corner,
# which this stage does not load. A clock pin over the same figure at the
# slow corner, where slews run about a tenth higher, goes behind a clock
# buffer of its own, placed among its group of pins. At d883bee two leaf nets
# of the descriptor unit reached registers 60 um from their buffers: 10
# clock pins read 61.3 to 81.7 ps at sign-off's typical corner (68.3 to 85.4
# at the slow one), and the next ones 57.8 ps at the slow corner.
set clock_slew_limit 60
set clock_buffer $::env(CTS_BUF_LIST)

# nets with register clock pins over the limit: net name -> {net pins}
proc clock_slew_violations {} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::clock_slew_limit} {
      set net [get_nets -of_objects $pin]
      set key [get_full_name $net]
      if {![dict exists $nets $key]} {
        dict set nets $key [list $net {}]
      }
      lassign [dict get $nets $key] net pins
      dict set nets $key [list $net [concat $pins [list $pin]]]
    }
  }
  return $nets
}

proc split_clock_loads {block violations} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::clock_buffer]
  set count 0
  dict for {net_name entry} $violations {
    lassign $entry net pins
    set dbnet [sta::sta_to_db_net $net]
    set loads {}
    foreach pin $pins {
      set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    # The buffer is made in the database, as the tree stage's splits are:
    # insert_buffer stopped in the legaliser here (SIGFPE in
    # Opendp::pointOffMacro). The legalisation below places it.
    foreach group [cluster $loads 20] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      set name eco_clkbuf_$count
      set buffer [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      $new_net setSigType CLOCK
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $dbnet
      [$buffer findITerm Y] connect $new_net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $new_net
      }
      utl::info FLW 935 [format "eco: %d clock pins of %s behind %s at (%.1f, %.1f)" \
        [llength $group] $net_name $name $x $y]
      incr count
    }
  }
  return $count
}

# The Vt flavours of an ASAP7 cell share one layout: same size, same pin
# shapes. Swapping a cell on a failing path to a faster flavour therefore
# moves nothing and reroutes nothing, and the extracted parasitics stay
# valid. Cells of the clock network and registers are left alone, so the
# tree's arrivals do not change.
proc faster_master {master} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[dict get {R L L SL} $vt]]
}

proc data_cell {inst} {
  set master [$inst getMaster]
  if {[spare_cell $inst]} {
    return 0
  }
  if {[$master isSequential] || [string match ICG* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# cells on the paths that end below the target slack (ps), with a faster flavour
proc swap_candidates {block target} {
  set insts {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $target \
      -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || ![data_cell $inst] || [faster_master [$inst getMaster]] eq "NULL"} {
        continue
      }
      dict set insts [$inst getName] $inst
    }
  }
  return [dict values $insts]
}

# One Vt step a round for every cell on a failing path, until setup meets
# the flow's margin or no cell is left to swap. Returns the swapped cells.
proc vt_swap {block target rounds} {
  set swapped {}
  for {set round 1} {$round <= $rounds && [sta::worst_slack -max] < $target} {incr round} {
    set insts [swap_candidates $block $target]
    if {[llength $insts] == 0} {
      break
    }
    foreach inst $insts {
      set master [faster_master [$inst getMaster]]
      replace_cell [get_cells [escape [$inst getName]]] [lindex [get_lib_cells [$master getName]] 0]
      dict set swapped [$inst getName] [$master getName]
    }
    utl::info FLW 929 [format "eco: Vt round %d, %d cells swapped, setup %.1f ps" \
      $round [llength $insts] [sta::worst_slack -max]]
  }
  if {[sta::worst_slack -max] < 0} {
    set swapped [dict merge $swapped [register_vt_swap $block]]
  }
  return $swapped
}

# What the data cells' flavours cannot mend, the registers at both ends of
# each failing path may: a faster flop has a shorter clock-to-output and
# setup time in the same layout, and its clock pin loads the tree about as
# before. The update engine's sum scan, whose paths are SLVT from end to
# end, missed by 1.9 ps as routed at d883bee, and its launching and
# capturing flops in SLVT gave +7.9 ps with hold unchanged. A swap stays
# only if the design's worst hold keeps the ECO's hold margin or gets no
# worse. Clock gates and spare flops keep their cells.
proc register_vt_swap {block} {
  set registers {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 \
      -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]] && ![spare_cell $inst]
          && [faster_master $master] ne "NULL"} {
        dict set registers [$inst getName] $inst
      }
    }
  }
  set swapped {}
  foreach inst [dict values $registers] {
    set master [$inst getMaster]
    set hold_before [sta::worst_slack -min]
    swap_master $inst [faster_master $master]
    if {[sta::worst_slack -min] < min($hold_before, $::env(DMAP_ECO_HOLD_MARGIN))} {
      swap_master $inst $master
      continue
    }
    dict set swapped [$inst getName] [[$inst getMaster] getName]
  }
  utl::info FLW 933 [format "eco: %d of %d registers on failing paths swapped to a faster flavour, setup %.1f ps" \
    [dict size $swapped] [dict size $registers] [sta::worst_slack -max]]
  return $swapped
}

# The slower flavour of a cell, for hold: SLVT to LVT, LVT to RVT.
proc slower_master {master} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[dict get {SL L L R} $vt]]
}

proc worst_output_setup {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [sta::find_pin [string cat [$inst getName] / [[$iterm getMTerm] getName]]] slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Hold by a slower flavour of the launching register or a data cell on the
# failing path, where setup through that cell keeps the flow's margin. Like
# the setup swap, this moves and reroutes nothing. Returns the swapped cells.
proc hold_vt_swap {block target rounds} {
  set swapped {}
  for {set round 1} {$round <= $rounds && [sta::worst_slack -min] < $target} {incr round} {
    set insts {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $target \
        -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[slower_master [$inst getMaster]] ne "NULL" && ![spare_cell $inst]
            && ([data_cell $inst] || ([[$inst getMaster] isSequential]
            && ![string match ICG* [[$inst getMaster] getName]]))} {
          dict set insts [$inst getName] $inst
        }
      }
    }
    set count 0
    foreach inst [dict values $insts] {
      set master [$inst getMaster]
      set setup_before [sta::worst_slack -max]
      swap_master $inst [slower_master $master]
      # Some of the kit's RVT cells have arcs at one corner that the other
      # lacks, so a swap must leave the cell timed and the design's worst
      # setup no worse than before or than the margin.
      set output_setup [worst_output_setup $inst]
      set setup_after [sta::worst_slack -max]
      if {$output_setup == 1e30 || $output_setup < $::env(SETUP_SLACK_MARGIN)
          || $setup_after < min($setup_before, $::env(SETUP_SLACK_MARGIN))} {
        swap_master $inst $master
        continue
      }
      dict set swapped [$inst getName] [[$inst getMaster] getName]
      incr count
    }
    utl::info FLW 930 [format "eco: hold Vt round %d, %d of %d cells slowed, hold %.1f ps" \
      $round $count [dict size $insts] [sta::worst_slack -min]]
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

# The cfg_clk delay chain was sized on placement estimates. On extracted
# parasitics its buffers change flavour one at a time, faster where cfg_clk
# is late and slower where it is early, while that brings the two mean
# register arrivals at the slow corner closer.
proc align_cfg_clock {block} {
  set chain [lsort [lmap inst [$block getInsts] {
    expr {[string match clkbuf_cfg_delay_* [$inst getName]] ? $inst : [continue]}
  }]]
  set core [mean_clock_arrival core_clk slow]
  set difference [expr {[mean_clock_arrival cfg_clk slow] - $core}]
  set start $difference
  set swapped {}
  foreach inst $chain {
    set master [$inst getMaster]
    set other [expr {$difference > 0 ? [faster_master $master] : [slower_master $master]}]
    if {$other eq "NULL"} {
      continue
    }
    swap_master $inst $other
    set next [expr {[mean_clock_arrival cfg_clk slow] - [mean_clock_arrival core_clk slow]}]
    if {abs($next) >= abs($difference)} {
      swap_master $inst $master
      break
    }
    set difference $next
    dict set swapped [$inst getName] [$other getName]
  }
  utl::info FLW 931 [format "eco: cfg_clk mean arrival %+.1f ps from core_clk at the slow corner, %+.1f ps after %d of %d delay buffers changed flavour" \
    $start $difference [dict size $swapped] [llength $chain]]
  return $swapped
}

# Leakage. An SLVT cell leaks about nine times as much as its LVT flavour
# at the typical corner, and SLVT leakage was 0.43 of the 0.49 mW that the
# standard cells leak in idle at d883bee. A data cell whose outputs keep
# setup slack to spare at both corners takes LVT, in the same layout. The
# cells go in tiers of slack, largest first. After each tier, a swapped
# cell goes back if it lies on a path under the flow's margin, loads a net
# of such a path or drives a side input of one of its cells: the timer
# carries the worst slew of a cell's inputs to its output, so a slower
# side input slows the path. A tier that still leaves the worst setup more
# than 0.1 ps under its start and the margin goes back whole. Slower data
# cells only add hold slack.
proc leakage_vt_swap {block tiers} {
  set swapped {}
  sta::delays_invalid
  foreach threshold $tiers {
    set start [sta::worst_slack -max]
    set tier {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match *_ASAP7_75t_SL [$master getName]] || ![data_cell $inst]
          || [dict exists $swapped [$inst getName]]} {
        continue
      }
      set slack [worst_output_setup $inst]
      if {$slack >= $threshold && $slack < 1e30} {
        dict set tier [$inst getName] $master
      }
    }
    dict for {name master} $tier {
      swap_master [$block findInst $name] [slower_master $master]
    }
    set restored 0
    for {set round 1} {$round <= 6} {incr round} {
      set back {}
      foreach path_end [find_timing_paths -path_delay max -slack_max $::env(SETUP_SLACK_MARGIN) \
          -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
          }
          set name [[sta::sta_to_db_inst [$pin instance]] getName]
          if {[dict exists $tier $name]} {
            dict set back $name [dict get $tier $name]
          }
          set iterm [sta::sta_to_db_pin $pin]
          set nets [list [$iterm getNet]]
          foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal]} {
              lappend nets [$input getNet]
            }
          }
          foreach net $nets {
            if {$net eq "NULL"} {
              continue
            }
            foreach other [$net getITerms] {
              set name [[$other getInst] getName]
              if {[dict exists $tier $name]} {
                dict set back $name [dict get $tier $name]
              }
            }
          }
        }
      }
      if {[dict size $back] == 0} {
        break
      }
      dict for {name master} $back {
        swap_master [$block findInst $name] $master
        dict unset tier $name
        incr restored
      }
    }
    # A cell left untimed by its new flavour goes back too.
    dict for {name master} $tier {
      if {[worst_output_setup [$block findInst $name]] == 1e30} {
        swap_master [$block findInst $name] $master
        dict unset tier $name
        incr restored
      }
    }
    # Thousands of swaps leave the timer's worst slack stale (-532 ps on a
    # path of +764 ps in a trial), so the timing is found again in full.
    sta::delays_invalid
    set kept [sta::worst_slack -max]
    if {$kept < min($start, $::env(SETUP_SLACK_MARGIN)) - 0.1} {
      utl::info FLW 940 [format "eco: leakage tier %s ps left setup at %.2f ps against %.2f, all back" \
        $threshold $kept $start]
      dict for {name master} $tier {
        swap_master [$block findInst $name] $master
        incr restored
      }
      set tier {}
      sta::delays_invalid
    }
    dict for {name master} $tier {
      dict set swapped $name [[[$block findInst $name] getMaster] getName]
    }
    utl::info FLW 938 [format "eco: leakage tier %s ps, %d cells to LVT, %d back, setup %.1f ps, hold %.1f ps" \
      $threshold [dict size $tier] $restored [sta::worst_slack -max] [sta::worst_slack -min]]
  }
  return $swapped
}

# Routing checks, fill, figures after and the summary. After a repair
# with new cells the routing comes from flow/eco_route.py, which fails on
# any violation it leaves.
proc eco_finish {block rerouted added resized swapped before eco_start} {
  global corners spef
  set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log]
  set routed [design_is_routed]
  utl::info FLW 923 [format "eco: %s, %d antenna violations, %s" \
    [expr {[llength $rerouted] > 0 ? "[llength $rerouted] nets rerouted by flow/eco_route.py" : "routing unchanged"}] \
    $antenna_count [expr {$routed ? "every net routed" : "unrouted nets left"}]]
  if {$antenna_count > 0 || !$routed} {
    write_db $::env(RESULTS_DIR)/5_2_eco-failed.odb
    utl::error FLW 924 "eco: routing is not clean, see $::env(REPORTS_DIR)/5_2_eco_antennas.log"
  }

  # figures after. New wires and clock buffers can take hold below the
  # margin (a buffer ahead of ten registers of the descriptor unit took
  # -14.2 ps at the fast corner at e2da38c); slower flavours of the cells on
  # those paths mend it with no new routing.
  set extracted 0
  if {[llength $rerouted] > 0} {
    # from the finish_extract step
    read_parasitics
    set extracted 1
    set after [figures]
    print_figures after $after
    if {[sta::worst_slack -min] < $::env(DMAP_ECO_HOLD_MARGIN)} {
      set slowed [hold_vt_swap $block $::env(DMAP_ECO_HOLD_MARGIN) 4]
      set swapped [dict merge $swapped $slowed]
      lappend resized {*}[dict keys $slowed]
      set after [figures]
      print_figures "after hold Vt swap" $after
    }
    # A clock buffer of the slew repair takes its slow edge from the long
    # wire ahead of it (52 ps at the fast corner at e2da38c), and its
    # registers capture that much later. Where hold still misses, each such
    # buffer takes a faster flavour if that raises the worst hold and keeps
    # setup at the margin or no worse.
    # A buffer is tried again after another has been swapped, since the
    # worst hold path may only then be behind it (14fdf20: the first buffer,
    # ahead of 13 registers of the descriptor unit, was turned down while
    # another buffer's registers held the worst path, and kept -3.7 ps).
    if {[sta::worst_slack -min] < 0} {
      set taken 1
      while {$taken && [sta::worst_slack -min] < 0} {
        set taken 0
        foreach name $added {
          set inst [$block findInst $name]
          if {![string match eco_clkbuf_* $name] || $inst eq "NULL"
              || [faster_master [$inst getMaster]] eq "NULL"} {
            continue
          }
          set master [$inst getMaster]
          set hold_before [sta::worst_slack -min]
          set setup_before [sta::worst_slack -max]
          swap_master $inst [faster_master $master]
          if {[sta::worst_slack -min] <= $hold_before
              || [sta::worst_slack -max] < min($setup_before, $::env(SETUP_SLACK_MARGIN))} {
            swap_master $inst $master
            continue
          }
          dict set swapped $name [[$inst getMaster] getName]
          lappend resized $name
          set taken 1
          utl::info FLW 937 [format "eco: %s to %s, hold %.1f ps" $name [[$inst getMaster] getName] \
            [sta::worst_slack -min]]
        }
      }
      set after [figures]
      print_figures "after the clock buffers' flavour" $after
    }
    # The same buffers delay the launching registers of their paths, and
    # setup can miss after the reroute (14fdf20: -4.6 ps at the slow corner
    # from stage 2 to stage 3 of the descriptor unit). Faster flavours of the
    # data cells mend it up to 5 ps, which leaves sign-off's timer some room
    # and keeps the leakage that it costs to a few paths, and hold is
    # checked again after it.
    if {[sta::worst_slack -max] < 0} {
      set faster [vt_swap $block 5.0 6]
      set swapped [dict merge $swapped $faster]
      lappend resized {*}[dict keys $faster]
      if {[sta::worst_slack -min] < $::env(DMAP_ECO_HOLD_MARGIN)} {
        set slowed [hold_vt_swap $block $::env(DMAP_ECO_HOLD_MARGIN) 4]
        set swapped [dict merge $swapped $slowed]
        lappend resized {*}[dict keys $slowed]
      }
      set after [figures]
      print_figures "after the second Vt swap" $after
    }
  }

  # The make target is 5_2_eco.odb, so it gets its name only once the fill
  # below has been written too.
  write_db $::env(RESULTS_DIR)/5_2_eco.tmp.odb
  write_flow_sdc $::env(RESULTS_DIR)/5_2_eco.sdc

  # fill, as the stock fill stage does on the routed database
  filler_placement $::env(FILL_CELLS)
  check_placement
  write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

  if {$extracted} {
    # figures above
  } elseif {[dict size $swapped] > 0} {
    set after [figures]
    print_figures after $after
  } else {
    set after $before
  }

  # summary
  utl::info FLW 925 [format "eco: %d cells added, %d resized, %d nets rerouted in %d s" \
    [llength $added] [llength $resized] [llength $rerouted] [expr {[clock seconds] - $eco_start}]]
  puts [format "  %-6s %22s %22s %14s" corner "setup ps" "hold ps" "slew over"]
  foreach corner $corners {
    lassign [dict get $before $corner] setup_before - hold_before - slew_before
    lassign [dict get $after $corner] setup_after - hold_after - slew_after
    puts [format "  %-6s %10.1f -> %8.1f %10.1f -> %8.1f %5d -> %5d" $corner \
      $setup_before $setup_after $hold_before $hold_after $slew_before $slew_after]
  }
  file delete $spef
  file rename -force $::env(RESULTS_DIR)/5_2_eco.tmp.odb $::env(RESULTS_DIR)/5_2_eco.odb
}

set state_file $::env(RESULTS_DIR)/5_2_eco_state.tcl
if {$eco_step eq "finish"} {
  source $state_file
  eco_finish $block $rerouted $added $resized $swapped $before $eco_start
  exit
}

set eco_start [clock seconds]
read_parasitics
set eco_hold_margin $::env(DMAP_ECO_HOLD_MARGIN)
print_figures "as routed" [figures]
set aligned [align_cfg_clock $block]
if {[dict size $aligned] > 0} {
  # the port budgets follow the new arrival
  eco_constraints
}
set before [figures]
print_figures before $before

# Slew and capacitance are sign-off limits. The fanout limit is the flow's
# own pre-route target (flow/post_cts.tcl) and is only reported here.
set repair_design [expr {[any_failing $before 4] || [any_failing $before 5]}]
set clock_slews [clock_slew_violations]
set clock_pins_over 0
dict for {name entry} $clock_slews {
  incr clock_pins_over [llength [lindex $entry 1]]
}
utl::info FLW 936 [format "eco: %d register clock pins on %d nets over %s ps of slew at the slow corner" \
  $clock_pins_over [dict size $clock_slews] $clock_slew_limit]
set repair_setup [any_failing $before 1]
set repair_hold [expr {[sta::worst_slack -min] < $eco_hold_margin}]

# For a test of the second repair and its routing, DMAP_ECO_TEST_TRIGGER=1
# sends every endpoint under the hold margin straight to the buffers,
# without the Vt rounds. No release sets it.
set test_trigger [expr {[env_var_exists_and_non_empty DMAP_ECO_TEST_TRIGGER] && $::env(DMAP_ECO_TEST_TRIGGER)}]
if {$test_trigger} {
  set repair_design 1
  utl::warn FLW 928 "eco: test trigger set, hold repair by buffers below $eco_hold_margin ps, no Vt round"
}

# Setup first by Vt swap, which needs no routing. What it cannot mend goes
# to the resizer below, with new routing.
set swapped {}
if {$repair_setup && !$repair_design} {
  set swapped [vt_swap $block [expr {$::env(SETUP_SLACK_MARGIN)}] 6]
  set middle [figures]
  print_figures "after Vt swap" $middle
  set repair_setup [any_failing $middle 1]
  set repair_hold [expr {[sta::worst_slack -min] < $eco_hold_margin}]
}

# Hold the same way, by slower flavours first.
if {$repair_hold && !$repair_design} {
  set slowed [hold_vt_swap $block $eco_hold_margin 4]
  set swapped [dict merge $swapped $slowed]
  set middle [figures]
  print_figures "after hold Vt swap" $middle
  set repair_setup [any_failing $middle 1]
  # An incremental route of the whole block takes half an hour a pass and
  # most of the machine's memory, so buffers come in only for an endpoint
  # that the swap left failing, not for one inside the margin.
  set repair_hold [any_failing $middle 3]
}
set swapped [dict merge $aligned $swapped]

# Idle power, once timing is repaired (specification, "Idle power"): the
# leakage swap, which keeps every cell's layout and so reroutes nothing,
# and with DMAP_IDLE_POWER = eco the buffers over the clock gates too, whose
# nets are then rerouted here (run "Idle power": five design-rule markers
# left after eight rounds). With DMAP_IDLE_POWER = tree the tree stage has
# sized those buffers (flow/post_cts.tcl).
set clock_power 0
if {$::env(DMAP_IDLE_POWER) in {tree eco}} {
  set leaky [leakage_vt_swap $block {100 50 25}]
  set swapped [dict merge $swapped $leaky]
  set middle [figures]
  print_figures "after the leakage swap" $middle
  set clock_power [expr {$::env(DMAP_IDLE_POWER) eq "eco" && !$test_trigger}]
} elseif {$::env(DMAP_IDLE_POWER) ne "off"} {
  utl::error FLW 942 "DMAP_IDLE_POWER is $::env(DMAP_IDLE_POWER), not off, tree or eco"
}

if {!$repair_design && !$repair_setup && !$repair_hold && [dict size $clock_slews] == 0 && !$clock_power} {
  utl::info FLW 921 [format "eco: %d cells changed Vt flavour, nothing else to repair, the routing stays as it is" \
    [dict size $swapped]]
  set added {}
  set resized [dict keys $swapped]
  set rerouted {}
} else {
  set cells_before [snapshot_cells $block]
  set nets_before [snapshot_nets $block]

  global_route -start_incremental

  # The resizer estimates the nets it changes from the global routes. The
  # SPEF read over the estimates keeps the extracted figures on the others.
  estimate_parasitics -global_routing
  read_parasitics

  # repairs
  if {$repair_design} {
    repair_design_helper
    split_loads $block
  }
  if {[sta::worst_slack -max] < 0} {
    repair_timing_helper -setup
  }
  if {[sta::worst_slack -min] < $eco_hold_margin} {
    source $::env(DMAP_FLOW)/hold_repair.tcl
    repair_hold_by_class $eco_hold_margin $eco_hold_margin
  }
  # The clock buffers come last: nets that the database gains outside the
  # resizer leave the parasitics inconsistent for any later timing query
  # here (EST-0104), and the finish step times them from a new extraction.
  if {$clock_power} {
    clock_buffer_resize $block 5.0 eco
  }
  if {[dict size $clock_slews] > 0} {
    split_clock_loads $block $clock_slews
  }

  # Only new and resized cells may move. Every other placed cell is locked
  # for the legalisation and set back to PLACED after it.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # cells and nets that changed
  set added {}
  set resized [dict keys $swapped]
  set moved {}
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
      lappend added $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $now 0]} {
      lappend resized $name
    } elseif {[dict get $cells_before $name] ne $now} {
      lappend moved $name
    } else {
      continue
    }
    lappend changed_insts $inst
  }
  set removed [expr {[dict size $cells_before] + [llength $added] - [llength [$block getInsts]]}]

  set reroute {}
  foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] 1
      }
    }
  }
  dict for {name pins} [snapshot_nets $block] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set reroute $name 1
    }
  }
  # A net can come out of the repair with its pins as they were but without
  # its wire (four input port nets in the test of run "Release 1.2"): those
  # are routed again too.
  set wireless 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $reroute [$net getName]]
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set reroute [$net getName] 1
      incr wireless
    }
  }
  set rerouted [dict keys $reroute]
  utl::info FLW 932 "eco: $wireless nets with unchanged pins lost their wires in the repair"
  foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 922 [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets to reroute" \
    [llength $added] [llength $resized] [llength $moved] $removed [llength $rerouted]]
}

# The detailed router, restarted on the routed block, worked over every
# net of it (run "Release 1.2"). The changed nets are routed instead by
# flow/eco_route.py, which holds every other wire; this session writes what
# it needs and the finish step goes on from its database.
file delete $::env(RESULTS_DIR)/5_2_eco_nets.txt
if {[llength $rerouted] > 0} {
  write_db $::env(RESULTS_DIR)/5_2_eco_patched.odb
  write_flow_sdc $::env(RESULTS_DIR)/5_2_eco_patched.sdc
  set state [open $state_file w]
  puts $state "# written by flow/eco.tcl for its finish step"
  foreach name {rerouted added resized swapped before eco_start} {
    puts $state [list set $name [set $name]]
  }
  close $state
  set listing [open $::env(RESULTS_DIR)/5_2_eco_nets.txt.tmp w]
  puts $listing [join $rerouted \n]
  close $listing
  file rename -force $::env(RESULTS_DIR)/5_2_eco_nets.txt.tmp $::env(RESULTS_DIR)/5_2_eco_nets.txt
  utl::info FLW 927 "eco: [llength $rerouted] nets go to flow/eco_route.py"
  exit
}
eco_finish $block $rerouted $added $resized $swapped $before $eco_start

