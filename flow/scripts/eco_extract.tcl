# Extraction of the routed database ahead of an ECO round
# It runs in a session of its own, because extract_parasitics rewrites the
# router's pin patches into wires that the detailed router then refuses
# (DRT-1010, non-orthogonal wire).
#
# The platform has one set of extraction rules, the kit's, which sign-off
# uses too. Sign-off writes the same nominal extraction for each corner and
# scales its capacitance by the corner's factor in the SPEF header (C_UNIT
# 1.12 PF at slow_1p08V_125C, 0.88 PF at fast_1p32V_m40C, 1 PF at typical;
# read in the SPEF files of its parasitics check, run 10). The ECO reads the
# same scaled copies, so that its slew, load and slack are sign-off's and
# not 12% better at the slow corner.

read_db $::env(ECO_SOURCE_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/5_eco_before.spef
write_spef $nominal

set scale [dict create slow 1.12 fast 0.88]
foreach corner $::env(CORNERS) {
  if {![dict exists $scale $corner]} {
    error "eco_extract: no capacitance scale for corner $corner"
  }
  set in [open $nominal]
  set out [open $::env(RESULTS_DIR)/5_eco_before_$corner.spef w]
  set replaced 0
  while {[gets $in line] >= 0} {
    if {!$replaced && [regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT [dict get $scale $corner] PF"
      set replaced 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$replaced} {
    error "eco_extract: no '*C_UNIT 1 PF' line in $nominal"
  }
}
