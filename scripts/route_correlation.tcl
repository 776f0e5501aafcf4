# Global route against detailed route on the worst setup paths
#
# Reads the routed database (5_route.odb, which keeps the global router's
# guides) and the slow corner's scaled extraction of it, finds the worst
# setup endpoints, and times each of them twice: with the extraction, and
# with the global router's estimate, as the flow's repair at global route
# sees it (the platform's layer RC). For every net along the extracted worst
# path it prints the driver, the global-route and detailed-route lengths,
# the pins' half-perimeter and the net's wire capacitance under each model,
# so that a gap between the two slacks can be laid on detours (longer
# routes) or on the model (the same length at another capacitance).
#
#   ROUTE_ODB=.../5_route.odb ROUTE_SPEF=.../slow.spef [ROUTE_PATHS=20] \
#     openroad -no_init -exit scripts/route_correlation.tcl
#
# Fails when the database has no global routes, when the extraction leaves
# a path net unannotated, or when a figure cannot be read.

set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {ROUTE_ODB ROUTE_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "route_correlation: set $name to an existing file"
  }
}
set count 20
if {[info exists ::env(ROUTE_PATHS)]} {
  set count $::env(ROUTE_PATHS)
}
set platform /opt/orfs/flow/platforms/ihp-sg13g2
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
set pdk /opt/pdk
if {[info exists ::env(PDK_ROOT)]} {
  set pdk $::env(PDK_ROOT)
}

read_db $::env(ROUTE_ODB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      read_liberty $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_slow_1p08V_125C.lib
      incr macros
    }
  }
}
if {$macros == 0} {
  error "route_correlation: no macro masters in $::env(ROUTE_ODB)"
}
if {![grt::have_routes]} {
  error "route_correlation: $::env(ROUTE_ODB) holds no global routes"
}

read_spef $::env(ROUTE_SPEF)
set ::clock_tree_built 1
read_sdc $root/flow/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ROUTE_SPEF)

proc is_setup {path_end} {
  if {[$path_end is_path_delay] || [$path_end is_unconstrained]} {
    return 0
  }
  return [expr {[$path_end is_output_delay] || [$path_end check_role] eq "setup"}]
}

