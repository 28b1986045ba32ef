# The router's own design-rule check over the boxes around an ECO's
# rerouted nets, on the whole database with every net as routed wiring
# (flow/eco_route.py calls it after each routing round). Inside the scratch
# database of flow/eco_route.py the held nets are fixed special wiring, and
# the router does not keep its corner-to-corner spacing against those; here
# both sides are regular wires again.
#
# The check cuts the block into windows of the global-routing grid, and a
# shape cut at a window's edge can show a corner that is not drawn. It runs
# once on each of two grids (DMAP_DRC_STEPS, um), and
# flow/eco_route.py keeps the markers that both runs give.
#
# Environment: DMAP_DRC_DB (database), DMAP_DRC_BOXES (one box a line:
# x0 y0 x1 y1 in database units), DMAP_DRC_OUT (report prefix; one report
# a grid step, PREFIX_STEP.rpt), DMAP_DRC_STEPS.
read_db $::env(DMAP_DRC_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
set handle [open $::env(DMAP_DRC_BOXES)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 4} {
    lappend boxes $line
  }
}
close $handle
if {[llength $boxes] == 0} {
  utl::error FLW 960 "eco drc: no boxes in $::env(DMAP_DRC_BOXES)"
}
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set die [$block getDieArea]
foreach step_um $::env(DMAP_DRC_STEPS) {
  set step [expr {round($step_um * $dbu)}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step + 1}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step + 1}] $step
  set report $::env(DMAP_DRC_OUT)_$step_um.rpt
  set out [open $report w]
  close $out
  set index 0
  foreach box $boxes {
    set part $::env(DMAP_DRC_OUT)_${step_um}_$index.rpt
    drt::check_drc -box $box -output_file $part
    set in [open $part]
    set text [read $in]
    close $in
    set out [open $report a]
    puts -nonewline $out $text
    close $out
    file delete $part
    incr index
  }
  utl::info FLW 961 "eco drc: grid step $step_um um, [llength $boxes] boxes checked, report $report"
}
puts "ECO DRC FINISHED"
