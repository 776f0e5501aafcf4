# Violations of the three manufacturability rules on the loaded database
# Source with the design, its Liberty and its constraints loaded, on a
# floorplan, placed or routed database. Writes RULES_REPORT (default
# $REPORTS_DIR/rules.rpt) and fails when a rule is broken or cannot be judged.
# A rule that the database cannot show yet (padding before placement, clock
# wires before routing) is reported as not yet judged, and counts as zero.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set report_lines {}
set failures {}

proc rules_micron { value } {
  return [format %.3f [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]]
}

# Routed shapes of every net from a DEF of the database, as
# {layer xlo ylo xhi yhi}, vias as one box a layer. The DEF is read because
# the router's patches cannot be decoded from Tcl.
proc rules_routed_shapes { } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set def_file [file join [expr {[info exists ::env(OBJECTS_DIR)] ? $::env(OBJECTS_DIR) : "/tmp"}] rules_report_[pid].def]
  write_def $def_file
  set handle [open $def_file]
  set text [read $handle]
  close $handle
  file delete $def_file
  set first [string first "\nNETS " $text]
  set last [string first "\nEND NETS" $text]
  if {$first < 0 || $last < 0} {
    return {}
  }
  set tokens [regexp -all -inline {\S+} [string range $text $first $last]]
  set shapes [dict create]
  set net ""
  set routing 0
  set layer NULL
  set point {}
  set count [llength $tokens]
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token == "-"} {
      set net [lindex $tokens [incr i]]
      set routing 0
      set db_net [$block findNet $net]
      set rule [expr {$db_net == "NULL" ? "NULL" : [$db_net getNonDefaultRule]}]
    } elseif {$token == "+"} {
      set keyword [lindex $tokens [incr i]]
      set routing [expr {[lsearch {ROUTED FIXED COVER NOSHIELD} $keyword] >= 0}]
      if {$routing} {
        set layer [$tech findLayer [lindex $tokens [incr i]]]
        set point {}
      }
    } elseif {!$routing || $token == ";"} {
      continue
    } elseif {$token == "NEW"} {
      set layer [$tech findLayer [lindex $tokens [incr i]]]
      set point {}
    } elseif {[lsearch {TAPERRULE STYLE MASK} $token] >= 0} {
      incr i
    } elseif {$token == "TAPER"} {
      continue
    } elseif {$token == "VIRTUAL"} {
      set point [lrange $tokens [expr {$i + 2}] [expr {$i + 3}]]
      incr i 4
    } elseif {$token == "RECT"} {
      lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] dx0 dy0 dx1 dy1
      lassign $point x y
      dict lappend shapes $net [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      incr i 6
    } elseif {$token == "("} {
      set x [lindex $tokens [incr i]]
      set y [lindex $tokens [incr i]]
      while {[lindex $tokens [incr i]] != ")"} {}
      if {$point != {}} {
        lassign $point x0 y0
        if {$x == "*"} {
          set x $x0
        }
        if {$y == "*"} {
          set y $y0
        }
        set width [$layer getWidth]
        if {$rule != "NULL" && [$rule getLayerRule $layer] != "NULL"} {
          set width [[$rule getLayerRule $layer] getWidth]
        }
        set half [expr {$width / 2}]
        dict lappend shapes $net [list $layer [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
          [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}]]
      }
      set point [list $x $y]
    } else {
      set via [$block findVia $token]
      if {$via == "NULL"} {
        set via [$tech findVia $token]
      }
      if {$via == "NULL"} {
        error "rules_report: unknown token $token in the routing of $net"
      }
      lassign $point x y
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] == "ROUTING"} {
          dict lappend shapes $net [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      set layer [expr {$layer == [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
    }
  }
  return $shapes
}
set routed_shapes [rules_routed_shapes]

# Rule 1: clock nets above the leaf level on Metal4 and Metal5 only
# A clock net is above the leaf level when it clocks no register, latch or
# macro directly, as the global router reads it. Its wires on other layers
# count, except within one global routing cell of one of its own cells,
# where the router's pin access guides let it come down to the pins.
set allowed {Metal4 Metal5}
set clock_nets [sta::find_all_clk_nets]
foreach net [$block getNets] {
  if {[$net getSigType] == "CLOCK"} {
    lappend clock_nets $net
  }
}
set clock_nets [lsort -unique $clock_nets]
if {[llength $clock_nets] == 0} {
  lappend failures "no clock nets found: the constraints are not loaded"
}
set trunks {}
foreach net $clock_nets {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set lib_cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
      if {$lib_cell != ""} {
        set lib_pin [lindex [get_lib_pins -quiet -of_objects $lib_cell -filter "name == [[$iterm getMTerm] getName]"] 0]
        if {$lib_pin != "" && [get_property $lib_pin is_register_clock]} {
          set leaf 1
          break
        }
      }
    }
  }
  if {!$leaf} {
    lappend trunks $net
  }
}
set routed 0
set clock_violations 0
set clock_detail {}
# The offending shapes, as {net layer xlo ylo xhi yhi}, for clock_layers.tcl
set clock_wrong_shapes {}
set gcell_grid [$block getGCellGrid]
set reach [expr {$gcell_grid == "NULL" ? 0 : [lindex [$gcell_grid getGridX] 1] - [lindex [$gcell_grid getGridX] 0]}]
foreach net $trunks {
  if {![dict exists $routed_shapes [$net getName]]} {
    continue
  }
  incr routed
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[$iterm getInst] getBBox]
  }
  set wrong 0
  foreach shape [dict get $routed_shapes [$net getName]] {
    lassign $shape layer xlo ylo xhi yhi
    if {[lsearch $allowed [$layer getName]] >= 0} {
      continue
    }
    set near_pin 0
    foreach box $cells {
      if {$xlo >= [$box xMin] - $reach && $xhi <= [$box xMax] + $reach && $ylo >= [$box yMin] - $reach && $yhi <= [$box yMax] + $reach} {
        set near_pin 1
        break
      }
    }
    if {!$near_pin} {
      incr wrong
      lappend clock_wrong_shapes [list [$net getName] [$layer getName] $xlo $ylo $xhi $yhi]
    }
  }
  if {$wrong > 0} {
    incr clock_violations $wrong
    lappend clock_detail "  [$net getName]: $wrong shapes off Metal4 and Metal5"
  }
}
set clock_min [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
set clock_max [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
lappend report_lines "Rule 1: clock nets above the leaf level on Metal4 and Metal5"
lappend report_lines "  router clock layers: $clock_min to $clock_max"
lappend report_lines "  clock nets: [llength $clock_nets], above the leaf level: [llength $trunks], routed: $routed"
if {"$clock_min $clock_max" != $allowed} {
  incr clock_violations [expr {max(1, [llength $trunks] - $routed)}]
  lappend report_lines "  the router's clock layers are not Metal4 to Metal5"
}
if {$routed < [llength $trunks]} {
  lappend report_lines "  wires not judged yet: [expr {[llength $trunks] - $routed}] nets unrouted"
}
# By net name, since the nets come in no fixed order
set report_lines [concat $report_lines [lsort $clock_detail]]
lappend report_lines "  violations: $clock_violations"

# Rule 2: one site of padding beside every cell with six or more signal pins
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set placed 0
set padded_cells 0
set padding_violations 0
set padding_detail {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master getType] != "CORE"} {
    continue
  }
  incr placed
  set box [$inst getBBox]
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
  if {![info exists pin_count($master)]} {
    set count 0
    foreach mterm [$master getMTerms] {
      if {[lsearch {POWER GROUND} [$mterm getSigType]] < 0} {
        incr count
      }
    }
    set pin_count($master) $count
  }
}
foreach y [array names row_cells] {
  set cells [lsort -integer -index 0 $row_cells($y)]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] xlo xhi inst
    if {$pin_count([$inst getMaster]) < 6} {
      continue
    }
    incr padded_cells
    set left_gap [expr {$i > 0 ? $xlo - [lindex $cells [expr {$i - 1}] 1] : $site_width}]
    set right_gap [expr {$i < [llength $cells] - 1 ? [lindex $cells [expr {$i + 1}] 0] - $xhi : $site_width}]
    if {$left_gap < $site_width || $right_gap < $site_width} {
      incr padding_violations
      if {[llength $padding_detail] < 20} {
        lappend padding_detail "  [$inst getName] ([[$inst getMaster] getName]) at ([rules_micron $xlo], [rules_micron $y]): gaps [rules_micron $left_gap] and [rules_micron $right_gap] um"
      }
    }
  }
}
lappend report_lines "Rule 2: one site ([rules_micron $site_width] um) of padding beside every cell with six or more signal pins"
lappend report_lines "  placed cells: $placed, of them with six or more signal pins: $padded_cells"
if {$placed == 0} {
  lappend report_lines "  not judged yet: no cell is placed"
}
set report_lines [concat $report_lines $padding_detail]
lappend report_lines "  violations: $padding_violations"

