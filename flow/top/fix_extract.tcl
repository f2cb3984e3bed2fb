source flow/top/open_corners.tcl
read_db $build_dir/repair.odb

# the repaired and routed database's parasitics, extracted in a session of
# their own, since extraction drops the router's patch wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/fix_routed.spef
