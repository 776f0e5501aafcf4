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
# The platform has one set of extraction rules, so both corners read the
# nominal extraction. Sign-off extracts each corner about 11% apart, which
# the setup margin below allows for.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_before.spef
}
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells before the repair
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getMaster] {*}[$inst getLocation]]
}

# Repair
remove_fillers
global_route -start_incremental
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
    if {![info exists before($name)] || $before($name) ne [list [$inst getMaster] {*}[$inst getLocation]]} {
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
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
