source flow/top/open_corners.tcl
read_db $build_dir/grt.odb
set_routing_layers -signal [join $top_signal_layers -] -clock [join $clock_route_layers -]

set_thread_count $route_threads
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log -drc_report_iter_step 5 -verbose 1
fail "routing violations" [drt::detailed_route_num_drvs]

# the kit's LEF has neither antenna rules nor a diode cell, so antennas are
# checked here and there is nothing for repair_antennas to do
check_antennas -report_file $build_dir/route_antennas.rpt
fail "antenna violations" [ant::antenna_violation_count]

check_placement -verbose
write_db $build_dir/route.odb
