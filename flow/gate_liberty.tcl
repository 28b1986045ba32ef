# clock gates
# The kit conditions the clock gates' falling CLK to GCLK arc on
# (ENA) + (!ENA * SE). With scan_en held at 1 in shift that is constant
# true, and OpenSTA then disables the unconditioned arc beside it, the only
# rising one, so every clock behind a gate is lost and its paths go untimed.
# Sign-off reads the gates without that condition, and so do the views'
# writers and their read-back check, from copies in a folder of their own.
# Returns the libraries to read: the copies where a condition was dropped,
# the kit's files elsewhere.
proc gate_liberty_copies {libs copies} {
  set condition {when : "(ENA) + (!ENA * SE)";}
  file mkdir $copies
  set dropped 0
  set result {}
  foreach lib $libs {
    if {[file extension $lib] eq ".gz"} {
      lappend result $lib
      continue
    }
    set in [open $lib]
    set lines [split [read $in] \n]
    close $in
    set kept {}
    set previous ""
    foreach line $lines {
      if {[string trim $line] eq $condition && [string trim $previous] eq "timing_type : combinational_fall;"} {
        incr dropped
      } else {
        lappend kept $line
      }
      set previous $line
    }
    if {[llength $kept] == [llength $lines]} {
      lappend result $lib
      continue
    }
    set copy [file join $copies [file tail $lib]]
    set out [open $copy.[pid] w]
    puts -nonewline $out [join $kept \n]
    close $out
    file rename -force $copy.[pid] $copy
    lappend result $copy
  }
  if {$dropped == 0} {
    error "views: no clock gate arc condition found in [llength $libs] libraries"
  }
  puts "views: $dropped clock gate arc conditions dropped"
  return $result
}
