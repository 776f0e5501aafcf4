# Timing ECO on the routed database, with extracted parasitics
# Run by `make eco` in the flow variant eco. It reads the base variant's
# 5_route.odb and writes 5_route.odb of the variant, which the flow then
# fills and streams as usual.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_SOURCE_DIR)/5_route.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] rules_setup.tcl]

# Constraints with the built tree
# Port budgets count from the tree's mean arrival, as after the tree.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics
# Each corner reads the extraction of eco_extract.tcl with sign-off's
# capacitance scale for that corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_before_$corner.spef
}
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells before the repair
# A cell counts as changed when its master, place, orientation or any pin's
# net changes. Pin swaps and new buffers change only the nets.
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net == "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
}
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [cell_state $inst]
}

# Incremental routing starts ahead of every edit, because the global router
# routes again only the nets that change after it. A clock net created
# before it was left without wires in run 10.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Clock fanout
# Liberty's fanout limit of 8 holds on clock nets too, and the register
# port's tree came with 16 loads on its root buffer. The loads of such a
# net are split by place among new buffers of the tree's own kind, each at
# the centre of its loads.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name [$net getName]_split_$group
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[lindex $member 1] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set inst [odb::dbInst_create $block $clock_buffer $name]
    $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
  }
  puts "eco: clock net [$net getName] split among $groups buffers"
}

# Registers on trunk nets
# The tree builder hangs a few registers on nets that also drive leaf
# buffers, up to 500 um from the driver, where the clock slew at the
# typical corner broke its 150 ps limit. Each such register gets a buffer of
# its own beside it.
set trunk_buffer [[ord::get_db] findMaster sg13g2_buf_8]
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver NULL
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    } elseif {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {$driver == "NULL" || $buffers == 0} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < 400 * $dbu} {
      continue
    }
    set name [[$iterm getInst] getName]_clock_buffer
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set inst [odb::dbInst_create $block $trunk_buffer $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    puts "eco: [[$iterm getInst] getName] on trunk net [$net getName] gets its own clock buffer"
  }
}

# Repair
# Slew and load first, since the reset's fanout tree of small buffers breaks
# both once its wires are real.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Parasitics of new nets
# The session's parasitics come from the SPEF, so a net that an edit makes
# has none (EST-0027) and the net it leaves keeps its old wire. The nets of
# the buffers that this script puts beside a driver or a far pin are
# estimated from placement, one net at a time, and every other net keeps
# its extraction. repair_design's own buffers are left as they are: with
# their nets estimated, a detoured net read short and hid its miss
# (u_rx_stats_ram rd_addr_q[5], -1.27 ns after a first round tried so),
# while the old wire on the driver's net shows it.
array set ::eco_before [array get before]
proc estimate_new_nets {{estimate 1}} {
  est::set_parasitics_src placement
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists ::eco_before([$inst getName])] || [info exists ::estimated([$inst getName])]} {
      continue
    }
    set ::estimated([$inst getName]) 1
    if {!$estimate} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      est::estimate_parasitic_net [get_nets [$net getName]]
      incr count
    }
  }
  puts "eco: parasitics of $count nets on new cells estimated from placement"
}
estimate_new_nets 0

