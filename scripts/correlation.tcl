# Setup paths and clock arrivals of the routed database under wire estimates and extraction

set root [file normalize [file join [file dirname [info script]] ..]]
set odb $root/build/flow/results/ihp-sg13g2/batara_lct/base/6_final.odb
if {[info exists ::env(CORRELATION_ODB)]} {
  set odb $::env(CORRELATION_ODB)
}
if {![info exists ::env(CORRELATION_SPEF)]} {
  error "correlation: set CORRELATION_SPEF to the slow corner's extraction of $odb (C_UNIT 1.12 PF)"
}
set spef $::env(CORRELATION_SPEF)
set platform /opt/orfs/flow/platforms/ihp-sg13g2
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
set pdk /opt/pdk
if {[info exists ::env(PDK_ROOT)]} {
  set pdk $::env(PDK_ROOT)
}

# Design and slow corner libraries
read_db $odb
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
      read_liberty $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_slow_1p08V_125C.lib
    }
  }
}
if {[llength $macros] == 0} {
  error "correlation: no macro masters in $odb"
}

# Constraints with the built tree
# The SDC picks its port reference registers from the clock arrivals, so it
# is read with the extraction in, as in sign-off. The extraction is read
# again afterwards, because a load set after read_spef is timed wrongly
# until then.
read_spef $spef
set ::clock_tree_built 1
read_sdc $root/flow/constraints/func.sdc
set_propagated_clock [all_clocks]

# Macro clock pins
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend macro_clock_pins $pin
    }
  }
}
set macro_clock_pins [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_clock_pins]

# Setup checks only: recovery and set_max_delay paths are left out.
proc is_setup {path_end} {
  if {[$path_end is_path_delay] || [$path_end is_unconstrained]} {
    return 0
  }
  return [expr {[$path_end is_output_delay] || [$path_end check_role] eq "setup"}]
}

# Worst setup path to each endpoint, then the clock arrivals
proc measure {case endpoints} {
  upvar #0 result result macro_clock_pins macro_clock_pins
  foreach endpoint $endpoints {
    set worst ""
    foreach path_end [find_timing_paths -to $endpoint -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {![is_setup $path_end]} {
        continue
      }
      if {$worst eq "" || [$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      set result($case,$endpoint) {}
      continue
    }
    set path [$worst path]
    set data [expr {[$path arrival] - [[$path start_path] arrival]}]
    set result($case,$endpoint) [list [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui $data]]
  }
  set result($case,wns) [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set result($case,tns) [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  foreach clock {clk s_axi_aclk} {
    set result($case,$clock) [mean_clock_arrival $clock]
  }
  foreach pin $macro_clock_pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set result($case,[get_full_name $pin]) [expr {($early + $late) / 2}]
  }
}

# Extraction
read_spef $spef
set endpoints {}
set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $ends] {
  if {![is_setup $path_end]} {
    continue
  }
  if {[$path_end pin] ni $endpoints} {
    lappend endpoints [$path_end pin]
  }
  if {[llength $endpoints] == 20} {
    break
  }
}
measure c $endpoints

# Platform estimate from placement
source $platform/setRC.tcl
estimate_parasitics -placement
measure a $endpoints

# Fitted estimate from placement
source $root/flow/scripts/wire_rc.tcl
estimate_parasitics -placement
measure b $endpoints

# Extraction again
# Each model replaces the previous one in the session, so the extraction
# must give the same figures the second time.
read_spef $spef
measure check $endpoints
foreach endpoint [concat $endpoints wns tns clk s_axi_aclk] {
  if {$result(c,$endpoint) ne $result(check,$endpoint)} {
    error "correlation: $endpoint reads $result(check,$endpoint) after the estimates, against $result(c,$endpoint) before"
  }
}

# Tables
puts ""
puts "Setup at the slow corner: (a) platform RC from placement, (b) wire_rc.tcl from placement, (c) extraction"
puts [format "%-4s %8s %8s %8s   %8s %8s %8s   %s" "" "slack a" "b" "c" "data a" "b" "c" "endpoint"]
set rank 0
foreach endpoint $endpoints {
  incr rank
  set row [format "%-4d" $rank]
  foreach column {0 1} {
    foreach case {a b c} {
      if {[llength $result($case,$endpoint)] == 0} {
        append row [format " %8s" "none"]
      } else {
        append row [format " %8.3f" [lindex $result($case,$endpoint) $column]]
      }
    }
    append row "  "
  }
  puts "$row [get_full_name $endpoint]"
}
puts [format "%-4s %8.3f %8.3f %8.3f   worst slack, every max check" "" $result(a,wns) $result(b,wns) $result(c,wns)]
puts [format "%-4s %8.2f %8.2f %8.2f   total negative slack" "" $result(a,tns) $result(b,tns) $result(c,tns)]

puts ""
puts "Clock arrival (ns, midway between early and late)"
puts [format "%8s %8s %8s   %s" "a" "b" "c" "sinks"]
puts [format "%8.3f %8.3f %8.3f   clk registers, mean" $result(a,clk) $result(b,clk) $result(c,clk)]
puts [format "%8.3f %8.3f %8.3f   s_axi_aclk registers, mean" $result(a,s_axi_aclk) $result(b,s_axi_aclk) $result(c,s_axi_aclk)]
foreach pin $macro_clock_pins {
  set name [get_full_name $pin]
  puts [format "%8.3f %8.3f %8.3f   %s" $result(a,$name) $result(b,$name) $result(c,$name) $name]
}
