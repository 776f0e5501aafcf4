# Slow model relabelled as the fast one, as a session with both corners loaded writes it
s/^library (batara_lct_slow) {/library (batara_lct_fast) {/
s/^\( *nom_temperature *: *\)125\.0;/\1-40.0;/
s/^\( *nom_voltage *: *\)1\.08;/\11.32;/
