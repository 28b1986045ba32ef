# Spare cells, created after global placement (specification, "Spare
# cells"). Clusters stand on a regular grid over the core; clusters over
# the control units hold the full mix and stand twice as dense, clusters
# over the lanes a small mix. Every gate input is tied low by the
# cluster's own tie cell and every output is left open; gates and ties are
# dont_touch. Spare flops are scan flops, clocked from the clock root
# through clock gates that each serve a few neighbouring clusters, and
# shut in function by an enable flop for each band of two grid rows (one
# more for the register clusters on cfg_clk); the scan enable opens them
# for shift. Gates and their flops are left free for the tree builder, and
# the tree stage puts all spare flops on the scan chains
# (flow/scan_order.tcl).
#
# The flow sources this hook inside a procedure, so the macro outlines that
# the procedures below share are global.
#
# The clusters and gates are listed in results/spares.txt;
# scripts/spare_report.py checks them on the database.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# grid: 11 columns and 8 rows of about 20.4 x 18.7 um, a cluster at the
# centre of each; no standard cell is then more than about 14 um from a
# grid point
set columns 11
set rows 8
# control units (update engine, statistics, record writer, credit logic)
# lie over columns 4 to 10 of rows 5 to 7; the register decode and read
# mux over columns 2 to 5 of row 0, at the AXI4-Lite pins
set control_columns {4 10}
set control_rows {5 7}
set register_columns {2 5}
set register_rows {0 0}

set flavour _ASAP7_75t_L
# function, cell, count
set full_mix {
  inv   INVx2   2
  buf   BUFx2   1
  bufp  BUFx4f  1
  nand2 NAND2x1 2
  nor2  NOR2x1  2
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  xor2  XOR2x1  1
  xnor2 XNOR2x1 1
  hb4   HB4xp67 1
  flop  SDFHx1  2
}
set small_mix {
  inv   INVx2   1
  bufp  BUFx4f  1
  nand2 NAND2x1 1
  nor2  NOR2x1  1
  aoi21 AOI21x1 1
  xor2  XOR2x1  1
  hb4   HB4xp67 1
  flop  SDFHx1  1
}
set tie_cell TIELOx1

