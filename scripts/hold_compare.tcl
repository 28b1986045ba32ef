# hold slack of one run's endpoints at two stages, by class: tclsh
# scripts/hold_compare.tcl ESTIMATE.tsv SIGNOFF.tsv [NEAR], both from
# hold_slack.tcl; with NEAR (ps), only endpoints whose estimate lies below it

proc read_slacks {file} {
  set in [open $file]
  set rows {}
  while {[gets $in line] >= 0} {
    if {[string match #* $line] || [string match endpoint\t* $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "hold compare: $file: cannot read the line '$line'"
    }
    dict set rows [lindex $fields 0] [lrange $fields 2 5]
  }
  close $in
  if {[dict size $rows] == 0} {
    error "hold compare: $file has no endpoints"
  }
  return $rows
}

proc percentile {sorted fraction} {
  lindex $sorted [expr {min([llength $sorted] - 1, int(floor($fraction * [llength $sorted])))}]
}

lassign $argv estimate_file signoff_file near_limit
if {$near_limit eq ""} {
  set near_limit inf
} elseif {![string is double -strict $near_limit]} {
  error "hold compare: NEAR is a slack in ps, not '$near_limit'"
}
set estimate [read_slacks $estimate_file]
set signoff [read_slacks $signoff_file]
set missing 0
set classes {}
dict for {endpoint row} $estimate {
  if {![dict exists $signoff $endpoint]} {
    incr missing
    continue
  }
  lassign $row class estimate_slack - buffers
  if {$estimate_slack >= $near_limit} {
    continue
  }
  set signoff_slack [lindex [dict get $signoff $endpoint] 1]
  dict lappend classes $class [list [expr {$signoff_slack - $estimate_slack}] $estimate_slack $signoff_slack $buffers]
}
if {$missing > 0} {
  error "hold compare: $missing endpoints of $estimate_file are missing from $signoff_file"
}

puts [format "%-13s %6s %7s %7s %7s %7s %7s %7s %9s %9s" class endpoints mean min 1% 5% 95% max "buffered" "est<20"]
foreach class [lsort [dict keys $classes]] {
  set items [dict get $classes $class]
  set differences [lsort -real [lmap item $items {lindex $item 0}]]
  set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
  set buffered [llength [lmap item $items {expr {[lindex $item 3] > 0 ? 1 : [continue]}}]]
  set near [llength [lmap item $items {expr {[lindex $item 1] < 20.0 ? 1 : [continue]}}]]
  puts [format "%-13s %6d %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %9d %9d" $class [llength $differences] $mean \
    [lindex $differences 0] [percentile $differences 0.01] [percentile $differences 0.05] \
    [percentile $differences 0.95] [lindex $differences end] $buffered $near]
}
puts "sign-off minus estimate, ps, over endpoints whose estimate lies below $near_limit ps;"
puts "buffered: endpoints behind a hold buffer; est<20: estimate under 20 ps"
