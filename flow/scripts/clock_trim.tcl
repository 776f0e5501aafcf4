# Clock targets on the routed database
# Sourced by clock_round.tcl in the clock round, after the tree's fanout and
# trunk registers and before any repair, with each corner's extracted
# parasitics loaded. The tree is balanced in the clock-tree stage on
# placement estimates. Once routed and extracted (run 14), three of the
# project's clock targets in doc/floorplan.rst were missed at the slow
# corner:
# - the register port's tree, delayed by a chain of buffers to the core's
#   mean arrival, came 0.165 ns late (limit 0.10 either way): stages of the
#   chain are taken off its end, as many as the offset holds whole;
# - the SRAM clock pins at u_record_ram0 and u_inject_ram came 0.733 and
#   0.757 ns ahead of the core's mean (0.8 to 1.2), behind 540 and 630 um of
#   branch wire to a sg13g2_buf_4 leaf with a 0.3 ns input slew: such a leaf
#   becomes a sg13g2_buf_16 half way along, a repeater on the wire;
# - the core clock's skew read 0.741 ns (limit 0.73), its earliest register
#   0.05 ns before the next, hung on a trunk net beside the leaf buffers
#   that it drives: a register that early moves to the nearest leaf net of
#   that trunk that has room under the fanout limit.
# Arrivals are the session's latest, those of the slow corner.

# Arrivals are read without on-chip variation, as the project's clock check
# reads them, and the constraints' derates are set again at the end.
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late 1.0 $type
}

set trim_block [ord::get_db_block]
set trim_dbu [$trim_block getDbUnitsPerMicron]
set trim_touched {}

proc trim_arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    error "clock_trim: no clock arrivals found"
  }
  return $values
}
proc trim_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
# Register clock pins of a clock, without SRAMs and clock gates
proc trim_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set gate 0
    foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
      if {[llength [get_property $output clocks]] > 0} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  return $pins
}
proc trim_touch {net} {
  if {$net ne "NULL"} {
    lappend ::trim_touched [$net getName]
  }
}
proc trim_reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  trim_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  trim_touch $net
}

set trim_core_pins [trim_register_pins clk]
set trim_core_mean [trim_mean [trim_arrivals $trim_core_pins]]
puts [format "clock_trim: clk registers %d, mean arrival %.3f ns" [llength $trim_core_pins] $trim_core_mean]

