# Hold round: eco.tcl, with a delay cell put at each hold endpoint that the
# extraction shows below zero before repair_timing -hold runs
# repair_timing -hold reported u_ctrl_regs.mem_wdata[59] at -0.015 ns in its
# first iteration and then met without an edit, in two rounds of run 29, and
# sign-off read -0.015 ns after each. These endpoints are registers fed
# straight from another register. Each gets an sg13g2_dlygate4sd1_1 beside
# its pin, where its setup slack allows, and repair_timing then goes on.

set ::hold_round_margin 1.0
rename repair_timing hold_round_repair_timing
proc repair_timing {args} {
  if {[lsearch -exact $args -hold] >= 0} {
    hold_round_delay_cells
  }
  hold_round_repair_timing {*}$args
}

proc hold_round_delay_cells {} {
  set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd1_1] 0]
  set added 0
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0.0] {
    set pin [get_property $path endpoint]
    set pin_name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $::hold_round_margin} {
      puts "hold_round: $pin_name left to repair_timing, setup slack $setup"
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -load_pins $pin -buffer_cell $delay_cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_delay_$added -net_name hold_delay_net_$added
    puts "hold_round: a delay cell before $pin_name, hold slack [get_property $path slack], setup slack $setup"
    incr added
  }
  puts "hold_round: $added delay cells"
  if {$added > 0} {
    estimate_new_nets
  }
}

source [file join [file dirname [file normalize [info script]]] eco.tcl]
