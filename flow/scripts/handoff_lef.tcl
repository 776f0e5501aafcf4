# Abstract of batara_lct with the chip's Metal5 tracks and pin access left open
# The flow's abstract covers every occupied layer with one obstruction, pins
# included, and a router that honours it finds no access point (DRT-0073).
# The Metal5 obstruction is replaced by the bands between the reserved
# tracks, each kept a chip wire's spacing off, and every signal pin then
# gets a window of one routing pitch around it in its own layer.

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set metal5 [$tech findLayer Metal5]

# Reserved tracks
set every [odb::dbIntProperty_find $block reserved_track_every]
set phase [odb::dbIntProperty_find $block reserved_track_phase]
set grid [$block findTrackGrid $metal5]
if {$every == "NULL" || $phase == "NULL" || $grid == "NULL"} {
  error "handoff_lef: the reserved Metal5 tracks are not set up on $::env(HANDOFF_ODB)"
}
lassign [$grid getGridPatternY 0] origin count step
set die [$block getDieArea]
set reserved {}
for {set index [$phase getValue]} {$index < $count} {incr index [$every getValue]} {
  lappend reserved [expr {$origin + $index * $step}]
}

# Bands between the reserved tracks
# Spacing is looked up for the whole gap, which is never less than for the
# band left in it.
set half_wire [expr {[$metal5 getWidth] / 2}]
set length [$die dx]
set edges [concat [list [$die yMin]] $reserved [list [$die yMax]]]
set bands {}
for {set i 1} {$i < [llength $edges]} {incr i} {
  set low [lindex $edges [expr {$i - 1}]]
  set high [lindex $edges $i]
  set keep [expr {$half_wire + [$metal5 getSpacing [expr {$high - $low}] $length]}]
  set bottom [expr {$i == 1 ? $low : $low + $keep}]
  set top [expr {$i == [llength $edges] - 1 ? $high : $high - $keep}]
  if {$top > $bottom} {
    lappend bands [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
      [expr {double($bottom) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double($top) / $dbu}]]
  }
}

# Abstract, then its Metal5 obstruction
set scratch $::env(HANDOFF_LEF).full
write_abstract_lef -bloat_occupied_layers $scratch
set handle [open $scratch]
set text [read $handle]
close $handle
file delete $scratch
set pattern {(\n    LAYER Metal5 ;\n)     RECT [^\n]*;\n}
if {[regexp -all $pattern $text] != 1} {
  error "handoff_lef: the abstract has no single Metal5 obstruction to replace"
}
regsub $pattern $text "\\1[string map {\\ \\\\ & \\&} [join $bands \n]]\n" text

# Pin windows
# A signal pin's window reaches one routing pitch beyond it. A supply pin's
# is the pin itself, so that TopMetal1 stays closed between the stripes and
# open over them, where the chip's vias from TopMetal2 land.
set windows [dict create]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set pitch [expr {$supply ? 0 : [$layer getPitch]}]
      set window [odb::newSetFromRect [expr {max([$box xMin] - $pitch, [$die xMin])}] \
        [expr {max([$box yMin] - $pitch, [$die yMin])}] [expr {min([$box xMax] + $pitch, [$die xMax])}] \
        [expr {min([$box yMax] + $pitch, [$die yMax])}]]
      dict lappend windows [$layer getName] $window
    }
  }
}

# Each pin layer's obstruction less its windows
foreach name [lsort [dict keys $windows]] {
  set pattern "(\n    LAYER $name ;\n)((?:     RECT \[^\n\]*;\n)+)"
  if {![regexp $pattern $text -> header rects]} {
    error "handoff_lef: pins on $name, which the abstract does not obstruct"
  }
  set obstruction {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {RECT +(\S+) +(\S+) +(\S+) +(\S+) +;} $rects] {
    lappend obstruction [odb::newSetFromRect {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
  }
  set open [odb::subtractSet [odb::orSets $obstruction] [odb::orSets [dict get $windows $name]]]
  set lines {}
  foreach rect [odb::getRectangles $open] {
    lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \
      {expr {double($value) / $dbu}}]]
  }
  regsub $pattern $text "\\1[join $lines \n]\n" text
  puts "handoff_lef: $name, [llength [dict get $windows $name]] pin windows, [llength $lines] obstruction rectangles"
}

# Antenna areas of each signal pin
# The chip's antenna check and repair see the block only through these, so
# each pin gets the gate area and the diffusion area of the cell pins on its
# net inside the block, summed from the cells' own LEF values. The block's
# own wires up to its pins are judged by its own check_antennas.
proc cell_area { areas macro pin kind } {
  if {[dict exists $areas $macro $pin $kind]} {
    return [dict get $areas $macro $pin $kind]
  }
  return 0
}

set cell_areas [dict create]
foreach file $::env(HANDOFF_CELL_LEFS) {
  set handle [open $file]
  set macro {}
  set pin {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
      dict set cell_areas $macro {}
      set pin {}
    } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
    } elseif {$pin != {} && [regexp {^ *ANTENNA(GATE|DIFF)AREA ([0-9.eE+-]+) } $line -> kind value]} {
      dict set cell_areas $macro $pin $kind [expr {[cell_area $cell_areas $macro $pin $kind] + $value}]
    }
  }
  close $handle
}
set antenna [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set sums [dict create GATE 0.0 DIFF 0.0]
  if {$net != "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set name [[$iterm getMTerm] getName]
      if {![dict exists $cell_areas [$master getName]]} {
        error "handoff_lef: no antenna values read for [$master getName], on the net of [$bterm getName]"
      }
      foreach kind {GATE DIFF} {
        dict set sums $kind [expr {[dict get $sums $kind] + [cell_area $cell_areas [$master getName] $name $kind]}]
      }
    }
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set lines {}
  if {[dict get $sums GATE] > 0} {
    lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f LAYER %s ;" [dict get $sums GATE] $layer]
  }
  if {[dict get $sums DIFF] > 0} {
    lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" [dict get $sums DIFF] $layer]
  }
  dict set antenna [$bterm getName] $lines
}
set kept {}
set pin {}
set placed 0
foreach line [split $text \n] {
  lappend kept $line
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
  } elseif {$line eq "    USE SIGNAL ;" && [dict exists $antenna $pin]} {
    lappend kept {*}[dict get $antenna $pin]
    dict unset antenna $pin
    incr placed
  }
}
if {[dict size $antenna] > 0} {
  error "handoff_lef: [dict size $antenna] signal pins not found in the abstract, such as [lindex [dict keys $antenna] 0]"
}
set text [join $kept \n]

set handle [open $::env(HANDOFF_LEF) w]
puts -nonewline $handle $text
close $handle
puts "handoff_lef: [llength $bands] Metal5 bands around [llength $reserved] reserved tracks, antenna areas on $placed signal pins"
