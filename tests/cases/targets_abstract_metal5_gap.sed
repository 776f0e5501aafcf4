# Abstract with a 10 um gap in the Metal5 band above the first reserved track
s/^     RECT  0\.000 1\.600 \([0-9.]*\) 2\.600 ;$/     RECT  0.000 1.600 1000.000 2.600 ;\n     RECT  1010.000 1.600 \1 2.600 ;/
