# placed design for the early sign-off run, the pictures and the proofs
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