proc worst_setup {endpoint} {
  set worst ""
  foreach path_end [find_timing_paths -to $endpoint -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {![is_setup $path_end]} {
      continue
    }
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Wire capacitance of a net under the parasitics in force: the total load
# seen by its driver less the pins' capacitance.
proc wire_cap {driver} {
  set net [get_nets -of_objects $driver]
  # In fF for the report only: set_layer_rc reads the command units too.
  set_cmd_units -capacitance fF
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set text [sta::redirect_string_end]
  set_cmd_units -capacitance pF
  # One figure, or a range "min-max": the larger is taken.
  if {![regexp {Wire capacitance:\s+([0-9.eE+]+)(?:-([0-9.eE+]+))?\s} $text -> low high]} {
    error "route_correlation: no wire capacitance for [get_full_name $net]:\n$text"
  }
  if {$high eq ""} {
    return $low
  }
  return [expr {max($low, $high)}]
}

proc half_perimeter {driver} {
  set net [sta::sta_to_db_net [get_nets -of_objects $driver]]
  if {$net eq "NULL"} {
    error "route_correlation: no database net for [get_full_name $driver]"
  }
  set bbox [$net getTermBBox]
  set hpwl [expr {([$bbox xMax] - [$bbox xMin] + [$bbox yMax] - [$bbox yMin]) / 1000.0}]
  return $hpwl
}

# Endpoints by extracted slack
set endpoints {}
set ends [find_timing_paths -path_delay max -group_path_count [expr {10 * $count}] -endpoint_path_count 1 -sort_by_slack]
foreach path_end $ends {
  if {![is_setup $path_end]} {
    continue
  }
  if {[$path_end pin] ni $endpoints} {
    lappend endpoints [$path_end pin]
  }
  if {[llength $endpoints] == $count} {
    break
  }
}
if {[llength $endpoints] == 0} {
  error "route_correlation: no setup endpoint found"
}

# Extraction: slack and the nets along each worst path
set path_nets {}
foreach endpoint $endpoints {
  set worst [worst_setup $endpoint]
  set name [get_full_name $endpoint]
  set slack_c($name) [sta::time_sta_ui [$worst slack]]
  # The path's pins run from the endpoint back to the clock source: keep
  # the data path's drivers, from the launch pin on, in path order.
  set drivers {}
  foreach pin [lreverse [[$worst path] pins]] {
    if {[get_property $pin direction] eq "output" && ![sta::is_clock $pin] && [llength [get_nets -quiet -of_objects $pin]] == 1} {
      lappend drivers $pin
    }
  }
  set nets($name) {}
  foreach driver $drivers {
    set net_name [get_full_name [get_nets -of_objects $driver]]
    lappend nets($name) [list $net_name [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name]]
    if {![info exists cap_c($net_name)]} {
      set cap_c($net_name) [wire_cap $driver]
      set driver_of($net_name) $driver
      lappend path_nets $net_name
    }
  }
}
set wns_c [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns_c [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# Global route estimate, as the flow's repair at global route reads it: the
# platform's layer RC, then ROUTE_GRT_RC if given (a file of set_layer_rc
# lines by corner, of which the slow corner's are taken, since this session
# has one corner).
source $platform/setRC.tcl
set model "platform setRC.tcl"
if {[info exists ::env(ROUTE_GRT_RC)] && $::env(ROUTE_GRT_RC) ne ""} {
  set taken 0
  set f [open $::env(ROUTE_GRT_RC)]
  set lines [split [read $f] "\n"]
  close $f
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^set_layer_rc -corner (\S+) (.*)$} $line -> corner rest]} {
      error "route_correlation: unparsed line in $::env(ROUTE_GRT_RC): $line"
    }
    if {$corner eq "slow"} {
      eval set_layer_rc $rest
      incr taken
    }
  }
  if {$taken == 0} {
    error "route_correlation: no slow corner line in $::env(ROUTE_GRT_RC)"
  }
  set model "platform setRC.tcl and $taken slow-corner lines of $::env(ROUTE_GRT_RC)"
}
estimate_parasitics -global_routing
foreach endpoint $endpoints {
  set name [get_full_name $endpoint]
  set worst [worst_setup $endpoint]
  set slack_g($name) [sta::time_sta_ui [$worst slack]]
}
foreach net_name $path_nets {
  set cap_g($net_name) [wire_cap $driver_of($net_name)]
}
set wns_g [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns_g [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# Global route lengths of the path nets, from the router's own report
set wl_file [file join [pwd] route_correlation_wl.csv]
if {[info exists ::env(ROUTE_WL_FILE)]} {
  set wl_file $::env(ROUTE_WL_FILE)
}
set net_objects {}
foreach net_name $path_nets {
  lappend net_objects [get_nets -of_objects $driver_of($net_name)]
}
report_wire_length -global_route -detailed_route -net $net_objects -file $wl_file
set in [open $wl_file]
set header [regexp -all -inline {\S+} [gets $in]]
set tool_col [lsearch -exact $header tool]
set name_col [lsearch -exact $header net]
set wl_col [lsearch -exact $header total_wl]
if {$tool_col < 0 || $name_col < 0 || $wl_col < 0} {
  error "route_correlation: cannot read the columns of $wl_file: $header"
}
while {[gets $in line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  set tool [lindex $fields $tool_col]
  if {$tool eq "grt:" || $tool eq "drt:"} {
    set len($tool,[string map {\\[ [ \\] ]} [lindex $fields $name_col]]) [lindex $fields $wl_col]
  }
}
close $in
foreach net_name $path_nets {
  foreach tool {grt: drt:} {
    if {![info exists len($tool,$net_name)]} {
      error "route_correlation: no $tool length for $net_name in $wl_file"
    }
  }
}

puts ""
puts "route_correlation: $::env(ROUTE_ODB)"
puts "global-route model: $model"
puts [format "worst setup slack: global route %.3f, extraction %.3f ns; TNS %.2f, %.2f ns" $wns_g $wns_c $tns_g $tns_c]
puts ""
set rank 0
set sum(g) 0.0
set sum(c) 0.0
foreach endpoint $endpoints {
  incr rank
  set name [get_full_name $endpoint]
  puts [format "%2d  slack %7.3f (global route) %7.3f (extraction)  %s" $rank $slack_g($name) $slack_c($name) $name]
  foreach entry $nets($name) {
    lassign $entry net_name driver cell
    set hpwl [half_perimeter $driver_of($net_name)]
    puts [format "      %-16s wire %7.1f / %7.1f fF  length grt %7.1f  drt %7.1f  hpwl %7.1f um  %s" \
      $cell $cap_g($net_name) $cap_c($net_name) $len(grt:,$net_name) $len(drt:,$net_name) $hpwl $net_name]
  }
  set sum(g) [expr {$sum(g) + $slack_g($name)}]
  set sum(c) [expr {$sum(c) + $slack_c($name)}]
}
puts [format "mean slack of these endpoints: global route %.3f, extraction %.3f ns" [expr {$sum(g) / $rank}] [expr {$sum(c) / $rank}]]
