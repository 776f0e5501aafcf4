# Interface document with the two words of a beat swapped
s/^A word is 36 bits: 32 data bits and four K flags, one per byte\. Bits 35:0 of a$/A word is 36 bits: 32 data bits and four K flags, one per byte. Bits 71:36 of a/
s/^beat are the first word (word 0) and bits 71:36 the second (word 1)\. Within a$/beat are the first word (word 0) and bits 35:0 the second (word 1). Within a/
