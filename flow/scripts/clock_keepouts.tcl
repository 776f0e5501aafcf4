# Keep-outs for clock_layers.tcl, which sources this file
# Keep-outs on Metal2 and Metal3 where the detailed router left Metal4 and
# Metal5 in the pass before. Each offending shape opens a window, 1 um past
# its ends along the layer's direction and 3 um to either side; in the
# window every free Metal2 and Metal3 track gets a routing obstruction one
# wire wide, so that the router finds that detour shut and jogs on Metal4
# and Metal5 instead. A track is free where no wire, via, grid shape, macro
# or obstruction comes within the clearances below, so that an obstruction
# breaks no spacing rule, and none comes within 1.5 um of a cell of a net
# being routed again, whose pin access stays open. The obstructions are
# removed before the database is written.
proc clock_layers_keepouts {wrong_shapes rerouted regions} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set along [expr {round(1.0 * $dbu)}]
  set across [expr {round(3.0 * $dbu)}]
  # Clearances: to a routed shape along the track and across it (the wire
  # spacing of Metal2 and Metal3 is 0.21 um; at 0.15 um an obstruction
  # stood 0.18 um from an off-track pin jog in a trial), to a grid shape or
  # macro, to a cell of a net routed again
  set clear_along [expr {round(0.4 * $dbu)}]
  set clear_across [expr {round(0.215 * $dbu)}]
  set clear_fixed [expr {round(0.6 * $dbu)}]
  set clear_cell [expr {round(1.5 * $dbu)}]
  set layers {Metal2 Metal3}
  set windows {}
  foreach shape $wrong_shapes {
    lassign $shape net layer_name xlo ylo xhi yhi
    set layer [$tech findLayer $layer_name]
    if {[$layer getDirection] == "HORIZONTAL"} {
      lappend windows [list [expr {$xlo - $along}] [expr {$ylo - $across}] [expr {$xhi + $along}] [expr {$yhi + $across}]]
    } else {
      lappend windows [list [expr {$xlo - $across}] [expr {$ylo - $along}] [expr {$xhi + $across}] [expr {$yhi + $along}]]
    }
  }
  # With regions set, each net's offending shapes also open one window over
  # all of them, 5 um wider on every side, for a net that wanders from one
  # detour to the next (a trunk with the tree's wide-spacing rule, in a
  # channel crowded on Metal4 and Metal5, in a trial)
  if {$regions} {
    set margin [expr {round(5.0 * $dbu)}]
    set boxes [dict create]
    foreach shape $wrong_shapes {
      lassign $shape net layer_name xlo ylo xhi yhi
      if {[dict exists $boxes $net]} {
        lassign [dict get $boxes $net] a b c d
        dict set boxes $net [list [expr {min($a, $xlo)}] [expr {min($b, $ylo)}] [expr {max($c, $xhi)}] [expr {max($d, $yhi)}]]
      } else {
        dict set boxes $net [list $xlo $ylo $xhi $yhi]
      }
    }
    dict for {net box} $boxes {
      lassign $box xlo ylo xhi yhi
      lappend windows [list [expr {$xlo - $margin}] [expr {$ylo - $margin}] [expr {$xhi + $margin}] [expr {$yhi + $margin}]]
    }
  }
  # Occupied boxes on each layer, as {xlo ylo xhi yhi}, already bloated by
  # their clearance on all sides; routed shapes keep their own clearances
  foreach name $layers {
    set fixed($name) {}
    set routed($name) {}
  }
  set skip [dict create]
  foreach name $rerouted {
    dict set skip $name 1
  }
  dict for {name shapes} $::routed_shapes {
    if {[dict exists $skip $name]} {
      continue
    }
    foreach shape $shapes {
      set layer_name [[lindex $shape 0] getName]
      if {[lsearch $layers $layer_name] >= 0} {
        lappend routed($layer_name) [lrange $shape 1 4]
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via == "NULL"} {
            set via [$box getBlockVia]
          }
          set box_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set box_layers [list [[$box getTechLayer] getName]]
        }
        foreach layer_name $box_layers {
          if {[lsearch $layers $layer_name] >= 0} {
            lappend fixed($layer_name) [list [expr {[$box xMin] - $clear_fixed}] [expr {[$box yMin] - $clear_fixed}] \
              [expr {[$box xMax] + $clear_fixed}] [expr {[$box yMax] + $clear_fixed}]]
          }
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer_name [[$box getTechLayer] getName]
    if {[lsearch $layers $layer_name] >= 0} {
      lappend fixed($layer_name) [list [expr {[$box xMin] - $clear_fixed}] [expr {[$box yMin] - $clear_fixed}] \
        [expr {[$box xMax] + $clear_fixed}] [expr {[$box yMax] + $clear_fixed}]]
    }
  }
  # Macros, and cells whose masters have Metal2 or Metal3 shapes, by their
  # outline
  set masters [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set on {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            if {$layer != "NULL" && [lsearch $layers [$layer getName]] >= 0} {
              lappend on [$layer getName]
            }
          }
        }
      }
      foreach geometry [$master getObstructions] {
        set layer [$geometry getTechLayer]
        if {$layer != "NULL" && [lsearch $layers [$layer getName]] >= 0} {
          lappend on [$layer getName]
        }
      }
      if {[$master isBlock]} {
        set on $layers
      }
      if {$on != {}} {
        dict set masters [$master getName] [lsort -unique $on]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $masters $master_name]} {
      set box [$inst getBBox]
      foreach layer_name [dict get $masters $master_name] {
        lappend fixed($layer_name) [list [expr {[$box xMin] - $clear_fixed}] [expr {[$box yMin] - $clear_fixed}] \
          [expr {[$box xMax] + $clear_fixed}] [expr {[$box yMax] + $clear_fixed}]]
      }
    }
  }
  foreach name $rerouted {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      foreach layer_name $layers {
        lappend fixed($layer_name) [list [expr {[$box xMin] - $clear_cell}] [expr {[$box yMin] - $clear_cell}] \
          [expr {[$box xMax] + $clear_cell}] [expr {[$box yMax] + $clear_cell}]]
      }
    }
  }

  set created {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] == "HORIZONTAL"}]
    # Tracks run along x on a horizontal layer, so their coordinates are y
    if {$horizontal} {
      set patterns [$grid getNumGridPatternsY]
    } else {
      set patterns [$grid getNumGridPatternsX]
    }
    if {$patterns != 1} {
      error "clock_layers: $layer_name has $patterns track patterns, one expected"
    }
    if {$horizontal} {
      lassign [$grid getGridPatternY 0] origin count step
    } else {
      lassign [$grid getGridPatternX 0] origin count step
    }
    # Free intervals along each track, from the windows
    array unset free
    foreach window $windows {
      lassign $window xlo ylo xhi yhi
      if {$horizontal} {
        set lo $ylo; set hi $yhi; set a $xlo; set b $xhi
      } else {
        set lo $xlo; set hi $xhi; set a $ylo; set b $yhi
      }
      set first [expr {max(0, int(ceil(double($lo + $half - $origin) / $step)))}]
      set last [expr {min($count - 1, int(floor(double($hi - $half - $origin) / $step)))}]
      for {set i $first} {$i <= $last} {incr i} {
        lappend free($i) [list $a $b]
      }
    }
    # Occupied spans: a box takes the tracks whose wire would come within the
    # clearance across, over its extent plus the clearance along
    foreach {kind boxes} [list routed $routed($layer_name) fixed $fixed($layer_name)] {
      set c_across [expr {$kind == "routed" ? $clear_across : 0}]
      set c_along [expr {$kind == "routed" ? $clear_along : 0}]
      foreach box $boxes {
        lassign $box xlo ylo xhi yhi
        if {$horizontal} {
          set lo $ylo; set hi $yhi; set a $xlo; set b $xhi
        } else {
          set lo $xlo; set hi $xhi; set a $ylo; set b $yhi
        }
        set first [expr {max(0, int(ceil(double($lo - $half - $c_across - $origin) / $step)))}]
        set last [expr {min($count - 1, int(floor(double($hi + $half + $c_across - $origin) / $step)))}]
        for {set i $first} {$i <= $last} {incr i} {
          if {[info exists free($i)]} {
            lappend taken($i) [list [expr {$a - $c_along}] [expr {$b + $c_along}]]
          }
        }
      }
    }
    foreach i [array names free] {
      set spans [lsort -integer -index 0 $free($i)]
      # Merge the windows' spans
      set merged {}
      foreach span $spans {
        lassign $span a b
        if {$merged != {} && $a <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
        } else {
          lappend merged [list $a $b]
        }
      }
      # Take out the occupied spans
      if {[info exists taken($i)]} {
        foreach cut $taken($i) {
          lassign $cut ca cb
          set next {}
          foreach span $merged {
            lassign $span a b
            if {$cb <= $a || $ca >= $b} {
              lappend next $span
              continue
            }
            if {$ca > $a} {
              lappend next [list $a $ca]
            }
            if {$cb < $b} {
              lappend next [list $cb $b]
            }
          }
          set merged $next
        }
      }
      set track [expr {$origin + $i * $step}]
      foreach span $merged {
        lassign $span a b
        if {$b - $a < 2 * [$layer getWidth]} {
          continue
        }
        if {$horizontal} {
          lappend created [odb::dbObstruction_create $block $layer $a [expr {$track - $half}] $b [expr {$track + $half}]]
        } else {
          lappend created [odb::dbObstruction_create $block $layer [expr {$track - $half}] $a [expr {$track + $half}] $b]
        }
      }
    }
    array unset taken
  }
  return $created
}

