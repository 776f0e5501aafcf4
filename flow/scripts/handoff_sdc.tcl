# Constraints of batara_lct for one mode, written out as read
# The committed SDC sources sign-off's port-budget procedures, which the chip
# does not have, so the hand-off copy is written by OpenSTA once the
# constraints are read. Port delays then name the register whose arrival is
# nearest the mean at the slow corner as their reference pin.

read_db $::env(HANDOFF_ODB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# Parasitics, checked when written
read_spef $::env(HANDOFF_SPEF)

# Constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set written $::env(HANDOFF_SDC).written
write_sdc -no_timestamp $written

# Every object that the copy names must exist, and it must source nothing
set handle [open $written]
set text [read $handle]
close $handle
file delete $written
if {[regexp -line {^\s*source\s} $text]} {
  error "handoff_sdc: the written constraints still source a file"
}
set missing 0
set checked 0
foreach {match kind name} [regexp -all -inline {\[get_(ports|pins|cells|nets|clocks) \{([^\}]*)\}\]} $text] {
  if {[info exists seen($kind,$name)]} {
    continue
  }
  set seen($kind,$name) 1
  incr checked
  if {[llength [get_$kind -quiet $name]] != 1} {
    incr missing
    puts "handoff_sdc: $kind $name does not match exactly one object"
  }
}
if {$checked == 0 || $missing > 0} {
  error "handoff_sdc: $missing of $checked names in the written constraints do not match"
}

set handle [open $::env(HANDOFF_SDC) w]
puts $handle "# batara_lct, mode $::env(HANDOFF_MODE), written from [file tail $::env(HANDOFF_MODE_SDC)] on [file tail $::env(HANDOFF_ODB)] by flow/scripts/handoff_sdc.tcl"
puts -nonewline $handle $text
close $handle
puts "handoff_sdc: $checked names checked in $::env(HANDOFF_SDC)"