# Register port: stages off the end of the delay chain
set chain {}
foreach inst [$trim_block getInsts] {
  if {[regexp {^axi_clock_delay_(\d+)$} [$inst getName] -> index]} {
    lappend chain [list $index $inst]
  }
}
set chain [lmap entry [lsort -integer -index 0 $chain] {lindex $entry 1}]
set axi_pins [trim_register_pins s_axi_aclk]
set offset [expr {[trim_mean [trim_arrivals $axi_pins]] - $trim_core_mean}]
if {[llength $chain] > 1} {
  set first [get_property [get_pins [[lindex $chain 0] getName]/X] arrival_max_rise]
  set last [get_property [get_pins [[lindex $chain end] getName]/X] arrival_max_rise]
  set stage [expr {($last - $first) / ([llength $chain] - 1)}]
  set count [expr {min([llength $chain], max(0, round($offset / $stage)))}]
  puts [format "clock_trim: s_axi_aclk mean %+.3f ns from clk, chain of %d stages of %.3f ns, %d taken off" \
    $offset [llength $chain] $stage $count]
  if {$count > 0} {
    set kept [expr {[llength $chain] - $count}]
    set source [expr {$kept == 0 ? [[[lindex $chain 0] findITerm A] getNet] : [[[lindex $chain [expr {$kept - 1}]] findITerm X] getNet]}]
    set tail [[[lindex $chain end] findITerm X] getNet]
    foreach iterm [$tail getITerms] {
      if {[$iterm isInputSignal]} {
        trim_reconnect $iterm $source
      }
    }
    foreach inst [lrange $chain $kept end] {
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
} else {
  puts [format "clock_trim: s_axi_aclk mean %+.3f ns from clk, no chain to shorten" $offset]
}

# SRAM clock leaves: a late one becomes a strong repeater half way along
set sram_lead_min 0.85
set strong [[ord::get_db] findMaster sg13g2_buf_16]
foreach inst [$trim_block getInsts] {
  if {![string match macro_clock_leaf_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set driver [$input getFirstOutput]
  set sram [lindex [lmap iterm [$output getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}] 0]
  if {$driver eq "NULL" || $sram eq ""} {
    error "clock_trim: [$inst getName] has no driver or no SRAM clock pin"
  }
  set pin_name [[$sram getInst] getName]/[[$sram getMTerm] getName]
  set lead [expr {$trim_core_mean - [get_property [get_pins $pin_name] arrival_max_rise]}]
  if {$lead >= $sram_lead_min} {
    puts [format "clock_trim: %s %.3f ns ahead, left as it is" $pin_name $lead]
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  lassign [$sram getAvgXY] found sx sy
  # Half way, or as near as lies clear of every macro and its halo
  set placed 0
  foreach t {0.5 0.45 0.4 0.35 0.3 0.25 0.2 0.15 0.1} {
    set x [expr {round($sx + $t * ($dx - $sx)) - [$strong getWidth] / 2}]
    set y [expr {round($sy + $t * ($dy - $sy))}]
    set clear 1
    foreach macro [$trim_block getInsts] {
      if {![[$macro getMaster] isBlock]} {
        continue
      }
      set mbox [$macro getBBox]
      set halo [expr {20 * $trim_dbu}]
      if {$x > [$mbox xMin] - $halo && $x < [$mbox xMax] + $halo && $y > [$mbox yMin] - $halo && $y < [$mbox yMax] + $halo} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    puts [format "clock_trim: %s %.3f ns ahead, no clear place between its pin and %s, left as it is" $pin_name $lead [[$driver getInst] getName]]
    continue
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $strong
  $inst setLocation $x $y
  $inst setDoNotTouch $held
  trim_touch $input
  trim_touch $output
  puts [format "clock_trim: %s %.3f ns ahead: %s now sg13g2_buf_16 at (%.1f, %.1f) um, %.2f of the way from the pin to %s" \
    $pin_name $lead [$inst getName] [expr {$x / double($trim_dbu)}] [expr {$y / double($trim_dbu)}] $t [[$driver getInst] getName]]
}

# Core clock: an early register on a trunk net moves to a leaf net of it
set skew_limit 0.73
set skew_aim [expr {$skew_limit - 0.04}]
set arrivals {}
foreach pin $trim_core_pins {
  lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
}
set arrivals [lsort -real -index 0 $arrivals]
set latest [lindex $arrivals end 0]
puts [format "clock_trim: clk skew %.3f ns, %.3f to %.3f ns" [expr {$latest - [lindex $arrivals 0 0]}] [lindex $arrivals 0 0] $latest]
foreach entry $arrivals {
  lassign $entry arrival pin
  if {$latest - $arrival <= $skew_aim} {
    break
  }
  set iterm [sta::sta_to_db_pin $pin]
  set trunk [$iterm getNet]
  lassign [$iterm getAvgXY] found px py
  set best ""
  set best_distance 0
  foreach load [$trunk getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set buffer [$load getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    set leaf [[$buffer findITerm X] getNet]
    set sinks [lmap i [$leaf getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]
    set registers_only 1
    foreach sink $sinks {
      set sink_master [[[$sink getInst] getMaster] getName]
      if {![[[$sink getInst] getMaster] isSequential] || [string match *lgcp* $sink_master] || [string match sg13g2_buf_* $sink_master]} {
        set registers_only 0
      }
    }
    if {!$registers_only || [llength $sinks] >= 8} {
      continue
    }
    lassign [[$buffer findITerm X] getAvgXY] found bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts [format "clock_trim: %s at %.3f ns has no leaf net of %s with room, left as it is" [get_full_name $pin] $arrival [$trunk getName]]
    continue
  }
  trim_reconnect $iterm $best
  puts [format "clock_trim: %s at %.3f ns moves from trunk %s to leaf %s, %.1f um away" \
    [get_full_name $pin] $arrival [$trunk getName] [$best getName] [expr {$best_distance / double($trim_dbu)}]]
}

# Touched nets are estimated from placement by eco.tcl once repair_design
# has run (estimating them here crashed the estimator, computeAverageCutResistance).

# The constraints' derates again
set handle [open $::env(FUNC_SDC)]
set derates [lsearch -all -inline -regexp [split [read $handle] \n] {^\s*set_timing_derate\s}]
close $handle
if {[llength $derates] == 0} {
  error "clock_trim: no set_timing_derate in $::env(FUNC_SDC) to set again"
}
foreach line $derates {
  eval $line
}

proc trim_estimate {} {
  est::set_parasitics_src placement
  set count 0
  foreach name [lsort -unique $::trim_touched] {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
      est::estimate_parasitic_net [get_nets $name]
      incr count
    }
  }
  set core [trim_mean [trim_arrivals [trim_register_pins clk]]]
  puts [format "clock_trim: %d touched nets estimated, s_axi_aclk mean %+.3f ns from clk (with derates)" \
    $count [expr {[trim_mean [trim_arrivals [trim_register_pins s_axi_aclk]]] - $core}]]
}
