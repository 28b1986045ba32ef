set kit_corners {slow WC fast BC typical TC}
set kit [dict get $kit_corners $::env(VIEWS_CORNER)]

source [file join [file dirname [info script]] gate_liberty.tcl]
set libs [gate_liberty_copies [concat $::env(${kit}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  [file join [pwd] liberty_$::env(VIEWS_CORNER)]]
foreach lib $libs {
  read_liberty $lib
}

read_verilog $::env(VIEWS_NETLIST)
link_design dmap
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# Sign-off times recovery, removal and clock gating checks as well. These
# are settings of the timer, not constraints, so the SDC cannot carry them.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# parasitics
# A driver without parasitics is only a fault when its net has a load. The
# supply ports, unused inputs, tie cells and the clock tree's dummy loads
# have none. The supply pins of the cells have no direction in the netlist.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
  $text -> unannotated names partial]} {
  error "views: cannot read report_parasitic_annotation"
}
set drivers [lmap line [split $names \n] {
  expr {[string trim $line] eq "" ? [continue] : [string trim $line]}
}]
if {[llength $drivers] != $unannotated} {
  error "views: $unannotated unannotated drivers reported, [llength $drivers] listed"
}
set loaded 0
foreach name $drivers {
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "views: unannotated driver $name not found"
  }
  if {$net ne "" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]] > 0} {
    puts "views: no parasitics on $name, which drives [get_full_name $net]"
    incr loaded
  }
}

set_cmd_units -time ns -capacitance fF
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -digits 4 > $::env(VIEWS_CHECK_PATHS)_setup.rpt
report_checks -path_delay min -digits 4 > $::env(VIEWS_CHECK_PATHS)_hold.rpt

# The block's own model is read last, because a library cell named dmap
# could stand in for the netlist's top module at the link.
read_liberty $::env(VIEWS_LIB)
set model [get_lib_cells */dmap]
if {[llength $model] != 1} {
  error "views: [llength $model] cells named dmap in the timing model"
}

set out [open $::env(VIEWS_CHECK_REPORT) w]
puts $out "mode $::env(VIEWS_MODE)"
puts $out "corner $::env(VIEWS_CORNER)"
puts $out "setup [format %.6f $setup]"
puts $out "hold [format %.6f $hold]"
puts $out "unannotated $unannotated"
puts $out "partially_unannotated $partial"
puts $out "loaded_unannotated $loaded"
puts $out "model_area [format %.4f [get_property $model area]]"
close $out
