# Parasitics of batara_lct
# The platform has a single extraction rules file with one process model
# (DensityModel 0), so one nominal SPEF is written. handoff_lib.tcl scales
# its capacitance for each corner as sign-off does.

read_db $::env(HANDOFF_ODB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

if {$::env(HANDOFF_PARASITICS) == "extract"} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
  write_spef $::env(HANDOFF_SPEF)
} else {
  # Estimated from placement, for a database that is not routed yet
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(HANDOFF_SPEF)
}

# An unrouted database extracts nothing, and write_spef then writes no file
if {![file exists $::env(HANDOFF_SPEF)] || [file size $::env(HANDOFF_SPEF)] == 0} {
  error "handoff_spef: no parasitics written for $::env(HANDOFF_ODB)"
}

# Every driver with a load annotated
# Unread inputs and unused SRAM outputs drive nothing and have no parasitics.
read_spef $::env(HANDOFF_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "handoff_spef: unparsed annotation report: $annotation"
}
set missing {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name == "" || [string match "Found *" $name]} {
    continue
  }
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash > 0} {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set term [expr {$inst == "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
  } else {
    set term [$block findBTerm $name]
  }
  if {$term == "NULL"} {
    error "handoff_spef: unparsed line in the annotation report: $line"
  }
  set net [$term getNet]
  set loads 0
  if {$net != "NULL"} {
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    foreach bterm [$net getBTerms] {
      incr loads [expr {[$bterm getIoType] == "OUTPUT"}]
    }
  }
  if {$loads > 0} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
puts "handoff_spef: $::env(HANDOFF_SPEF) ($::env(HANDOFF_PARASITICS)), [llength $missing] loaded drivers unannotated, $unloaded drivers without a load"
if {[llength $missing] > 0} {
  error "handoff_spef: [llength $missing] drivers with loads have no parasitics, such as [lindex $missing 0]"
}
