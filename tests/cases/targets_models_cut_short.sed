# Model cut short at the pin tx_valid
/pin("tx_valid")/,$d
