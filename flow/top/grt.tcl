source flow/top/open_corners.tcl
load_corners $timing_corners
read_db $build_dir/cts.odb
set_layer_parasitics
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells $pattern]
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_file

# layers and capacity, set before the first route
set_routing_layers -signal [join $top_signal_layers -] -clock [join $clock_route_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

utl::teeStringBegin
global_route -congestion_report_file $build_dir/grt_congestion.rpt -verbose
set text [utl::teeStringEnd]
set handle [open $build_dir/grt_overflow.txt w]
puts $handle [join [lsearch -all -inline -regexp [split $text \n] {^(Layer|-|M\d|Total)}] \n]
close $handle

# the strip above S2 and S3 and the band below S0 and S1 on the congestion map
source flow/top/congestion.tcl
report_channels $build_dir/grt_channels.txt

# clock nets came out up to twice as slow once routed as the tree's own
# estimates, so those still over the target on the routed estimates are
# split again, whatever their level
source flow/top/clock_tree.tcl
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set split [split_slow_nets $route_clock_slew_target $route_clock_split_sinks 0]
  puts "grt: pass $pass split $split clock nets with an edge over $route_clock_slew_target ps"
  detailed_placement
  global_route -end_incremental
  if {!$split} break
}

# slew and capacitance on routed estimates, with a margin because long
# scan wires came out slower once extracted. The split buffers leave the
# estimator's state inconsistent for repair_design (EST-0104) until the
# parasitics are estimated afresh from placement first.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

check_placement -verbose
connect_supplies
estimate_parasitics -global_routing
report_clock_tree $build_dir/grt_clock.txt
report_slacks $build_dir/grt_timing.txt
check_endpoints
check_macros
check_supplies
write_db $build_dir/grt.odb
