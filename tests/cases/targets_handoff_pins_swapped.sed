# Hand-off pin order (a generator line, then the header) with its first two pins swapped
3{h;d}
4G
