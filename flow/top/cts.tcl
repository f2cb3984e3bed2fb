source flow/top/open_corners.tcl
load_corners $timing_corners
read_db $build_dir/place.odb
read_constraints $sdc_file
set_layer_parasitics
set_routing_layers -signal [join $top_signal_layers -] -clock [join $clock_route_layers -]
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells $pattern]
}
set block [ord::get_db_block]
source flow/top/clock_tree.tcl

# repair_design passes over scan_en while case analysis holds it, which left
# one buffer driving every scan flop. Its tree is built here with the case
# lifted, and the constraints are read again after the clock tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# the tree builder would put the SRAMs and the slices on a macro tree of
# their own, clocked apart from the flops, so their clock pins wait off the
# net until the register tree is built
set clock_net [[$block findBTerm clk] getNet]
set slice_pins {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq $slice_name} {
    lappend slice_pins $iterm
  } elseif {[[$iterm getMTerm] getName] in $macro_clock_pins} {
    lappend sram_pins $iterm
  }
}
foreach iterm [concat $slice_pins $sram_pins] {
  $iterm disconnect
}
puts "cts: [llength $slice_pins] slice and [llength $sram_pins] SRAM clock pins held off the tree"

# repeaters evenly along a wire longer than the span, returning the net
# that reaches the far end
proc repeat_wire {input name x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $::clock_trunk_span)) - 1}]
  for {set k 1} {$k <= $count} {incr k} {
    set share [expr {double($k) / ($count + 1)}]
    set input [add_clock_buffer $::clock_trunk_buffer ${name}_$k $input \
      [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
  }
  return $input
}

# trunk from the port to the root beside the notch's inner corner
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  error "cts: no notch blockage at the die's northeast corner"
}
set root_x [expr {[microns [$notch xMin]] - $clock_root_offset}]
set root_y [expr {[microns [$notch yMin]] - $clock_root_offset}]
set sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {max([microns [$port_box xCenter]], [microns [[$block getCoreArea] xMin]])}]
set port_y [microns [$port_box yCenter]]
set net [add_clock_buffer $clock_trunk_buffer clkbuf_pin $clock_net $port_x $port_y]
set net [repeat_wire $net clkbuf_trunk $port_x $port_y $root_x $root_y]
set root_net [add_clock_buffer $clock_trunk_buffer clkbuf_root $net $root_x $root_y]

# the top's own registers and clock gates hang from a branch of the root
set top_net [add_clock_buffer $clock_trunk_buffer clkbuf_top $root_net $root_x $root_y]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $top_net
}
set top_entry [[$block findInst clkbuf_top] findITerm A]

