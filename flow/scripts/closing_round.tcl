# Closing round on the clock database: cell sizes and delay cells, and no
# new net on a long route
# Run by `make closing` in the flow variant closing. It reads the clock
# variant's 5_route.odb, after the clock layers passes, and writes the
# variant's 5_route.odb; the clock layers passes then run on it again.
#
# Each ECO round's repair_design puts an sg13g2_buf_1 on a long net that
# its slew and load margins find, and times the new buffer's net from
# placement, while the net's real route is the old one. In run 29 the last
# of a chain of such buffers (u_desc_ram rdata[26] to eight VC generators)
# drove 265 fF of routed wire at 1.67 ns of slew, and sign-off read
# -0.42 ns where the clock round had estimated +0.06 ns. Rounds of eco.tcl
# on the clock database sized that buffer up and then put the next one on
# the same net. This round calls neither repair_design nor repair_timing.
# Every change is timed on the extracted parasitics of the nets as routed:
# - a cell on a path short of the setup margin is sized up, one drive step,
#   where that lowers the round's total of slack below the margin and breaks
#   no slew, load or hold limit; a resized cell keeps its nets, so their
#   extracted parasitics stay valid;
# - an SRAM clock leaf that leads the mean clk arrival by less than
#   clock_trim.tcl's limit is sized up the same way;
# - a register input short of the hold margin, fed with setup slack to
#   spare, gets a delay cell beside it, on a net of a few um that is
#   estimated from placement.
# Legalization, routing and fill follow eco.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_SOURCE_DIR)/5_route.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] rules_setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_before_$corner.spef
}

# Margins: setup at the slow corner, hold at the fast one. The setup margin
# is left for the clock layers passes that follow, which route clock trunks
# again and can lengthen the data nets beside them.
set ::closing_setup_margin 0.1
set ::closing_hold_margin 0.02
# Setup slack that a register input keeps before it takes a delay cell
set ::closing_setup_room 1.0

proc closing_report {label} {
  puts "closing: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "closing: $label, slew misses [sta::max_slew_violation_count], load misses [sta::max_capacitance_violation_count]"
}
closing_report before

# Cells before the round, as in eco.tcl
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net == "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
}
set block [ord::get_db_block]
array set ::closing_before {}
foreach inst [$block getInsts] {
  set ::closing_before([$inst getName]) [cell_state $inst]
}

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# The next drive of a cell's family in the loaded libraries, or "" at the top
proc closing_stronger {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet */${family}_*] {
    if {![regexp "^${family}_(\[0-9\]+)\$" [get_property $cell name] -> other]} {
      continue
    }
    if {$other > $drive && ($best eq "" || $other < $best_drive)} {
      set best [get_property $cell name]
      set best_drive $other
    }
  }
  return $best
}

# Total of setup slack below the margin, over the failing endpoints
proc closing_shortfall {} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -slack_max $::closing_setup_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set total [expr {$total + $::closing_setup_margin - [get_property $path slack]}]
  }
  return $total
}
proc closing_hold {} {
  return [expr {[sta::worst_slack_cmd min] * 1e9}]
}
proc closing_limits {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# One trial size-up: kept when it lowers the shortfall, adds no slew or load
# miss and leaves hold no worse than the margin allows; undone otherwise
set ::closing_sized {}
proc closing_try {cell master} {
  set from [get_property $cell ref_name]
  set inst [sta::sta_to_db_inst $cell]
  set held [$inst isDoNotTouch]
  set shortfall [closing_shortfall]
  set hold [closing_hold]
  set limits [closing_limits]
  $inst setDoNotTouch 0
  replace_cell $cell $master
  set new_shortfall [closing_shortfall]
  set new_hold [closing_hold]
  set new_limits [closing_limits]
  set kept [expr {$new_shortfall < $shortfall - 1e-4 && $new_limits <= $limits
                  && ($new_hold >= $hold - 1e-4 || $new_hold >= $::closing_hold_margin)}]
  if {!$kept} {
    replace_cell $cell $from
  } else {
    lappend ::closing_sized [get_full_name $cell]
  }
  $inst setDoNotTouch $held
  puts [format "closing: %s %s to %s: shortfall %.4f to %.4f, hold %.4f to %.4f, limits %d to %d, %s" \
    [get_full_name $cell] $from $master $shortfall $new_shortfall $hold $new_hold $limits $new_limits \
    [expr {$kept ? "kept" : "undone"}]]
  return $kept
}

# SRAM clock leaves
# Leads are read without on-chip variation, as clock_trim.tcl and the
# project's clock check read them; the constraints' derates are set again
# after.
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late 1.0 $type
}
proc closing_mean_clk {} {
  set values {}
  foreach pin [all_registers -clock clk -clock_pins] {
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
    if {$gate} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    error "closing: no clk register arrivals"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set sram_lead_min 0.85
set mean_clk [closing_mean_clk]
set leaf_sized 0
foreach inst [$block getInsts] {
  if {![string match macro_clock_leaf_* [$inst getName]]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set lead [expr {$mean_clk - $arrival}]
    puts [format "closing: %s leads the mean clk arrival %.3f ns by %.3f ns" [get_full_name $pin] $mean_clk $lead]
    if {$lead >= $sram_lead_min} {
      continue
    }
    set master [get_property $cell ref_name]
    set stronger [closing_stronger $master]
    if {$stronger eq ""} {
      continue
    }
    $inst setDoNotTouch 0
    replace_cell $cell $stronger
    set new_lead [expr {[closing_mean_clk] - [get_property $pin arrival_max_rise]}]
    if {$new_lead > $lead} {
      puts [format "closing: %s sized from %s to %s, lead %.3f to %.3f ns" [$inst getName] $master $stronger $lead $new_lead]
      incr leaf_sized
    } else {
      replace_cell $cell $master
      puts [format "closing: %s left %s, lead %.3f ns at %s" [$inst getName] $master $lead $stronger]
    }
    $inst setDoNotTouch 1
  }
}
puts "closing: $leaf_sized SRAM clock leaves sized up"
set handle [open $::env(FUNC_SDC)]
set derates [lsearch -all -inline -regexp [split [read $handle] \n] {^\s*set_timing_derate\s}]
close $handle
if {[llength $derates] == 0} {
  error "closing: no set_timing_derate in $::env(FUNC_SDC) to set again"
}
foreach line $derates {
  eval $line
}
closing_report "after the SRAM clock leaves"

# Setup: one drive step on the slowest stage of each path short of the
# margin that has a stronger cell, rounds until no path is short or no trial
# is kept. A cell tried once is not tried again.
array set ::closing_tried {}
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $::closing_setup_margin \
               -group_path_count 200 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  # Candidates from every short path, before any change
  set candidates {}
  foreach path $paths {
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_register_clock]} {
        set cell [get_cells -of_objects $pin]
        lappend stages [list [expr {$arrival - $previous}] [get_full_name $cell]]
      }
      set previous $arrival
    }
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      set name [lindex $stage 1]
      if {[info exists ::closing_tried($name)]} {
        continue
      }
      set cell [get_cells $name]
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$master isSequential] || [$master isBlock] || [closing_stronger [$master getName]] eq ""} {
        continue
      }
      lappend candidates $name
      break
    }
  }
  set candidates [lsort -unique $candidates]
  if {[llength $candidates] == 0} {
    puts "closing: round $round, [llength $paths] paths short of the margin, no cell left to size"
    break
  }
  set kept 0
  foreach name $candidates {
    set ::closing_tried($name) 1
    set cell [get_cells $name]
    incr kept [closing_try $cell [closing_stronger [get_property $cell ref_name]]]
  }
  puts "closing: round $round, [llength $paths] paths short of the margin, [llength $candidates] cells tried, $kept kept"
  if {$kept == 0} {
    break
  }
}
closing_report "after sizing"

