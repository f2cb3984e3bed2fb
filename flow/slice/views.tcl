source flow/settings.tcl
source flow/top/settings.tcl
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

set views_dir $::env(BUILD_DIR)/$views_subdir
set corner $::env(VIEW_CORNER)
file mkdir $views_dir

# one corner in this session, or the fast view gets the slow clock-to-output
read_db $::env(SLICE_DB)
foreach lib [concat [stdcell_libs $corner $vt_tags] $macro_libs] {
  read_liberty $lib
}

# the model would carry the clock port's driving cell in every arc, so the
# slice constraints are read with set_driving_cell skipped
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {
  puts "views: set_driving_cell skipped"
}
read_sdc $slice_sdc_file

# the arcs are single values, so they are taken at the edge that the top's
# tree delivers to the clock pin, its slowest allowed clock edge; the top
# balances its tree with the slice insertion at the edge it measures
set_input_transition $clock_slew_target [get_ports $slice_clock_pin]

# the top derates the model's arcs, so they are written without the slice's own derates
unset_timing_derate

# parasitics and clocks as far as the database goes
source $platform_dir/setRC.tcl
if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
  read_spef $::env(SLICE_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${slice_name}_$corner -cell_name $slice_name \
  $views_dir/${slice_name}_$corner.lib
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$slice_name.lef
}
