# Slow timing model with tx_valid renamed
s/pin("tx_valid")/pin("tx_valid_model")/
