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

set handle [open $::env(HANDOFF_LEF) w]
puts -nonewline $handle $text
close $handle
puts "handoff_lef: [llength $bands] Metal5 bands around [llength $reserved] reserved tracks"
