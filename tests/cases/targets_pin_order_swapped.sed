# Hand-off pin order with its first two pins swapped
2{h;d}
3G
