name,figure,value
batara_lct,bench_grant_to_tx_cycles,5
batara_lct,bench_rx_words_per_cycle,2
batara_lct,bench_tx_words_per_cycle,2
batara_lct,cell_area_um2,1.19681e+06
batara_lct,core_area_um2,3.28539e+06
batara_lct,die_area_um2,3.4245e+06
batara_lct,excepted_endpoints,24
batara_lct,exceptions,7
batara_lct,hold_slack_ns,0.053037
batara_lct,max_delays_ns,7.2727
batara_lct,period_ns,7.2727
batara_lct,power_mw,130.886
batara_lct,setup_slack_ns,0.077383
batara_lct,synth_cells,103439
batara_lct,timed_endpoints,45898
batara_lct,wire_length_um,4.39259e+06
