source [file dirname [info script]]/kit.tcl

# parasitics of one corner from that corner's extraction rules; a route left with shorts is still extracted
read_db $::env(STAGE_IN)
extract_parasitics -ext_model_file $::env(RC_RULES) -allow_connection_faults
write_spef $::env(SPEF_OUT)
