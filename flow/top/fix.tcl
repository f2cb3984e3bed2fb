# slew and capacitance misses of the repaired database, on its own
# extracted parasitics, mended as an ECO: new buffers and resized cells are
# legalized, every other cell keeps its place and its wires, and only the
# nets of new, resized and moved cells are routed again. The repair stage
# routes every net again after its repair, which moves wires that the
# repair had judged: in run 015 one net across the slices' inputs
# (reg_wdata[4], 79 fF from an INVx4) came out at 330 ps of slew at SS
# against the limit of 320.
source flow/top/open_corners.tcl
source eco/eco_common.tcl
load_corners $timing_corners
read_db $::env(ECO_BASE)
set_layer_parasitics
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells $pattern]
}
set ::clock_tree_built 1
read_constraints $sdc_file
set_routing_layers -signal [join $top_signal_layers -] -clock [join $clock_route_layers -]
set block [ord::get_db_block]
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/fix_routed.spef
}
report_check_types -max_slew -max_capacitance -violators

eco_begin
set fix_slew_margin 10
set fix_cap_margin 10
repair_design -slew_margin $fix_slew_margin -cap_margin $fix_cap_margin

# the ECO's routine holds every old cell in place and reroutes only the
# nets whose pins change, so a resized cell is taken as a new one, with
# free sites beside it, and the wires of its nets are taken out
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::eco_cells_before $name] && [lindex [dict get $::eco_cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
    dict unset ::eco_cells_before $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "fix: [llength $resized] cells resized: [join $resized { }]"
eco_finish 0

report_check_types -max_slew -max_capacitance -violators
set handle [open $build_dir/eco_report.txt]
puts "fix: [lindex [split [read $handle] \n] 0]"
close $handle
fail "routing markers after the fix" [drt::detailed_route_num_drvs]