# Rule 3: one Metal5 track in four left free across the block
set metal5 [$tech findLayer Metal5]
set die [$block getDieArea]
set track_violations 0
set track_detail {}
set every [odb::dbIntProperty_find $block reserved_track_every]
set phase [odb::dbIntProperty_find $block reserved_track_phase]
set metal5_grid [$block findTrackGrid $metal5]
if {$every == "NULL" || $phase == "NULL" || $metal5_grid == "NULL"} {
  lappend failures "reserved Metal5 tracks are not set up on this database"
} else {
  set every [$every getValue]
  set phase [$phase getValue]
  lassign [$metal5_grid getGridPatternY 0] origin count pitch
  if {$pitch != [$metal5 getPitch]} {
    incr track_violations
    lappend track_detail "  Metal5 tracks step [rules_micron $pitch] um, not the technology's [rules_micron [$metal5 getPitch]] um"
  }
  set first [expr {$origin + $phase * $pitch}]
  set step [expr {$every * $pitch}]

  # Reserved tracks are every fourth track of the Metal5 grid, as the setup
  # counts them, so a position past the grid's last track is none.
  set reserved {}
  for {set index $phase} {$index < $count} {incr index $every} {
    lappend reserved [expr {$origin + $index * $pitch}]
  }

  # Each reserved track obstructed from edge to edge
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] == $metal5 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      set obstructed([expr {([$box yMin] + [$box yMax]) / 2}]) 1
    }
  }
  set missing 0
  foreach y $reserved {
    if {![info exists obstructed($y)]} {
      incr missing
    }
  }
  if {$missing > 0} {
    incr track_violations $missing
    lappend track_detail "  reserved tracks without an obstruction: $missing"
  }

  # Every Metal5 shape keeps the chip's wire spacing from each reserved track
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getBlockVia] != "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
          lassign [$box getViaXY] x y
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] == $metal5} {
              lappend shapes [list [$net getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
            }
          }
        } elseif {[$box getTechLayer] == $metal5} {
          lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[dict exists $routed_shapes [$net getName]]} {
      foreach shape [dict get $routed_shapes [$net getName]] {
        lassign $shape layer xlo ylo xhi yhi
        if {$layer == $metal5} {
          lappend shapes [list [$net getName] $xlo $ylo $xhi $yhi]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] == $metal5} {
          lappend shapes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach fill [$block getFills] {
    if {[$fill getTechLayer] == $metal5} {
      set rect [$fill getRect]
      lappend shapes [list fill [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists master_metal5($master)]} {
      set master_metal5($master) 0
      foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] == $metal5} {
          set master_metal5($master) 1
        }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] == $metal5} {
              set master_metal5($master) 1
            }
          }
        }
      }
    }
    if {$master_metal5($master) && [$inst isPlaced]} {
      set box [$inst getBBox]
      lappend shapes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set half_wire [expr {[$metal5 getWidth] / 2}]
  set checked 0
  foreach shape $shapes {
    lassign $shape owner xlo ylo xhi yhi
    if {$xhi <= [$die xMin] || $xlo >= [$die xMax]} {
      continue
    }
    incr checked
    set length [expr {$xhi - $xlo}]
    set width [expr {min($length, $yhi - $ylo)}]
    set keep [expr {$half_wire + [$metal5 getSpacing $width $length]}]
    set index [expr {int(floor(double($ylo - $keep - $first) / $step))}]
    for {set y [expr {$first + $index * $step}]} {$y < $yhi + $keep} {incr y $step} {
      if {$y - $keep < $yhi && $y + $keep > $ylo && $y >= $first} {
        incr track_violations
        if {[llength $track_detail] < 20} {
          lappend track_detail "  $owner: Metal5 ([rules_micron $xlo] [rules_micron $ylo]) - ([rules_micron $xhi] [rules_micron $yhi]) within [rules_micron $keep] um of the track at [rules_micron $y]"
        }
        break
      }
    }
  }
  lappend report_lines "Rule 3: one Metal5 track in $every left free across the block"
  lappend report_lines "  Metal5 track pitch [rules_micron $pitch] um, reserved tracks at y = [rules_micron $first] + [rules_micron $step] n um, [llength $reserved] in all"
  lappend report_lines "  Metal5 shapes checked: $checked"
  set report_lines [concat $report_lines $track_detail]
  lappend report_lines "  violations: $track_violations"
}

# Summary
lappend report_lines "Summary: clock $clock_violations, padding $padding_violations, tracks $track_violations"
set report_file [expr {[info exists ::env(RULES_REPORT)] ? $::env(RULES_REPORT) : "$::env(REPORTS_DIR)/rules.rpt"}]
set handle [open $report_file w]
puts $handle [join $report_lines \n]
close $handle
puts [join $report_lines \n]
if {[llength $failures] > 0} {
  error "rules_report: [join $failures {; }]"
}
if {$clock_violations + $padding_violations + $track_violations > 0} {
  error "rules_report: manufacturability rules broken, see $report_file"
}
