source $::env(PLATFORM_TCL)
source [file join [file dirname [info script]] gate_liberty.tcl]

# corners
set kit_corners {slow WC fast BC typical TC}
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set kit [dict get $kit_corners $corner]
  # The clock gates are read as sign-off reads them: in shift, the kit's
  # gates pass no rising edge, and the mean clock arrival that the port
  # budgets count from came out over fewer registers than sign-off's.
  set libs [gate_liberty_copies [concat $::env(${kit}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    [file join [pwd] liberty_$corner]]
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(VIEWS_DB)
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The tree is built once core_clk reaches no register clock pin directly.
# The constraints measure their port budgets from it when it is.
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}
set ::clock_tree_built 1
foreach iterm [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
  if {[dict exists $register_clocks [$iterm getName]]} {
    set ::clock_tree_built 0
    break
  }
}
puts "views: clock tree [expr {$::clock_tree_built ? "built" : "not built"}]"

read_sdc $::env(DMAP_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

if {[info exists ::env(VIEWS_SDC)]} {
  # The analysis type is no part of what write_sdc writes, and sign-off
  # times on chip variation, so the line is added for the reading tool.
  write_sdc -no_timestamp $::env(VIEWS_SDC)
  set out [open $::env(VIEWS_SDC) a]
  puts $out "set_operating_conditions -analysis_type on_chip_variation"
  close $out
  exit
}

write_timing_model -library_name dmap_$corners -cell_name dmap $::env(VIEWS_LIB)
set in [open $::env(VIEWS_LIB)]
set text [read $in]
close $in

# footprint
# The model gives the area of the cells inside, but the SoC places the
# block by its outline, so the die area replaces it.
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set footprint [format %.4f [expr {double([$die dx]) * [$die dy] / $micron / $micron}]]
if {[regsub -line {^(    area :) [0-9.]+ *;?$} $text "\\1 $footprint ;" text] != 1} {
  error "views: no single cell area line in the timing model"
}

# supplies
# The model writes the supply ports as signal inputs. They become pg_pins
# on voltage maps at the corner's nominal voltage.
if {![regexp -line {^  nom_voltage +: ([0-9.]+);$} $text -> voltage]} {
  error "views: no nom_voltage in the timing model"
}
set maps {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {$type eq "POWER"} {
    lappend maps "  voltage_map ($name, $voltage);"
    set role primary_power
  } else {
    lappend maps "  voltage_map ($name, 0);"
    set role primary_ground
  }
  set pin "    pin\\(\"$name\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}"
  set pg "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $role;\n    }"
  if {[regsub $pin $text $pg text] != 1} {
    error "views: no single pin $name in the timing model"
  }
}
if {[regsub -line {^  nom_voltage +: [0-9.]+;$} $text "&\n[join $maps \n]" text] != 1} {
  error "views: cannot place the voltage maps"
}

set out [open $::env(VIEWS_LIB) w]
puts -nonewline $out $text
close $out