# slice branches, one buffer between each pair of slice pins
set pairs {}
foreach iterm $slice_pins {
  lassign [iterm_xy $iterm] x y
  dict lappend pairs [format %.0f $y] $iterm
}
set slice_entries {}
set pair_pins {}
set pair_index 0
foreach {y pins} [lsort -stride 2 -index 0 -real $pairs] {
  set xs [lmap iterm $pins {lindex [iterm_xy $iterm] 0}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set side [expr {$y > $root_y ? -1 : 1}]
  set pair_y [expr {$y + $side * $slice_pair_offset}]
  set name clkbuf_slices_$pair_index
  set net [add_clock_buffer $clock_trunk_buffer $name $root_net $root_x $root_y]
  lappend slice_entries [[$block findInst $name] findITerm A]
  set net [repeat_wire $net ${name}_wire $root_x $root_y $x $pair_y]
  set net [add_clock_buffer $clock_trunk_buffer ${name}_pair $net $x $pair_y]
  foreach iterm $pins {
    $iterm connect $net
  }
  dict set pair_pins $pair_index [lmap iterm $pins {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  incr pair_index
}

# the tree below the top's branch and below each clock gate. Named nets keep
# the tree builder off the trunk, and leave the gated branches unbalanced,
# which is done below by measurement.
set gates {}
set tree_nets [list [$top_net getName]]
foreach iterm [$top_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach clock {pclk} {
  lappend tree_nets [[[$block findBTerm $clock] getNet] getName]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets $tree_nets \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# long wires of the upper levels get repeaters, and slow nets near the
# leaves are split
repair_clock_nets -max_wire_length $clock_max_wire
estimate_parasitics -placement
for {set pass 1} {$pass <= 4} {incr pass} {
  set split [split_slow_nets $clock_slew_target $clock_split_sinks 1]
  puts "cts: pass $pass split $split clock nets with an edge over $clock_slew_target ps"
  if {!$split} break
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# a delay buffer beside the first cell of a branch, and its removal
set delay_count 0
proc add_delay {entries} {
  set block [ord::get_db_block]
  set input [[lindex $entries 0] getNet]
  lassign [[[lindex $entries 0] getInst] getLocation] x y
  incr ::delay_count
  set name clkbuf_delay_$::delay_count
  set net [add_clock_buffer $::clock_delay_buffer $name $input [microns $x] [microns $y]]
  foreach iterm $entries {
    $iterm disconnect
    $iterm connect $net
  }
  list [[$block findInst $name] findITerm A]
}

proc remove_delay {entry} {
  set buffer [$entry getInst]
  set input [$entry getNet]
  set output [[$buffer findITerm Y] getNet]
  set entries [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  foreach iterm $entries {
    $iterm connect $input
  }
  return $entries
}

# a branch that is early by more than the tolerance gets delay buffers ahead
# of its entry, one at a time, until another would overshoot
proc delay_branch {entry name measure} {
  set error [{*}$measure]
  puts [format "cts: %s %+.1f ps" $name $error]
  for {set k 0} {$error < -$::clock_delay_tolerance} {incr k} {
    if {$k == $::clock_delay_steps} {
      error [format "cts: %s still %+.1f ps after %d delay buffers" $name $error $k]
    }
    set entry [lindex [add_delay [list $entry]] 0]
    estimate_parasitics -placement
    set last $error
    set error [{*}$measure]
    puts [format "cts: %s %+.1f ps after delay buffer %d" $name $error [expr {$k + 1}]]
    if {$error > 0} {
      if {$error > -$last} {
        set entry [lindex [remove_delay $entry] 0]
        estimate_parasitics -placement
        set error [{*}$measure]
        puts [format "cts: %s %+.1f ps with the last delay buffer taken out" $name $error]
      }
      break
    }
  }
  return $entry
}

# slice registers of one pair against the top's mean at the first corner,
# and the top's registers against the latest pair. The top's clock arrivals
# and the slice pins' are each scaled to what extraction will give, while
# the slice's insertion, read at the pin's edge, is already an extracted
# figure.
proc pair_error {index} {
  set corner [lindex $::loaded_corners 0]
  set insertion [dict get [slice_insertion] $corner]
  set mean [expr {1e12 * [dict get [lindex [::clock_arrival::measure clk] 2] $corner]}]
  mean [lmap pin [dict get $::pair_pins $index] {
    set arrival [dict get [pin_arrival $pin clk] $corner]
    expr {$::slice_pin_estimate_ratio * $arrival + [insertion_at $insertion [pin_edge $pin]] - $::clock_estimate_ratio * $mean}
  }]
}

proc top_error {} {
  expr {-[tcl::mathfunc::max {*}[lmap index [dict keys $::pair_pins] {pair_error $index}]]}
}

# registers below each clock gate, by their names as the timer gives them
proc gated_registers {gate} {
  set found {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        dict set found [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
  return $found
}

# gated registers against the free ones at the first corner, in ps
proc gate_error {gate} {
  set corner [lindex $::loaded_corners 0]
  set gated {}
  set free {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set name [get_full_name [$pin instance]]
    set time [expr {1e12 * [dict get $corners $corner]}]
    if {[dict exists $::gated($gate) $name]} {
      lappend gated $time
    } elseif {![dict exists $::all_gated $name]} {
      lappend free $time
    }
  }
  expr {[mean $gated] - [mean $free]}
}

# each gated branch is lined up with the free registers, a late one by
# moving its gate up the tree and an early one by delay buffers at the gate
set all_gated {}
foreach gate $gates {
  set gated($gate) [gated_registers $gate]
  set all_gated [dict merge $all_gated $gated($gate)]
}
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set error [gate_error $gate]
  puts [format "cts: %s, gated registers %+.1f ps against the free ones" [$gate getName] $error]
  while {$error > $clock_delay_tolerance} {
    set driver [lindex [lmap iterm [[$clock_pin getNet] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error [format "cts: %s is %+.1f ps late and has no buffer above it" [$gate getName] $error]
    }
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    set error [gate_error $gate]
    puts [format "cts: %s moved above %s, gated registers %+.1f ps" [$gate getName] [$driver getName] $error]
  }
  delay_branch $clock_pin "registers below [$gate getName] against the free ones" [list gate_error $gate]
}

# the tree builder ignores latencies set on pins, so each slice pin is
# clocked early by the slice's own insertion delay with delay buffers, first
# ahead of the top's branch until no pair of slices is late, then ahead of
# each early pair. They stay stacked until the end, which changes their
# wires by a few microns.
set top_entry [delay_branch $top_entry "top registers against the latest slices" top_error]
foreach index [dict keys $pair_pins] {
  delay_branch [lindex $slice_entries $index] "registers of [join [dict get $pair_pins $index] { and }]" [list pair_error $index]
}

# a delay buffer is a step of about 25 ps, so the buffer beside each pair
# then takes the size that brings the pair nearest the mean, among those
# that keep the slice pins' edges within the target
proc slowest_edge {pins} {
  tcl::mathfunc::max {*}[lmap name $pins {get_property [sta::find_pin $name] slew_max}]
}
foreach index [dict keys $pair_pins] {
  set buffer [$block findInst clkbuf_slices_${index}_pair]
  set pins [dict get $pair_pins $index]
  set best [list [[$buffer getMaster] getName] [pair_error $index]]
  foreach master $clock_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set error [pair_error $index]
    if {abs($error) < abs([lindex $best 1]) && [slowest_edge $pins] <= $clock_slew_target} {
      set best [list $master $error]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  puts [format "cts: %s as %s, registers of %s %+.1f ps" [$buffer getName] [lindex $best 0] [join $pins { and }] [lindex $best 1]]
}
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# the clock gate above a clock net, or none for the free tree
proc gate_above {net} {
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return ""
    }
    set driver [$output getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# leaf buffers, the nets that they drive and the gate above each
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} continue
  set registers [lmap iterm [$net getITerms] {expr {[string match SDF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
  if {[llength $registers]} {
    dict set leaves $net [list [$output getInst] [gate_above $net] $registers]
  }
}
if {![dict size $leaves]} {
  error "cts: the register tree has no leaf buffer"
}

# each SRAM gets a buffer of its own beside its clock pins, fed from the
# free tree some levels above the nearest leaf buffer, so that it is clocked
# with the registers despite its heavier load
foreach inst [lsort -unique [lmap iterm $sram_pins {$iterm getInst}]] {
  set pins [lmap iterm $sram_pins {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
  lassign [iterm_xy [lindex $pins 0]] x y
  set best ""
  dict for {net leaf} $leaves {
    lassign $leaf driver gate
    if {$gate ne ""} continue
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs([microns $leaf_x] - $x) + abs([microns $leaf_y] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  set tap [[$nearest findITerm A] getNet]
  for {set level 1} {$level < $sram_clock_levels} {incr level} {
    set above [[$tap getFirstOutput] getInst]
    if {![string match BUF* [[$above getMaster] getName]]} break
    set tap [[$above findITerm A] getNet]
  }
  set name clkbuf_sram_[string map {. _} [$inst getName]]
  set net [add_clock_buffer $clock_macro_buffer $name $tap $x $y]
  foreach iterm $pins {
    $iterm connect $net
  }
  puts "cts: [$inst getName] clocked from [$tap getName]"
}
estimate_parasitics -placement

# a port register far from the mean moves to the leaf net nearby, below the
# same gate, whose registers are clocked nearest the mean
set corner [lindex $loaded_corners 0]
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set mean [expr {1e12 * [dict get [lindex [::clock_arrival::measure clk] 2] $corner]}]
proc arrival_of {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  expr {1e12 * [dict get $::arrivals $pin $::corner]}
}
proc on_clock {iterm} {
  dict exists $::arrivals [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set leaf_offset {}
dict for {net leaf} $leaves {
  set registers [lindex $leaf 2]
  if {![on_clock [lindex $registers 0]]} continue
  set times [lmap iterm $registers {arrival_of $iterm}]
  dict set leaf_offset $net [expr {[mean $times] - $mean}]
}
set port_names [port_registers]
set moved 0
set isolated {}
dict for {net offset} $leaf_offset {
  lassign [dict get $leaves $net] driver gate registers
  foreach iterm $registers {
    if {[string map {\\ {}} [[$iterm getInst] getName]] ni $port_names} continue
    set offset [expr {[arrival_of $iterm] - $mean}]
    if {abs($offset) <= $port_clock_target} continue
    lassign [iterm_xy $iterm] x y
    set best $net
    dict for {other entry} $leaves {
      if {[lindex $entry 1] ne $gate || ![dict exists $leaf_offset $other]} continue
      if {[llength [$other getITerms]] > $port_leaf_limit} continue
      lassign [[lindex $entry 0] getLocation] leaf_x leaf_y
      if {abs([microns $leaf_x] - $x) + abs([microns $leaf_y] - $y) > $port_clock_radius} continue
      if {abs([dict get $leaf_offset $other]) < abs([dict get $leaf_offset $best])} {
        set best $other
      }
    }
    if {$best ne $net && abs([dict get $leaf_offset $best]) < abs($offset)} {
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "cts: %s moved from %+.1f ps to a leaf at %+.1f ps" [[$iterm getInst] getName] $offset [dict get $leaf_offset $best]]
    } elseif {$offset > 0} {
      lappend isolated $iterm
    }
  }
}
puts "cts: $moved port registers moved"

# a late port register with no better leaf nearby, such as a synchronizer
# alone at the die's edge, moves up one level if that brings it nearer
foreach iterm $isolated {
  set offset [expr {[arrival_of $iterm] - $mean}]
  set leaf [$iterm getNet]
  set above [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  $iterm disconnect
  $iterm connect $above
  estimate_parasitics -placement
  set ::arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set moved_offset [expr {[arrival_of $iterm] - $mean}]
  if {abs($moved_offset) < abs($offset)} {
    puts [format "cts: %s moved up a level from %+.1f to %+.1f ps" [[$iterm getInst] getName] $offset $moved_offset]
  } else {
    $iterm disconnect
    $iterm connect $leaf
  }
}
estimate_parasitics -placement

# the moves loaded some leaves further
for {set pass 1} {$pass <= 4} {incr pass} {
  set split [split_slow_nets $clock_slew_target $clock_split_sinks 1]
  puts "cts: pass $pass split $split clock nets with an edge over $clock_slew_target ps"
  if {!$split} break
  estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
report_clock_tree $build_dir/cts_clock_before_repair.txt

repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_clock_tree $build_dir/cts_clock.txt
report_slacks $build_dir/cts_timing.txt
check_endpoints
check_macros
check_supplies
write_db $build_dir/cts.odb
