# Late model relabelled as the early one, so its clock-to-output arcs keep the latest arrival
s/^library (batara_lct_slow) {/library (batara_lct_slow_early) {/
