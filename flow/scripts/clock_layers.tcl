# Clock layers: the clock nets above the leaf level that leave Metal4 and
# Metal5 are routed again, with guides on those two layers only
# Run by `make clock` in the flow variant clock, after the clock round, as
# routing passes of one session each (CLOCK_LAYERS_PASS counts them from 1)
# and a last session that only finishes (CLOCK_LAYERS_LAST = 1). Each reads
# and writes the variant's 5_route.odb.
#
# Two causes put such nets on Metal2 and Metal3 (runs 14, 16 and 17):
# - the ECO rounds route changed nets with the incremental global router,
#   which gave a rerouted clock trunk signal layers, although the flow's
#   clock range was set;
# - the detailed router leaves its guides where a track is blocked, mostly
#   as short Metal3 jogs under the TopMetal1 stripes, where the grid's via
#   stacks cross Metal4 and Metal5.
# The first pass routes such clock nets again by a whole global route whose
# layer range for every net is Metal4 to Metal5, which mends the first
# cause. Each later pass routes again the nets that the detailed router took
# off those layers, behind keep-outs on Metal2 and Metal3 where it left them
# (clock_keepouts.tcl). The keep-outs are routing obstructions, which the
# detailed router reads only when it starts in a session, hence a session a
# pass. A pass whose detailed route ends with a violation is not written, and
# the passes after it do nothing (clock_layers.stop), so the database keeps
# the last clean pass. The last session removes the keep-outs, places the
# fill and writes the rules report of the step
# (rules_clock_layers_after.rpt).

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] rules_setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::clock_layers_dir [file dirname [file normalize [info script]]]

# The nets that the rules report finds
proc clock_layers_offenders {report} {
  set ::env(RULES_REPORT) $report
  # The report collects cells by row in a global array
  array unset ::row_cells
  catch {uplevel #0 [list source [file join $::clock_layers_dir rules_report.tcl]]}
  if {![file exists $report] || ![info exists ::clock_detail]} {
    error "clock_layers: the rules report $report was not written"
  }
  set nets {}
  foreach line $::clock_detail {
    if {![regexp {^  (\S+): (\d+) shapes off Metal4 and Metal5$} $line -> name count]} {
      error "clock_layers: unparsed rules report line '$line'"
    }
    lappend nets $name
  }
  return $nets
}

source [file join $::clock_layers_dir clock_keepouts.tcl]

set last $::env(CLOCK_LAYERS_LAST)
set pass [expr {$last ? "finish" : $::env(CLOCK_LAYERS_PASS)}]
set stop_file $::env(RESULTS_DIR)/clock_layers.stop
set offenders {}
if {!$last} {
  if {$pass == 1} {
    file delete $stop_file
  }
  if {[file exists $stop_file]} {
    puts "clock_layers: pass $pass not run: [string trim [read [set handle [open $stop_file]]]][close $handle]"
  } else {
    set offenders [clock_layers_offenders $::env(REPORTS_DIR)/rules_clock_layers_before_$pass.rpt]
    puts "clock_layers: pass $pass, $::clock_violations shapes of [llength $offenders] clock nets off Metal4 and Metal5 before"
  }
}

# Each net loses its wire, and a whole global route routes the nets without
# wires, the others staying as they are. The incremental mode of the ECO
# rounds gave macro_clock_west guides on Metal2 and Metal3 again here, with
# every range set to Metal4 and Metal5, and left 144 shapes of 204; a whole
# route of the nets holding those 144 left 73 (trials on the run-17 clock
# database).
#
# The detailed router reads its layers from the same command, so it gets the
# flow's ranges back. With Metal4 and Metal5 alone for every net it cannot
# mend a spacing miss at a pin beside such a net, since the other net may not
# move either: it stalled at 32 misses, and a second pass with the flow's
# ranges left them (trials on the run-17 base database).
if {[llength $offenders] > 0} {
  # Every net of the clock network is a clock net to the router
  foreach net [sta::find_all_clk_nets] {
    $net setSigType CLOCK
  }
  remove_fillers
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  if {$pass > 1} {
    set added [clock_layers_keepouts $::clock_wrong_shapes $offenders [expr {$pass > 2}]]
    foreach obstruction $added {
      odb::dbBoolProperty_create $obstruction clock_layers_keepout 1
    }
    puts "clock_layers: pass $pass, [llength $added] keep-outs added"
  }
  set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
  foreach name $offenders {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "clock_layers: no net $name"
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "clock_layers: pass $pass, [llength $offenders] nets to route again on Metal4 and Metal5"
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_layers_$pass.rpt -verbose

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
  set_thread_count $::env(NUM_CORES)
  set drc_report $::env(REPORTS_DIR)/5_clock_layers_drc_$pass.rpt
  detailed_route -output_drc $drc_report \
    -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set round 0
  while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route -output_drc $drc_report \
        -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    incr round
  }
  check_antennas -report_file $::env(REPORTS_DIR)/clock_layers_antennas_$pass.log
  # The detailed router's last report must hold no violation
  set handle [open $drc_report]
  set drc_text [read $handle]
  close $handle
  set drc_count [regexp -all -line {^\s*violation type:} $drc_text]
  if {$drc_count > 0} {
    set handle [open $stop_file w]
    puts $handle "pass $pass left $drc_count violations ([file tail $drc_report]) and was not written"
    close $handle
    puts "clock_layers: pass $pass left $drc_count violations and is not written; the database keeps the pass before"
  } else {
    set after [clock_layers_offenders $::env(REPORTS_DIR)/rules_clock_layers_pass$pass.rpt]
    puts "clock_layers: pass $pass, $::clock_violations shapes of [llength $after] clock nets off Metal4 and Metal5 after"
    write_db $::env(RESULTS_DIR)/5_route.odb
  }
}

if {$last} {
  # Last pass: the keep-outs go
  set removed 0
  foreach obstruction [$block getObstructions] {
    if {[odb::dbBoolProperty_find $obstruction clock_layers_keepout] != "NULL"} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "clock_layers: $removed keep-outs removed"

  # rules_setup.tcl's padding is cleared ahead of the fill, as in eco.tcl
  remove_fillers
  set_placement_padding -masters $padded -left 0 -right 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] == "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    error "clock_layers: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
  }

  set after [clock_layers_offenders $::env(REPORTS_DIR)/rules_clock_layers_after.rpt]
  puts "clock_layers: $::clock_violations shapes of [llength $after] clock nets off Metal4 and Metal5 after"
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
}
