# Manufacturability rules report on the final database, outside the flow
# The flow's own report counts a rule that a database cannot show yet as
# zero. On the final database every rule must be judged, so a rule that is
# not judged fails here.

read_db $::env(RULES_ODB)
foreach lib $::env(RULES_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(RULES_SDC)

file delete -force $::env(RULES_REPORT)
set broken [catch {source [file join [file dirname [info script]] rules_report.tcl]} message]
if {![file exists $::env(RULES_REPORT)]} {
  puts "FAIL rules: no report written: $message"
  exit 1
}

# Judged in full
set unjudged {}
if {$routed < [llength $trunks]} {
  lappend unjudged "[expr {[llength $trunks] - $routed}] of [llength $trunks] clock nets above the leaf level are not routed"
}
if {[llength $trunks] == 0} {
  lappend unjudged "no clock net above the leaf level, so no tree is built"
}
if {$padded_cells == 0} {
  lappend unjudged "no placed cell has six or more signal pins"
}
if {[llength $unjudged] > 0} {
  set handle [open $::env(RULES_REPORT) a]
  puts $handle "Not judged: [join $unjudged {; }]"
  close $handle
}

set counts {}
foreach {rule count} {clock clock_violations padding padding_violations tracks track_violations} {
  lappend counts "$rule [expr {[info exists $count] ? [set $count] : {not counted}}]"
}
set counts [join $counts {, }]
if {$broken} {
  puts "FAIL rules: $counts ($message)"
  exit 1
}
if {[llength $unjudged] > 0} {
  puts "FAIL rules: $counts, not judged: [join $unjudged {; }]"
  exit 1
}
puts "PASS rules: $counts violations, report $::env(RULES_REPORT)"
