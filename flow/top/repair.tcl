source flow/top/open_corners.tcl
load_corners $timing_corners
read_db $build_dir/route.odb
set_layer_parasitics
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells $pattern]
}
set ::clock_tree_built 1
read_constraints $sdc_file
set_routing_layers -signal [join $top_signal_layers -] -clock [join $clock_route_layers -]
set block [ord::get_db_block]

# extracted parasitics of the routed database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/repair_routed.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/repair_routed.spef
}

# long scan and logic wires came out over the slew limit once extracted,
# where the global route's estimate had them within it, so the last ones
# are repaired here on the extracted parasitics
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

proc net_states {} {
  set states {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

set before [cell_states]
set connections [net_states]
set eco_slew_margin 10
set eco_cap_margin 10
report_check_types -max_slew -max_capacitance -violators
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# timed flat, the port budgets count from the mean clock arrival over the
# slices' registers too, which lie about 25 ps after the top's own, so the
# top's setup paths keep that much more than they need alone
set eco_setup_margin 25
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
detailed_placement

# the nets whose pins changed, or that reach a new, resized or moved cell
set changed {}
dict for {name state} [cell_states] {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend changed $name
  }
}
set nets {}
dict for {name pins} [net_states] {
  if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
    dict set nets $name 1
  }
}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
global_route -end_incremental
puts "repair: [llength $changed] cells new or changed, [dict size $nets] nets changed"

# the detailed router, given the changed nets alone on a routed database,
# routed every net again over the old wires and ran into a million
# violations, so every signal wire is taken out and the whole block is
# routed again on the updated guides
if {[dict size $nets]} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $build_dir/repair_drc.rpt -drc_report_iter_step 5 -verbose 1
  fail "routing violations after repair" [drt::detailed_route_num_drvs]
  check_antennas -report_file $build_dir/repair_antennas.rpt
  fail "antenna violations after repair" [ant::antenna_violation_count]
}

check_placement -verbose
write_db $build_dir/repair.odb
