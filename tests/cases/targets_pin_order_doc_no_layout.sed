# Interface document without its word layout
/^A word is 36 bits: 32 data bits and four K flags/,/^has K flags/d
