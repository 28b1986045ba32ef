# Clock power: the steps that size the buffers over the clock gates
# (specification, "Idle power"), and the cell helpers that the ECO stage
# shares with them. Sourced by the tree stage's hook (flow/post_cts.tcl)
# and by the ECO stage (flow/eco.tcl).

# Spare cells keep their cells and flavours through every repair: gates
# and ties are dont_touch, spare flops go by name.
proc spare_cell {inst} {
  expr {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]}
}

proc swap_master {inst master} {
  replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells [$master getName]] 0]
}

# register, gate and macro clock pins below a clock net, through the
# tree's buffers and the clock gates
proc clock_sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV)} $master]} {
      set output [$inst findITerm Y]
    } else {
      lappend pins [sta::find_pin [string cat [$inst getName] / [[$iterm getMTerm] getName]]]
      if {![string match ICG* $master] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set output [$inst findITerm GCLK]
    }
    if {[$output getNet] ne "NULL"} {
      lappend pins {*}[clock_sink_pins [$output getNet]]
    }
  }
  return $pins
}

# How far the clock of a register or gate may move (ps), from the worst
# slack of its data pins over both corners, less the stage's margins:
# later at the slow corner costs the paths that it launches, earlier the
# paths that it captures, and the same for hold at the fast corner.
# Returns {earlier later} for the late arrival, then for the early one.
proc clock_shift_budget {pin limit} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    return [list 0 0 0 0]
  }
  set worst [dict create capture_max 1e30 capture_min 1e30 launch_max 1e30 launch_min 1e30]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set side [expr {[$iterm isOutputSignal] ? "launch" : "capture"}]
    set data_pin [sta::find_pin [string cat [$inst getName] / [[$iterm getMTerm] getName]]]
    foreach check {max min} {
      set slack [get_property $data_pin slack_$check]
      if {$slack ne "INF" && $slack < [dict get $worst ${side}_$check]} {
        dict set worst ${side}_$check $slack
      }
    }
  }
  set setup_margin $::env(SETUP_SLACK_MARGIN)
  set hold_margin $::env(DMAP_ECO_HOLD_MARGIN)
  lmap {key margin} [list capture_max $setup_margin launch_max $setup_margin \
      launch_min $hold_margin capture_min $hold_margin] {
    expr {min($limit, max(0.0, [dict get $worst $key] - $margin))}
  }
}

# A swapped cell's nets lose their parasitics until the resizer's next
# estimate, and the timer then reads them as bare pins: on the tree stage's
# database that put the clocks below a buffer 40 to 60 ps early. So both
# nets of a swapped clock buffer are estimated again, from the placement or
# the global routes as the stage last estimated.
proc swap_buffer {inst master} {
  swap_master $inst $master
  foreach term {A Y} {
    est::estimate_parasitic_net [sta::find_net [[[$inst findITerm $term] getNet] getName]]
  }
}

# Clock power. The tree builder balances the gated branches with delay
# buffers, and it makes these and the buffers over the clock gates of the
# tree's one cell, BUFx12, though each drives one to four gates: at d883bee
# the 42 delay buffers and 97 other buffers over the gates took 1.50 of the
# 5.07 mW of idle standard-cell power. Each such buffer takes the smallest
# LVT buffer that moves the clock of every register and gate below its
# input net by no more than their slack allows (clock_shift_budget), up to
# the limit (ps), and keeps the slew at its loads within the clock-pin
# slew limit at the slow corner. Buffers that drive registers stay.
# At the tree stage (stage "cts"), before any timing repair, slack says
# little: every clock may then move by the limit either way, and the
# repairs that follow take the paths as they find them. In the ECO stage
# (stage "eco") the budgets come from the extracted slack.
proc clock_buffer_resize {block limit stage} {
  # Placement estimates read low against routed wires (run "Slew after
  # routing"), so the tree stage keeps a quarter of the slew limit back.
  set slew_limit [expr {$stage eq "eco" ? $::clock_slew_limit : 0.75 * $::clock_slew_limit}]
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10}
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "BUFx12_ASAP7_75t_L" || [spare_cell $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    # flow/eco_route.py copies no non-default rule, so in the ECO stage the
    # tree's root nets keep their wires
    if {$stage eq "eco" && ([$input getNonDefaultRule] ne "NULL" || [$output getNonDefaultRule] ne "NULL")} {
      continue
    }
    set gates_only 1
    set loads {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {!([string match ICG* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK")
          && ![string match delaybuf_* [$load getName]]} {
        set gates_only 0
      }
      lappend loads [sta::find_pin [string cat [$load getName] / [[$iterm getMTerm] getName]]]
    }
    if {$gates_only && [llength $loads] > 0} {
      lappend candidates [list $inst $loads [clock_sink_pins $input]]
    }
  }

  # arrivals and budgets before any change
  set start {}
  foreach candidate $candidates {
    foreach pin [lindex $candidate 2] {
      set name [get_full_name $pin]
      if {![dict exists $start $name]} {
        if {$stage eq "eco"} {
          set budget [clock_shift_budget $pin $limit]
        } else {
          set budget [list $limit $limit $limit $limit]
        }
        dict set start $name [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
          {*}$budget]
      }
    }
  }

  set resized {}
  foreach candidate $candidates {
    lassign $candidate inst loads pins
    set master [$inst getMaster]
    set chosen ""
    foreach size $sizes {
      set other [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
      swap_buffer $inst $other
      set fits 1
      foreach pin $loads {
        if {[get_property $pin slew_max] > $slew_limit} {
          set fits 0
        }
      }
      foreach pin $pins {
        if {!$fits} {
          break
        }
        lassign [dict get $start [get_full_name $pin]] late early late_earlier late_later early_earlier early_later
        set late_shift [expr {[get_property $pin arrival_max_rise] - $late}]
        set early_shift [expr {[get_property $pin arrival_min_rise] - $early}]
        if {$late_shift > $late_later + 0.02 || -$late_shift > $late_earlier + 0.02
            || $early_shift > $early_later + 0.02 || -$early_shift > $early_earlier + 0.02} {
          set fits 0
        }
      }
      if {$fits} {
        set chosen [$other getName]
        break
      }
    }
    if {$chosen eq ""} {
      swap_buffer $inst $master
      continue
    }
    dict set resized [$inst getName] $chosen
  }
  utl::info FLW 939 [format "$stage: %d of %d clock buffers over gates resized, hold %.1f ps, setup %.1f ps" \
    [dict size $resized] [llength $candidates] [sta::worst_slack -min] [sta::worst_slack -max]]
  return $resized
}
