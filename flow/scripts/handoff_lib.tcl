# Timing model of batara_lct at one corner
# One corner is loaded in each session: with several, every model gets the
# slow corner's clock-to-output, which hides hold misses at the chip.

read_db $::env(HANDOFF_ODB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# Hand-off constraints without the driving cells of the clock ports
# write_timing_model counts a clock port's driving cell into every arc
# (about 25 ps), so the chip would read hold from the model better than it
# is. The two lines are dropped from a run-time copy.
set handle [open $::env(HANDOFF_SDC)]
set lines [split [read $handle] \n]
close $handle
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{(clk|s_axi_aclk)\}\]$} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 2} {
  error "handoff_lib: $dropped driving-cell lines for clk and s_axi_aclk in $::env(HANDOFF_SDC), expected two"
}
set sdc [file rootname $::env(HANDOFF_LIB)].sdc
set handle [open $sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $sdc
file delete $sdc

# Parasitics at the model's corner
# The kit's extraction rules are nominal only, and sign-off takes the slow
# and fast corners' capacitance as 1.12 and 0.88 times it, written in the
# SPEF header. The model's corner gets the same copy, which is also a
# hand-off view (batara_lct_CORNER.spef).
set scale [dict create slow 1.12 fast 0.88 typ 1]
set corner_spef [file rootname $::env(HANDOFF_LIB)].spef
set in [open $::env(HANDOFF_SPEF)]
set out [open $corner_spef w]
set replaced 0
while {[gets $in line] >= 0} {
  if {!$replaced && [regexp {^\*C_UNIT 1 PF$} $line]} {
    set line "*C_UNIT [dict get $scale $::env(HANDOFF_CORNER)] PF"
    set replaced 1
  }
  puts $out $line
}
close $in
close $out
if {!$replaced} {
  error "handoff_lib: no '*C_UNIT 1 PF' line in $::env(HANDOFF_SPEF)"
}
read_spef $corner_spef

# The SDC's 5% derates do not reach the model (its arcs come out the same
# without them), so the chip applies its own derate to the instance.
write_timing_model -library_name batara_lct_$::env(HANDOFF_CORNER) -cell_name batara_lct $::env(HANDOFF_LIB)
