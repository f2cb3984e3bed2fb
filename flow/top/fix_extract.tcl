source flow/top/open_corners.tcl
read_db $::env(FIX_BASE)

# a routed database's parasitics, extracted in a session of their own,
# since extraction drops the router's patch wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(FIX_SPEF)
