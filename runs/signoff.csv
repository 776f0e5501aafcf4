name,figure,value
batara_lct,bench_grant_to_tx_cycles,5
batara_lct,bench_rx_words_per_cycle,2
batara_lct,bench_tx_words_per_cycle,2
batara_lct,cell_area_um2,1.20631e+06
batara_lct,core_area_um2,3.28539e+06
batara_lct,die_area_um2,3.4245e+06
batara_lct,excepted_endpoints,24
batara_lct,exceptions,7
batara_lct,hold_slack_ns,0.046638
batara_lct,max_delays_ns,7.2727
batara_lct,period_ns,7.2727
batara_lct,power_mw,130.356
batara_lct,setup_slack_ns,0.116565
batara_lct,synth_cells,103986
batara_lct,timed_endpoints,46233
batara_lct,wire_length_um,4.42844e+06
