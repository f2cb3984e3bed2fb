source flow/top/open_corners.tcl
read_db $build_dir/fix.odb

# fill every gap in the rows, taps and endcaps stay
filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies
check_macros
report_design_area

# database, DEF and netlist before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v

# one rule set serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
