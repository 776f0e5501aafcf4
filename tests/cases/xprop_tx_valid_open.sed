# tx_valid left undriven
s/\.X(tx_valid));/.X(tx_valid_open));/
