source flow/settings.tcl
source flow/top/settings.tcl
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

set corner $::env(VIEW_CORNER)
set output $::env(BUILD_DIR)/$views_subdir/insertion_$corner.txt
read_db $::env(SLICE_DB)
foreach lib [concat [stdcell_libs $corner $vt_tags] $macro_libs] {
  read_liberty $lib
}

# measured as the views are written, from the clock pin without a driving
# cell, so that the figure and the view's arcs count from the same point
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {}
read_sdc $slice_sdc_file

# the slice's insertion grows with the edge at its clock pin, which the top
# sets, so it is tabulated against that edge. A view written without
# parasitics has an ideal clock, so the top must clock the slice pin at its
# own mean.
set edges {0 10 20 30 40 50 60 80 100}
set table {}
if {$::env(SLICE_SPEF) ne ""} {
  source $platform_dir/setRC.tcl
  read_spef $::env(SLICE_SPEF)
  set_propagated_clock [all_clocks]
  foreach edge $edges {
    set_input_transition $edge [get_ports $slice_clock_pin]
    lappend table [list $edge [mean_clock_arrival clk]]
  }
} else {
  foreach edge $edges {
    lappend table [list $edge 0.0]
  }
}
set handle [open $output w]
foreach row $table {
  puts $handle [format "%.0f %.1f" {*}$row]
}
close $handle
puts "slice insertion at $corner: [join [lmap row $table {format {%.0f ps edge %.1f ps} {*}$row}] {, }]"
