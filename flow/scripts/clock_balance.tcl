# Latency of the register port clock and the SRAM tree
# Sourced by cts_repair.tcl after macro_clock.tcl. The tree builder balances
# each clock on its own, and the core clock's tree is much deeper than the
# register port's 100 flip-flops need. Paths between clk and s_axi_aclk are
# timed as synchronous, so the register port's tree gets a chain of the
# tree's own buffers at its root until its mean arrival is the core's. The
# SRAM tree is delayed the same way to about 1 ns ahead of the core's mean.
# Arrivals are the slow corner's.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_balance_arrivals { pins } {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > -1e6 && $arrival < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock_balance: no clock arrivals found"
  }
  return $arrivals
}

proc clock_balance_mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_balance_register_pins { clock } {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Buffers in a chain between the driver of a clock pin and that pin
proc clock_balance_chain { load prefix count } {
  set block [ord::get_db_block]
  set net [$load getNet]
  lassign [$load getAvgXY] found x y
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set input $net
  set first [expr {[info exists ::clock_balance_count($prefix)] ? $::clock_balance_count($prefix) : 0}]
  set ::clock_balance_count($prefix) [expr {$first + $count}]
  for {set index $first} {$index < $first + $count} {incr index} {
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${prefix}_net_$index]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    set input $output
  }
  # The SRAM root buffer is dont_touch, which also bars changing its input
  set load_inst [$load getInst]
  set held [$load_inst isDoNotTouch]
  $load_inst setDoNotTouch 0
  $load disconnect
  $load connect $input
  $load_inst setDoNotTouch $held
}

# Chain length from the delay of one stage
proc clock_balance_to { load prefix target pins } {
  set net_name [[$load getNet] getName]
  set before [clock_balance_mean [clock_balance_arrivals $pins]]
  # A stage is about 0.1 ns, so less than half of one is left as it is
  if {$before >= $target - 0.05} {
    puts [format "clock_balance: %s at %.3f ns, target %.3f ns, no chain" $net_name $before $target]
    return
  }
  clock_balance_chain $load $prefix 1
  estimate_parasitics -placement
  set after [clock_balance_mean [clock_balance_arrivals $pins]]
  set stage [expr {$after - $before}]
  set count [expr {round(($target - $after) / $stage)}]
  if {$count > 0} {
    clock_balance_chain $load $prefix $count
    estimate_parasitics -placement
  }
  set final [clock_balance_mean [clock_balance_arrivals $pins]]
  puts [format "clock_balance: %s from %.3f to %.3f ns by %d stages of %.3f ns, target %.3f ns" \
    $net_name $before $final [expr {$count + 1}] $stage $target]
}

set core_pins [clock_balance_register_pins clk]
set core_arrivals [clock_balance_arrivals $core_pins]
set core_mean [clock_balance_mean $core_arrivals]
puts [format "clock_balance: clk registers %d, arrival %.3f to %.3f ns, mean %.3f ns" \
  [llength $core_arrivals] [tcl::mathfunc::min {*}$core_arrivals] [tcl::mathfunc::max {*}$core_arrivals] $core_mean]

# Register port clock, ahead of the tree's root buffer
set axi_loads [lmap iterm [[$block findNet s_axi_aclk] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $axi_loads] != 1} {
  error "clock_balance: s_axi_aclk drives [llength $axi_loads] pins, not one root buffer"
}
clock_balance_to [lindex $axi_loads 0] axi_clock_delay $core_mean [clock_balance_register_pins s_axi_aclk]

# SRAM clock pins, fed by macro_clock_root
set sram_pins [lmap entry $::macro_clock_pins {get_pins [lindex $entry 0]/[lindex $entry 1]}]
clock_balance_to [[$block findInst macro_clock_root] findITerm A] macro_clock_delay [expr {$core_mean - 1.0}] $sram_pins
set sram_arrivals [clock_balance_arrivals $sram_pins]
puts [format "clock_balance: SRAM clock pins %.3f to %.3f ns" \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]

detailed_placement
foreach inst [$block getInsts] {
  if {[string match axi_clock_delay_* [$inst getName]] || [string match macro_clock_delay_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
report_clock_latency -clock clk -include_internal_latency
report_clock_latency -clock s_axi_aclk -include_internal_latency
