source flow/top/open_corners.tcl
read_db $build_dir/route.odb

# extraction drops the router's patch wires from the database, so it runs
# in a session of its own and the repair reads the routed database intact
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/repair_routed.spef