# Hold: a delay cell beside each register input short of the margin with
# setup slack to spare. The ends are collected before the first insert,
# since a path end is stale after one.
set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd1_1] 0]
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $::closing_hold_margin \
                -group_path_count 200 -endpoint_path_count 1] {
  lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set added 0
set new_nets {}
foreach end $ends {
  lassign $end pin_name hold
  set pin [get_pins $pin_name]
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup < $::closing_setup_room} {
    puts "closing: $pin_name left short of hold ($hold ns), setup slack $setup"
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -load_pins $pin -buffer_cell $delay_cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name closing_hold_$added -net_name closing_hold_net_$added
  # insert_buffer may add a number to the names given, so the new net is
  # found from the register input
  lappend new_nets [get_full_name [get_nets -of_objects $pin]]
  puts "closing: a delay cell before $pin_name, hold slack $hold ns, setup slack $setup ns"
  incr added
}
puts "closing: $added delay cells"
if {$added > 0} {
  est::set_parasitics_src placement
  foreach name $new_nets {
    puts "closing: net $name estimated from placement"
    est::estimate_parasitic_net [get_nets $name]
  }
}
closing_report after

# Legalization: unchanged cells are locked, so that only new and resized
# cells move; a second pass with every cell free mends a padding that a
# locked cell left short, as in eco.tcl
proc closing_changed {block} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists ::closing_before($name)] || $::closing_before($name) ne [cell_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}
set moving [dict create]
foreach inst [closing_changed $block] {
  dict set moving [$inst getName] 1
}
set locked {}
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
detailed_placement
check_placement -verbose

# Wires of every net on a changed cell are laid again
set changed_nets {}
set changed [closing_changed $block]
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
puts "closing: [llength $changed] cells new, moved or resized, [dict size $changed_nets] nets to route again"

# Clock trunks off Metal4 and Metal5
# The clock layers passes put keep-outs only on tracks that keep 0.6 um
# from grid shapes. In run 29 a trunk (clknet_0_u_rx.g_vc[1].u_checker.clk)
# ran on a Metal5 track that a grid via stack blocks for 4 um, and the
# router passed under the stack on Metal3, 0.595 um from a grid via: every
# pass left that jog where no keep-out went. Each shape that the rules
# report finds off Metal4 and Metal5 gets an obstruction of its own
# outline, which the routed wire showed to be clear of fixed shapes, and
# its net is routed again. The obstructions go once the route is done.
set ::env(RULES_REPORT) $::env(REPORTS_DIR)/rules_closing_before.rpt
array unset ::row_cells
catch {source [file join [file dirname [info script]] rules_report.tcl]}
if {![file exists $::env(RULES_REPORT)] || ![info exists ::clock_wrong_shapes]} {
  error "closing: the rules report $::env(RULES_REPORT) was not written"
}
set tech [[ord::get_db] getTech]
set closing_obstructions {}
set clock_nets {}
foreach shape $::clock_wrong_shapes {
  lassign $shape name layer_name xlo ylo xhi yhi
  set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer_name] $xlo $ylo $xhi $yhi]
  lappend closing_obstructions $obstruction
  dict set clock_nets $name 1
  puts "closing: obstruction on $layer_name at $xlo $ylo $xhi $yhi for $name"
}
foreach name [dict keys $clock_nets] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "closing: no net $name"
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "closing: [dict size $clock_nets] clock nets off Metal4 and Metal5 routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_closing.rpt

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_closing_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_closing_drc.rpt \
    -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/closing_antennas.log
foreach obstruction $closing_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# rules_setup.tcl's padding is cleared ahead of the fill, as in eco.tcl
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
  error "closing: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
