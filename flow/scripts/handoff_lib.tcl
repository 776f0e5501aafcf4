# Late and early timing models of batara_lct at one corner
# One corner is loaded in each session: with several, every model gets the
# slow corner's clock-to-output, which hides hold misses at the chip.

read_db $::env(HANDOFF_ODB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# Hand-off constraints without the driving cells of the clock ports
# write_timing_model counts a clock port's driving cell into every arc
# (about 25 ps), so the chip would read hold from the model better than it
# is. The two lines are dropped from a run-time copy.
set handle [open $::env(HANDOFF_SDC)]
set lines [split [read $handle] \n]
close $handle
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{(clk|s_axi_aclk)\}\]$} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 2} {
  error "handoff_lib: $dropped driving-cell lines for clk and s_axi_aclk in $::env(HANDOFF_SDC), expected two"
}
set sdc [file rootname $::env(HANDOFF_LIB)].sdc
set handle [open $sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $sdc
file delete $sdc

# Parasitics at the model's corner
# The kit's extraction rules are nominal only, and sign-off takes the slow
# and fast corners' capacitance as 1.12 and 0.88 times it, written in the
# SPEF header. The model's corner gets the same copy, which is also a
# hand-off view (batara_lct_CORNER.spef).
set scale [dict create slow 1.12 fast 0.88 typ 1]
set corner_spef [file rootname $::env(HANDOFF_LIB)].spef
set in [open $::env(HANDOFF_SPEF)]
set out [open $corner_spef w]
set replaced 0
while {[gets $in line] >= 0} {
  if {!$replaced && [regexp {^\*C_UNIT 1 PF$} $line]} {
    set line "*C_UNIT [dict get $scale $::env(HANDOFF_CORNER)] PF"
    set replaced 1
  }
  puts $out $line
}
close $in
close $out
if {!$replaced} {
  error "handoff_lib: no '*C_UNIT 1 PF' line in $::env(HANDOFF_SPEF)"
}
read_spef $corner_spef

# The SDC's 5% derates do not reach the model (its arcs come out the same
# without them), so the chip applies its own derate to the instance.
write_timing_model -library_name batara_lct_$::env(HANDOFF_CORNER) -cell_name batara_lct $::env(HANDOFF_LIB)

# Earliest and latest clock to output
# write_timing_model gives each clock-to-output arc its latest arrival only.
# The arrivals are found again here as the model sees them, without derates
# or output loads, one launching clock at a time.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
set_load 0 [all_outputs]
set arrivals [dict create]
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  set_output_delay 0 -clock $clock [all_outputs]
  foreach edge {rise fall} type {rising_edge falling_edge} {
    foreach transition {rise fall} {
      foreach delay {min max} {
        foreach end [sta::find_timing_paths -${edge}_from $clock -${transition}_to [all_outputs] -path_delay $delay \
                       -group_path_count 1000000 -endpoint_path_count 1] {
          if {![$end is_unconstrained]} {
            dict set arrivals [list [get_full_name [$end pin]] $source $type $transition] $delay [$end data_arrival_time]
          }
        }
      }
    }
  }
}

# Early model
# A copy of the model in which each clock-to-output table is moved by the
# earliest arrival less the latest. The chip reads it as the min library of
# the corner (read_liberty -min), so its hold checks see the earliest arrival.
set handle [open $::env(HANDOFF_LIB)]
set lines [split [read $handle] \n]
close $handle
set early {}
set moved [dict create]
set type {}
set table {}
foreach line $lines {
  if {[regexp {^library \((\w+)\) \{$} $line -> name]} {
    set line "library (${name}_early) \{"
  } elseif {[regexp {^ *pin\("([^"]+)"\) \{$} $line -> pin] || [regexp {^ *timing\(\) \{$} $line]} {
    set type {}
  } elseif {[regexp {^ *related_pin : "([^"]+)";$} $line -> related]} {
  } elseif {[regexp {^ *timing_type : (\w+);$} $line -> type]} {
  } elseif {[regexp {^ *(\w+)\(\w+\) \{$} $line -> table]} {
  } elseif {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall} &&
            [regexp {^( *values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set key [list $pin $related $type [string range $table 5 end]]
    if {![dict exists $arrivals $key min] || ![dict exists $arrivals $key max]} {
      error "handoff_lib: no earliest or latest arrival for $key"
    }
    set shift [expr {([dict get $arrivals $key min] - [dict get $arrivals $key max]) * 1e9}]
    set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}] ,]$tail
    dict set moved $key $shift
  }
  lappend early $line
}
set unmatched {}
foreach key [dict keys $arrivals] {
  if {![dict exists $moved $key]} {
    lappend unmatched $key
  }
}
if {[dict size $moved] == 0 || [llength $unmatched] > 0} {
  error "handoff_lib: [dict size $moved] clock-to-output tables moved, [llength $unmatched] arrivals without one, such as [lindex $unmatched 0]"
}
set handle [open $::env(HANDOFF_EARLY_LIB) w]
puts -nonewline $handle [join $early \n]
close $handle
puts [format "handoff_lib: %d clock-to-output tables in %s moved, by up to %.3f ns" [dict size $moved] \
  [file tail $::env(HANDOFF_EARLY_LIB)] [expr {-[tcl::mathfunc::min {*}[dict values $moved]]}]]
