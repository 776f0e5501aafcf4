# Clock round: one more ECO round on the timing ECO's database, with the
# clock targets set first
# Run by `make clock` in the flow variant clock, which reads the ECO
# variant's 5_route.odb. It is eco.tcl as it stands, with clock_trim.tcl
# run just ahead of eco.tcl's repair_design, where the tree's fanout and
# trunk registers are mended and nothing is repaired yet, and the nets that
# it touched estimated just after. eco.tcl calls repair_design once; the
# wrapper below fails the round if that changes.

set ::clock_round_dir [file dirname [file normalize [info script]]]
rename repair_design clock_round_repair_design
set ::clock_round_calls 0
proc repair_design {args} {
  incr ::clock_round_calls
  if {$::clock_round_calls == 1} {
    source [file join $::clock_round_dir clock_trim.tcl]
  }
  clock_round_repair_design {*}$args
  if {$::clock_round_calls == 1} {
    trim_estimate
  }
}
source [file join $::clock_round_dir eco.tcl]
if {$::clock_round_calls != 1} {
  error "clock_round: eco.tcl called repair_design $::clock_round_calls times, not once"
}
