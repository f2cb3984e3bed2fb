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

# parasitics extracted from the routed database in a session of its own
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/repair_routed.spef
}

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
report_check_types -max_slew -max_capacitance -violators
global_route -start_incremental

# long scan and logic wires came out over the slew limit once extracted,
# where the global route's estimate had them within it
set eco_slew_margin 10
set eco_cap_margin 10
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# setup keeps a little over what the flat port budgets need beyond the
# views, since the slices are clocked with the top's mean
set eco_setup_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap

# hold on extracted parasitics at the fast corner, with enough margin that
# the reroute of a neighbouring net in an ECO does not undo it. The record
# FIFO's write data had 1.7 ps left here, from the SRAM's 50 ps hold and its
# clock pin 37 ps after the launching flops.
set eco_hold_margin 10
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap

# only new and resized cells are legalized; every other cell stays put. A
# new cell that abuts an old one can take its neighbour's pin access: run
# 014's repair left 8 markers between new and old nets in one crowded band
# that three attempts did not clear. So every new cell keeps two sites free
# on either side, as the ECO's cells do.
set locked {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added [sta::find_instance $name]
  } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
if {[llength $added]} {
  set_placement_padding -instances $added -left 2 -right 2
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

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

# every net is then routed again, globally and in detail, as in the route
# stage. Routed only where the repair changed them, the new nets met wires
# that their incremental guides left them no way past: run 015's repair
# ended three attempts with the same 8 markers, in the crowded band north
# of the pin edges of u_slice2 and u_slice3, whether the clock wires there
# were held fixed or left free, and rerouting the nets at the markers did
# not move them. The route stage had routed the same band clean.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
}
puts "repair: wires of $routed nets taken out"
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/repair_congestion.rpt -verbose

# the router can stop on a pin without an access point (DRT-1231) of a net
# that was not changed (u_distributor.upd_cycles[243]_reg/SE in runs 013 to
# 015), and it can leave a few markers that its later passes do not clear.
# Either way the wires of the nets named there are taken out and the route
# runs again, up to three attempts, the first two with 16 passes each.
set_thread_count $route_threads
set attempts 3
for {set attempt 1} {1} {incr attempt} {
  set route_log $build_dir/repair_route_$attempt.log
  set passes [expr {$attempt < $attempts ? 16 : 64}]
  set route [list detailed_route -output_drc $build_dir/repair_drc.rpt -drc_report_iter_step 5 -droute_end_iter $passes -verbose 1]
  set failed [catch {tee -file $route_log $route} message]
  set again {}
  if {$failed} {
    set handle [open $route_log]
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]] {
      set inst [$block findInst [file dirname $pin]]
      if {$inst ne "NULL"} {
        lappend again [[$inst findITerm [file tail $pin]] getNet]
      }
    }
    close $handle
  } elseif {[drt::detailed_route_num_drvs]} {
    set handle [open $build_dir/repair_drc.rpt]
    foreach {line name} [regexp -all -inline {net:(\S+)} [read $handle]] {
      if {$name in {VDD VSS}} continue
      lappend again [$block findNet $name]
    }
    close $handle
  } else {
    break
  }
  set again [lsort -unique [lmap net $again {expr {$net eq "NULL" ? [continue] : $net}}]]
  if {![llength $again] || $attempt == $attempts} {
    if {$failed} {
      error "repair: detailed route stopped: $message"
    }
    break
  }
  foreach net $again {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "repair: attempt $attempt left [expr {$failed ? {a pin without access} : [drt::detailed_route_num_drvs]}], routed again: [join [lmap net $again {$net getName}] { }]"
}
# a database with markers is kept for their study, apart from the stage's
if {[drt::detailed_route_num_drvs]} {
  write_db $build_dir/repair_markers.odb
}
fail "routing violations after repair" [drt::detailed_route_num_drvs]
check_antennas -report_file $build_dir/repair_antennas.rpt
fail "antenna violations after repair" [ant::antenna_violation_count]

check_placement -verbose
write_db $build_dir/repair.odb
