# Abstract with the diffusion area of mismatch_trig on Metal3, not its pin's layer
/^  PIN mismatch_trig$/,/^  END mismatch_trig$/s/\(ANTENNADIFFAREA [0-9.]*\) LAYER Metal4 ;/\1 LAYER Metal3 ;/
