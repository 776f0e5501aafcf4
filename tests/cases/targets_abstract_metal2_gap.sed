# Abstract with a 10 um gap across the Metal2 obstruction
/^    LAYER Metal2 ;$/{n;s/^     RECT  0 0 \([0-9.]*\) \([0-9.]*\) ;$/     RECT  0 0 \1 700 ;\n     RECT  0 710 \1 \2 ;/}
