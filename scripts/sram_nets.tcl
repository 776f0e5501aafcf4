# Route length of SRAM port nets and other memory wrapper nets against their half-perimeter
# Usage: ODB=5_1_grt.odb|6_final.odb [CSV=file] [LIMIT=ratio] openroad -no_init -exit scripts/sram_nets.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A routed database is measured on its wires, any other on its guides
if {[grt::have_detailed_route $block]} {
  set route detailed
  set tool drt
} elseif {[grt::have_routes]} {
  set route global
  set tool grt
} else {
  error "sram_nets: $::env(ODB) has no routes"
}

# Half-perimeters under one routing cell read as one cell, because the
# global route counts whole cells.
set gcell_grid [$block getGCellGrid]
set gcell [expr {[lindex [$gcell_grid getGridX] 1] - [lindex [$gcell_grid getGridX] 0]}]
set detour_ratio 2.0

# Nets on the macros' data, address and control pins
set port_pattern {^(A_DOUT|A_DIN|A_ADDR|A_BM|B_DOUT|B_DIN|B_ADDR|B_BM)\[[0-9]+\]$|^(A|B)_(WEN|MEN|REN)$}
set port_nets {}
set wrappers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regexp {^(.+)[./]u_macro$} [$inst getName] -> wrapper
  lappend wrappers $wrapper
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![regexp $port_pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    dict set port_nets [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
if {[dict size $port_nets] == 0} {
  error "sram_nets: no nets on SRAM ports"
}

# Other signal nets of the wrappers' cells
# Clocks, and nets with more than 32 pins (resets and scan enable), are left
# out, because the tree and buffering carry them.
set wrapper_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp {^([^./]+)[./]} [$inst getName] -> wrapper] || [lsearch $wrappers $wrapper] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [dict exists $port_nets [$net getName]]} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2 || $pins > 32} {
      continue
    }
    dict set wrapper_nets [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}

# Router length and pin half-perimeter of each net
# One call a net, each writing the file again (TOOL: NAME LENGTH PINS),
# because the tool's messages stop after 1,000 nets and its list form reads
# the names as patterns.
proc measure {nets} {
  global block dbu gcell route tool
  set length_file [file tempfile length_path]
  close $length_file
  set rows {}
  dict for {name pin} $nets {
    report_wire_length -net $name -${route}_route -file $length_path
    set handle [open $length_path]
    set length ""
    foreach line [split [read $handle] "\n"] {
      regexp "^${tool}: \\S+ (\[0-9.\]+) \\d+" $line -> length
    }
    close $handle
    if {$length == ""} {
      error "sram_nets: no $route route length for $name"
    }
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set ratio [expr {$length / max($hpwl, double($gcell) / $dbu)}]
    lappend rows [list $name $pin [llength $xs] $hpwl $length $ratio]
  }
  file delete $length_path
  return $rows
}

proc summary {label rows} {
  global detour_ratio route
  set over 0
  set total_length 0.0
  set total_hpwl 0.0
  foreach row $rows {
    lassign $row name pin pins hpwl length ratio
    if {$ratio > $detour_ratio} {
      incr over
    }
    set total_length [expr {$total_length + $length}]
    set total_hpwl [expr {$total_hpwl + $hpwl}]
  }
  puts [format "sram_nets: %s: %d nets, %s route %.0f um against %.0f um of half-perimeter, %d over %.1fx" \
    $label [llength $rows] $route $total_length $total_hpwl $over $detour_ratio]
}

set port_rows [measure $port_nets]
set wrapper_rows [measure $wrapper_nets]
summary "SRAM port nets" $port_rows
summary "other wrapper nets" $wrapper_rows

# Worst SRAM port nets by ratio
puts [format "%-44s %-36s %5s %9s %9s %6s" net "SRAM pin" pins "HPWL um" "route um" ratio]
foreach row [lrange [lsort -real -decreasing -index 5 $port_rows] 0 9] {
  lassign $row name pin pins hpwl length ratio
  puts [format "%-44s %-36s %5d %9.1f %9.1f %6.2f" $name $pin $pins $hpwl $length $ratio]
}

if {[info exists ::env(CSV)]} {
  set handle [open $::env(CSV) w]
  puts $handle "kind,net,pin,pins,hpwl_um,route_um,ratio"
  foreach kind {port wrapper} {
    foreach row [set ${kind}_rows] {
      lassign $row name pin pins hpwl length ratio
      puts $handle [format "%s,%s,%s,%d,%.2f,%.2f,%.3f" $kind $name $pin $pins $hpwl $length $ratio]
    }
  }
  close $handle
}

# Detour target on the SRAM port nets
if {[info exists ::env(LIMIT)]} {
  set over {}
  foreach row $port_rows {
    if {[lindex $row 5] > $::env(LIMIT)} {
      lappend over $row
    }
  }
  set macros [dict create]
  foreach row $over {
    dict incr macros [lindex [split [lindex $row 1] /] 0]
  }
  set worst [lindex [lsort -real -decreasing -index 5 $port_rows] 0]
  set result [format "%d of %d SRAM port nets %s-routed over %sx their half-perimeter, worst %.2fx (%s)" \
    [llength $over] [llength $port_rows] $route $::env(LIMIT) [lindex $worst 5] [lindex $worst 1]]
  if {[llength $over] > 0} {
    puts "by macro: $macros"
    puts "FAIL sram_nets: $result"
    exit 1
  }
  puts "PASS sram_nets: $result"
}
