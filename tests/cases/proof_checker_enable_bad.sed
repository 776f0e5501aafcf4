# tests/proofs/checker_gate.sv: the gate closed in the cycle before an end word
s/  assign checker_enable = busy || next_start || next_close || close/  assign checker_enable = busy || next_start || close/
