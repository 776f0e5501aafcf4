# Last round on the clock database: eco.tcl, with two additions ahead of its
# repair_timing calls
# In run 29 each round after the clock layers sized up the one weak buffer
# on its worst path, and the next round found the next sg13g2_buf_1 of the
# same chain of wire buffers driving a long net (265, 247 fF) at over
# 1.5 ns of slew. Ahead of the setup repair, every buffer of drive 1, 2 or 4
# whose output slew is over 0.6 ns at any slack is sized up to
# sg13g2_buf_8, which changes no net. repair_timing -hold also reported
# u_ctrl_regs.mem_wdata[59] at -0.015 ns in its first iteration and then met
# without an edit, and sign-off read -0.015 ns after each round. So ahead of
# the hold repair, each register input that extraction shows below zero
# hold, fed straight from another register, gets an sg13g2_dlygate4sd1_1
# beside it where its setup slack allows.

set ::last_round_setup_room 1.0
rename repair_timing last_round_repair_timing
proc repair_timing {args} {
  if {[lsearch -exact $args -hold] >= 0} {
    last_round_delay_cells
  } else {
    last_round_size_buffers
  }
  last_round_repair_timing {*}$args
}

proc last_round_size_buffers {} {
  set sized 0
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ sg13g2_buf_*"] {
    set master [get_property $cell ref_name]
    if {![regexp {^sg13g2_buf_(1|2|4)$} $master]} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.6} {
      continue
    }
    replace_cell $cell sg13g2_buf_8
    puts "last_round: [get_full_name $cell] ($master, slew $slew) sized up to sg13g2_buf_8"
    incr sized
  }
  puts "last_round: $sized buffers sized up"
}

proc last_round_delay_cells {} {
  set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd1_1] 0]
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0.0] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set added 0
  foreach end $ends {
    lassign $end pin_name hold
    set pin [get_pins $pin_name]
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $::last_round_setup_room} {
      puts "last_round: $pin_name left to repair_timing, setup slack $setup"
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -load_pins $pin -buffer_cell $delay_cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_delay_$added -net_name hold_delay_net_$added
    puts "last_round: a delay cell before $pin_name, hold slack $hold, setup slack $setup"
    incr added
  }
  puts "last_round: $added delay cells"
  if {$added > 0} {
    estimate_new_nets
  }
}

source [file join [file dirname [file normalize [info script]]] eco.tcl]