# Slew and load that repair_design leaves
# repair_design finds its violations with the extracted wires but sizes its
# fix with the platform's wire estimate on a Steiner tree, which misses the
# detours of the routed nets: the net from u_desc_ram's A_DOUT[37] to its
# register, 208 um apart, is routed 955 um round the macro below it and
# carries 200 fF against the macro pin's 64 fF (run 10). Each driver that
# still breaks a limit with the extracted wires gets a strong buffer beside
# it, which then drives the whole net; a weak buffer is sized up instead.
proc eco_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  set section ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "----*" $line] || [regexp {^Pin\s+Limit} $line]} {
      continue
    }
    if {[regexp {^max (slew|capacitance)$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
      continue
    }
    error "eco: unread line of report_check_types: '$line'"
  }
  return [lsort -unique $pins]
}
set strong_buffer [lindex [get_lib_cells */sg13g2_buf_8] 0]
# Nets first, from the list taken before any edit, since a buffer put on a
# net takes over its driver's name in the list.
set nets [dict create]
foreach pin_name [eco_violators] {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "eco: $pin_name has no single driving cell pin, left as it is"
    continue
  }
  dict set nets [get_full_name $net] [list [get_full_name $driver] $pin_name]
}
set fixed 0
dict for {net_name found} $nets {
  lassign $found driver_name pin_name
  set driver [get_pins $driver_name]
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  set load [get_pins $pin_name]
  if {[regexp {^sg13g2_buf_(1|2|4)$} $master]} {
    replace_cell $cell sg13g2_buf_8
    puts "eco: $driver_name ($master) sized up to sg13g2_buf_8 for $pin_name"
  } elseif {[regexp {^sg13g2_buf_(8|16)$} $master] && $load ne $driver} {
    # A strong driver is not the fault: the wire to the far pin is, so the
    # buffer goes beside that pin
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    insert_buffer -load_pins $load -buffer_cell $strong_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_load_$fixed
    puts "eco: a buffer beside $pin_name drives it from net $net_name ($master)"
  } else {
    set iterm [sta::sta_to_db_pin $driver]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net $net_name -buffer_cell $strong_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_drive_$fixed
    puts "eco: a buffer beside $driver_name ($master) drives net $net_name for $pin_name"
  }
  incr fixed
}
puts "eco: $fixed drivers of slew or load misses mended after repair_design"
estimate_new_nets

# Weak drivers on critical paths
# An sg13g2_o21ai_1 driving 104 fF of routed wire took 1.44 ns at the slow
# corner (run 11). repair_timing can neither size it, since the library has
# no stronger o21ai, nor buffer it (RSZ-0075). Each driver within the setup
# margin whose output slew is over 0.6 ns gets the same strong buffer.
set weak [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack >= $::env(ECO_SETUP_MARGIN) || [get_property $pin slew_max] <= 0.6} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  dict set weak [get_full_name $net] [list [get_full_name $pin] $slack]
}
set buffered 0
dict for {net_name found} $weak {
  lassign $found driver_name slack
  set driver [get_pins $driver_name]
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_(8|16)$} $master]} {
    continue
  }
  if {[regexp {^sg13g2_buf_(1|2|4)$} $master]} {
    replace_cell $cell sg13g2_buf_8
    puts "eco: $driver_name ($master, slack $slack) sized up to sg13g2_buf_8"
  } else {
    set iterm [sta::sta_to_db_pin $driver]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net $net_name -buffer_cell $strong_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_critical_$buffered
    puts "eco: a buffer beside $driver_name ($master, slack $slack) drives net $net_name"
  }
  incr buffered
}
puts "eco: $buffered weak drivers on critical paths mended"
estimate_new_nets
report_worst_slack -max
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalization
# Unchanged cells are locked, so that only new and resized cells move and
# the rest of the wiring stands.
proc changed_insts {block before_name} {
  upvar #0 $before_name before
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [cell_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}
array set ::eco_cells [array get before]
set locked {}
set moving [dict create]
foreach inst [changed_insts $block ::eco_cells] {
  dict set moving [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The placer does not keep a locked cell's padding clear of new cells, so a
# second pass with every cell free mends the few that abut.
detailed_placement
check_placement -verbose

# Wires of every net on a changed cell are laid again
set changed_nets {}
set changed [changed_insts $block ::eco_cells]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells new, moved or resized, [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
# Antennas, as many rounds as the flow's own detailed route allows
set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Antenna diodes may abut a padded cell, which the rules report allows
# because the wiring is done. The session's padding would fail them in the
# last legality check, so it is cleared here, after the check of the
# legalized cells above.
set_placement_padding -masters $padded -left 0 -right 0

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Every net with a driver and a load must have wires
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
  error "eco: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