# macro outlines with a 2 um halo, in database units
set ::keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {2 * $dbu}]
    lappend ::keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc blocked {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# A grid point under a macro moves to the nearest free point of its grid
# cell (0.5 um steps); a cell wholly under macros gets no cluster.
proc free_point {x y x0 y0 x1 y1} {
  if {![blocked $x $y]} {
    return [list $x $y]
  }
  set step [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
  set best {}
  set best_distance inf
  for {set px $x0} {$px <= $x1} {incr px $step} {
    for {set py $y0} {$py <= $y1} {incr py $step} {
      if {![blocked $px $py]} {
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
          set best [list $px $py]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

set core [$block getCoreArea]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
proc inside {value range} {
  expr {$value >= [lindex $range 0] && $value <= [lindex $range 1]}
}

# cluster points: kind, x, y (database units)
set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {round([$core xMin] + $column * $pitch_x)}]
    set y0 [expr {round([$core yMin] + $row * $pitch_y)}]
    set x1 [expr {round([$core xMin] + ($column + 1) * $pitch_x)}]
    set y1 [expr {round([$core yMin] + ($row + 1) * $pitch_y)}]
    if {[inside $column $control_columns] && [inside $row $control_rows]} {
      set kind control
    } elseif {[inside $column $register_columns] && [inside $row $register_rows]} {
      set kind register
    } else {
      set kind lane
    }
    set point [free_point [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $y0 $x1 $y1]
    if {$point ne {}} {
      lappend points [list $kind {*}$point $row]
    }
  }
}
# over the control units, a second cluster at each inner grid corner
for {set row [expr {[lindex $control_rows 0] + 1}]} {$row <= [lindex $control_rows 1]} {incr row} {
  for {set column [expr {[lindex $control_columns 0] + 1}]} {$column <= [lindex $control_columns 1]} {incr column} {
    set x [expr {round([$core xMin] + $column * $pitch_x)}]
    set y [expr {round([$core yMin] + $row * $pitch_y)}]
    if {![blocked $x $y]} {
      lappend points [list control $x $y $row]
    }
  }
}

# clock and scan enable of the spare flops
set clock_nets [dict create \
  control [[$block findBTerm core_clk] getNet] \
  lane [[$block findBTerm core_clk] getNet] \
  register [[$block findBTerm cfg_clk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]

set ::spare_cells {}
set listing [open $::env(RESULTS_DIR)/spares.txt w]
puts $listing "# written by flow/spares.tcl: name kind x_um y_um cells (gate: flops; enable: gates)"
set index 0
set total 0
set area 0
# clusters by band of two grid rows: x y low clock flops
set bands [dict create]
foreach point $points {
  lassign $point kind x y row
  set prefix [format "spare_%03d" $index]
  set band [expr {$kind eq "register" ? "cfg" : "b[expr {$row / 2}]"}]
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell$flavour] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_lo]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  set flops {}
  foreach {function cell count} [expr {$kind eq "lane" ? $small_mix : $full_mix}] {
    set master [$db findMaster $cell$flavour]
    if {$master eq "NULL"} {
      utl::error FLW 945 "spares: no cell $cell$flavour"
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${prefix}_${function}_$n]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
          continue
        }
        switch -- [[$iterm getMTerm] getName] {
          CLK { lappend flops $iterm }
          SE { $iterm connect $scan_enable }
          default { $iterm connect $low }
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    lappend ::spare_cells $inst
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  dict lappend bands $band [list $x $y $low [dict get $clock_nets $kind] $flops]
  puts $listing [format "%s %s %.3f %.3f %d" $prefix $kind [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [llength $cells]]
  incr total [llength $cells]
  incr index
}

# A gate serves the clusters of its band that lie within 21 um east of the
# westernmost, so two grid columns (pitch 20.4 um) and, over the control
# units, the corner clusters between them. Its flops then stay within the
# tree stage's gate span (30 um) and get short, dense leaves; a gate for a
# whole row got leaves of a few flops over up to 123 um, too slow at the
# clock pin. The gates of a band share one enable flop and its tie, since
# an enable is data and may be slow.
set gate_width [expr {round(21 * $dbu)}]
set gates {}
foreach band [lsort [dict keys $bands]] {
  set group {}
  foreach cluster [lsort -integer -index 0 [dict get $bands $band]] {
    if {[llength $group] > 0 && [lindex $cluster 0] - [lindex $group 0 0] > $gate_width} {
      lappend gates [list $band $group]
      set group {}
    }
    lappend group $cluster
  }
  lappend gates [list $band $group]
}

set gate_master [$db findMaster ICGx1_ASAP7_75t_R]
set hi_master [$db findMaster TIEHIx1$flavour]
set flop_master [$db findMaster SDFHx1$flavour]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set gate_count [dict create]
set enable_sites [dict create]
foreach entry $gates {
  lassign $entry band group
  dict incr gate_count $band
  set gate spare_gate_${band}_[expr {[dict get $gate_count $band] - 1}]
  set flops {}
  set sum_x 0
  set sum_y 0
  foreach cluster $group {
    lassign $cluster x y low root cluster_flops
    foreach iterm $cluster_flops {
      lappend flops $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y [expr {$sum_y / [llength $flops]}]
  set icg [odb::dbInst_create $block $gate_master $gate]
  set gclk [odb::dbNet_create $block ${gate}_gclk]
  [$icg findITerm CLK] connect $root
  [$icg findITerm SE] connect $scan_enable
  [$icg findITerm GCLK] connect $gclk
  foreach iterm $flops {
    $iterm connect $gclk
  }
  $icg setLocation [expr {$x - [$gate_master getWidth] / 2}] $y
  $icg setPlacementStatus PLACED
  lappend ::spare_cells $icg
  set area [expr {$area + [$gate_master getWidth] * [$gate_master getHeight]}]
  puts $listing [format "%s gate %.3f %.3f %d" $gate [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [llength $flops]]
  incr total
  dict lappend enable_sites $band [list [expr {abs($x - $middle)}] $x $y $low $root $icg]
}

# The enable flop of a band is a scan flop whose data input is tied high,
# so its QN is low from the first clock edge on; it stands at the band's
# gate nearest the core's middle column. The timer sees a live enable and
# times the gated flops in every mode. A metal fix that puts a spare flop
# to use moves its gate's ENA onto the band's tie-high net.
foreach band [lsort [dict keys $enable_sites]] {
  set sites [dict get $enable_sites $band]
  lassign [lindex [lsort -real -index 0 $sites] 0] distance x y low root
  set hi [odb::dbInst_create $block $hi_master spare_gate_${band}_hi]
  set enable [odb::dbInst_create $block $flop_master spare_gate_${band}_en]
  # net names differ from every instance name: a netlist cannot hold a
  # wire and a cell of one name
  set hi_net [odb::dbNet_create $block spare_gate_${band}_high]
  set enable_net [odb::dbNet_create $block spare_gate_${band}_enable]
  [$hi findITerm H] connect $hi_net
  [$enable findITerm CLK] connect $root
  [$enable findITerm D] connect $hi_net
  [$enable findITerm SE] connect $scan_enable
  [$enable findITerm SI] connect $low
  [$enable findITerm QN] connect $enable_net
  foreach site $sites {
    [[lindex $site 5] findITerm ENA] connect $enable_net
  }
  foreach inst [list $hi $enable] {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    lappend ::spare_cells $inst
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  puts $listing [format "spare_gate_%s_en enable %.3f %.3f %d" $band [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [llength $sites]]
  incr total 2
}
close $listing

# Supply pins first: the database refuses to connect a dont_touch cell, so
# the later global connections of the flow would pass the spares by.
global_connect
foreach inst $::spare_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 947 "spares: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
  # flops and clock gates stay free for the tree builder
  if {![[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 946 [format "spares: %d clusters, %d clock gates, %d cells, %.1f um2" $index \
  [llength $gates] $total [expr {double($area) / $dbu / $dbu}]]
