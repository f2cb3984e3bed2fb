source flow/wire_rects.tcl

# database names keep the netlist's escaped brackets
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  $iterm getNet
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  return $net
}

proc eco_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc connect_pins {inst pins} {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [[$inst getMaster] getName] has no pin $pin"
    }
    eco_connect $iterm $net
  }
}

# a new cell beside the instance whose logic it joins, its output on a new net
proc new_cell {master name near args} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setLocation {*}[[find_inst $near] getLocation]
  $inst setPlacementStatus PLACED
  connect_pins $inst $args
  set output [new_net ${name}_out]
  [$inst findITerm Y] connect $output
  lappend ::eco_new $name
  return $output
}

# a new scan flop on an existing clock leaf, whose scan input is the stage
# before it on the chain
proc new_flop {name near clock enable data scan_input} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::eco_flop] [db_name $name]]
  $inst setLocation {*}[[find_inst $near] getLocation]
  $inst setPlacementStatus PLACED
  connect_pins $inst [list CLK $clock SE $enable D $data SI $scan_input]
  [$inst findITerm QN] connect [new_net [string map {[ _ ] {}} $name]_n]
  lappend ::eco_new [db_name $name]
  return $inst
}

# the pin's present net moves to one input of a new cell, whose output
# takes its place
proc insert_before {name pin master cell_name input args} {
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  set output [new_cell $master $cell_name $name $input $old {*}$args]
  eco_connect $iterm $output
  return $output
}

# the next unused spare of a kind in a bank, taken off its tie
proc use_spare {bank kind args} {
  if {![info exists ::spare_next($bank,$kind)]} {
    set ::spare_next($bank,$kind) 0
  }
  set name spare_${bank}_${kind}_$::spare_next($bank,$kind)
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no spare $name left"
  }
  incr ::spare_next($bank,$kind)
  $inst setDoNotTouch 0
  connect_pins $inst $args
  set output [new_net ${name}_out]
  [$inst findITerm Y] connect $output
  lappend ::eco_spares $name
  return $output
}

# the inverse of a net from the inverter that already loads it, so that no
# new load lands on a macro's pin net
proc inverted {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "eco: no inverter loads [$net getName]"
}

# a placed spare of the kind while one is left, else a new cell
proc spare_or_new {group kind master name near args} {
  if {![info exists ::spare_next($group,$kind)]} {
    set ::spare_next($group,$kind) 0
  }
  if {[[ord::get_db_block] findInst spare_${group}_${kind}_$::spare_next($group,$kind)] ne "NULL"} {
    return [use_spare $group $kind {*}$args]
  }
  new_cell $master $name $near {*}$args
}

# a spare flop becomes the register of the patched design, so that it keeps
# its name, with its data input off the tie
proc spare_flop {bank index name data} {
  set inst [[ord::get_db_block] findInst spare_${bank}_sdfhx1_$index]
  if {$inst eq "NULL"} {
    error "eco: no spare flop $index in bank $bank"
  }
  $inst rename [db_name $name]
  eco_connect [$inst findITerm D] $data
  lappend ::eco_spares spare_${bank}_sdfhx1_$index
  dict set ::eco_renamed [$inst getName] spare_${bank}_sdfhx1_$index
  [$inst findITerm QN] getNet
}

# gates whose output no longer reaches anything are taken out, back to the
# first one that still has a load
proc sweep_from {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [llength [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]] != 1} continue
    if {[string match SDF* [$master getName]] || [string match ICG* [$master getName]]} continue
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    lappend ::eco_swept [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend pending {*}[lsort -unique $inputs]
  }
}

# the chains as they now stand, traced from each scan_in through the
# flops' scan inputs and any buffers, in the flow's chain list format
proc write_scan_chains {file} {
  set block [ord::get_db_block]
  set handle [open $file w]
  puts $handle "# written by the ECO: each chain's index and length, then its flops from scan_in to scan_out"
  puts $handle "# every stage drives QN, so the data inverts at each flop"
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
  foreach port $ports {
    regexp {\[(\d+)\]} $port -> chain
    if {![info exists chain]} {
      set chain 0
    }
    set net [[$block findBTerm $port] getNet]
    set flops {}
    while {1} {
      if {[llength [lmap bterm [$net getBTerms] {expr {[string match scan_out* [$bterm getName]] ? $bterm : [continue]}}]]} break

      # the next flop's scan input, on this net or behind buffers on it
      set next ""
      set pending [list $net]
      while {$next eq "" && [llength $pending]} {
        set pending [lassign $pending candidate]
        if {$candidate ne $net && [llength [lmap bterm [$candidate getBTerms] {expr {[string match scan_out* [$bterm getName]] ? $bterm : [continue]}}]]} {
          set next $candidate
          break
        }
        foreach iterm [$candidate getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend flops [string map {\\ {}} [$inst getName]]
            set next [[$inst findITerm QN] getNet]
            break
          }
          if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
          }
        }
      }
      if {$next eq "" || $next eq "NULL" || [llength $flops] > 100000} {
        error "eco: chain from $port ends at [$net getName] without reaching scan_out"
      }
      set net $next
    }
    puts $handle "chain $chain [llength $flops]"
    puts $handle [join $flops \n]
    unset chain
  }
  close $handle
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# each net's pins, with renamed cells under their former names
proc net_states {{renamed {}}} {
  set states {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $renamed $name]} {
        set name [dict get $renamed $name]
      }
      lappend pins [list $name [[$iterm getMTerm] getName]]
    }
    lappend pins {*}[lmap bterm [$net getBTerms] {list PIN [$bterm getName]}]
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

# state of the routed database before the change
proc eco_begin {} {
  set ::eco_new {}
  set ::eco_spares {}
  set ::eco_renamed {}
  set ::eco_swept {}
  set ::eco_cells_before [cell_states]
  set ::eco_nets_before [net_states]
  set ::eco_wired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set ::eco_wired [$net getName] 1
    }
  }
  global_route -start_incremental
}

# old nets whose wire has a point on a tile boundary of the router's first
# three passes, over a pin of the net that reaches less than one M1 pitch
# past the line on the side away from its preferred access point. Those
# passes set up a worker on every tile, and the worker beyond the line takes
# the pin from the wire but finds none of its access points in its tile
# (DRT-1231), which the base route, never run incrementally, did not meet.
proc boundary_pin_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set pitch [[[[ord::get_db] getTech] findLayer M1] getPitch]
  foreach axis {x y} coords [list [$grid getGridX] [$grid getGridY]] {
    set lines($axis) {}
    for {set index 0} {$index < [llength $coords]} {incr index} {
      if {$index % 7 in {0 2 5}} {
        dict set lines($axis) [lindex $coords $index] 1
      }
    }
  }

  set found {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial]} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set points {}
    while {[set op [$decoder next]] != 12} {
      if {$op in {4 5}} {
        lassign [$decoder getPoint] x y
        if {[dict exists $lines(x) $x] || [dict exists $lines(y) $y]} {
          lappend points $x $y
        }
      }
    }
    foreach iterm [expr {[llength $points] ? [$net getITerms] : {}}] {
      set inst [$iterm getInst]
      set access [lindex [$iterm getPrefAccessPoints] 0]
      if {[[$inst getMaster] isBlock] || $access eq ""} continue
      lassign [$inst getLocation] origin_x origin_y
      lassign [$access getPoint] access_x access_y
      incr access_x $origin_x
      incr access_y $origin_y
      set box [$iterm getBBox]
      foreach {x y} $points {
        set reach $pitch
        if {[dict exists $lines(x) $x] && $x > [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] && $access_x != $x} {
          set reach [expr {$access_x < $x ? [$box xMax] - $x : $x - [$box xMin]}]
        }
        if {[dict exists $lines(y) $y] && $y > [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x <= [$box xMax] && $access_y != $y} {
          set reach [expr {min($reach, $access_y < $y ? [$box yMax] - $y : $y - [$box yMin])}]
        }
        if {$reach < $pitch} {
          dict set found $net 1
        }
      }
    }
  }
  return [dict keys $found]
}

# the router applies no rule of a fixed wire to new wires beside it, so each
# ruled clock shape is ringed, while the route runs, by obstructions as wide
# as the rule's spacing less the layer's own. One obstruction over an M4 or
# M5 shape and its spacing would be 72 nm wide, beside which the layer asks
# 72 nm of spacing, and would keep new wires 96 nm from the clock wire
# against the rule's 48.
# None is made within 2 um of the net's own port pin, where the ports stand
# at the pin pitch.
proc clock_rule_obstructions {nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set clearance [expr {2 * [$block getDbUnitsPerMicron]}]
  set obstructions {}
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    set pin_boxes {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach rect [wire_rects $net] {
      lassign $rect layer_name ruled x1 y1 x2 y2
      if {!$ruled} continue
      set near_pin 0
      foreach pin_box $pin_boxes {
        lassign $pin_box px1 py1 px2 py2
        if {$x1 < $px2 + $clearance && $x2 > $px1 - $clearance && $y1 < $py2 + $clearance && $y2 > $py1 - $clearance} {
          set near_pin 1
        }
      }
      if {$near_pin} continue
      set layer [$tech findLayer $layer_name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} continue
      set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
      if {$extra <= 0} continue
      set ring [list \
        [list [expr {$x1 - $extra}] [expr {$y1 - $extra}] $x1 [expr {$y2 + $extra}]] \
        [list $x2 [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}]] \
        [list $x1 [expr {$y1 - $extra}] $x2 $y1] \
        [list $x1 $y2 $x2 [expr {$y2 + $extra}]]]
      foreach side $ring {
        lappend obstructions [odb::dbObstruction_create $block $layer {*}$side]
      }
    }
  }
  return $obstructions
}

# legalize the new cells with every other cell held, route the changed nets
# on the routed database, and report what moved
proc eco_finish {{chains 1}} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set start [$inst getName]
    if {[dict exists $::eco_renamed $start]} {
      set start [dict get $::eco_renamed $start]
    }
    if {[dict exists $::eco_cells_before $start] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # a new cell that abuts an old one can take its neighbour's pin access,
  # so every added cell, the hold repair's buffers included, keeps two
  # sites free on either side
  set added_insts [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
  set_placement_padding -instances [lmap inst $added_insts {sta::find_instance [$inst getName]}] -left 2 -right 2
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  set added {}
  set moved {}
  set resized {}
  dict for {name state} [cell_states] {
    set start $name
    if {[dict exists $::eco_renamed $name]} {
      set start [dict get $::eco_renamed $name]
    }
    if {![dict exists $::eco_cells_before $start]} {
      if {$name ni $::eco_new} {
        lappend added $name
      }
      continue
    }
    lassign [dict get $::eco_cells_before $start] master x y
    if {[lrange $state 1 2] ne [list $x $y]} {
      lappend moved $name
    }
    if {[lindex $state 0] ne $master} {
      lappend resized $name
    }
  }
  set added [concat $::eco_new $added]
  set renamed [dict values $::eco_renamed]
  set removed [lmap name [dict keys $::eco_cells_before] {expr {[$block findInst $name] eq "NULL" && $name ni $renamed && $name ni $::eco_swept ? $name : [continue]}}]

  # nets whose pins changed lose their wires, new nets have none
  set changed {}
  dict for {name pins} [net_states $::eco_renamed] {
    if {![dict exists $::eco_nets_before $name] || [dict get $::eco_nets_before $name] ne $pins} {
      lappend changed $name
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental

  # old nets whose pins would stop the router are routed again with the
  # ECO's nets
  set boundary [boundary_pin_nets]
  foreach net $boundary {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [llength $boundary] old nets routed again for pins across a tile boundary: [join [lmap net $boundary {$net getName}] { }]"
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set name [$net getName]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend rerouted $name
    }
  }

  # the report, route logs and marker list go to ECO_DIR where one is
  # given, so that a later round in the same build folder keeps them apart
  set build_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : $::env(BUILD_DIR)}]
  set handle [open $build_dir/eco_report.txt w]
  puts $handle "cells added [llength $added] (spares used [llength $::eco_spares] and flops renamed [dict size $::eco_renamed], not counted)"
  puts $handle "cells moved [llength $moved]"
  puts $handle "cells added and moved [expr {[llength $added] + [llength $moved]}]"
  puts $handle "cells resized [llength $resized]"
  puts $handle "cells swept [llength $::eco_swept]"
  puts $handle "nets changed [llength $changed]"
  puts $handle "nets routed again [llength $rerouted]"
  set renames [lmap {new old} $::eco_renamed {list $old $new}]
  foreach {kind names} [list added $added moved $moved resized $resized swept $::eco_swept spare $::eco_spares renamed $renames rerouted $rerouted] {
    foreach name [lsort $names] {
      puts $handle "$kind $name"
    }
  }
  close $handle
  puts "eco: [llength $added] cells added, [llength $moved] moved, [llength $resized] resized, [llength $::eco_spares] spares used, [llength $rerouted] nets to route"
  if {[llength $removed]} {
    error "eco: cells removed that were not swept: [join $removed { }]"
  }

  # the clock nets keep their wires and their rule. Read back from the
  # database, the tree's wires carry the rule's spacing up to the pins,
  # where the router had tapered them to the default and the database does
  # not record it, so they are held as fixed, and the router then neither
  # marks nor moves them.
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      lappend clock_nets $net
    }
  }
  set obstructions [clock_rule_obstructions $clock_nets]
  set obstructions_created [llength $obstructions]
  set obstructions_removed 0
  puts "eco: [llength $obstructions] obstructions carry the clock rule's spacing"
  foreach net $clock_nets {
    hold_wire $net
  }

  # markers left after a short run of passes take the wires of their
  # signal nets out, and the route runs again
  set attempts 3
  for {set attempt 1} {1} {incr attempt} {
    set route_log $build_dir/eco_route_$attempt.log
    set passes [expr {$attempt < $attempts ? 16 : 64}]
    set route [list detailed_route -output_drc $build_dir/eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter $passes -verbose 1]
    set failed [catch {tee -file $route_log $route} message]
    set again {}
    if {$failed} {
      set handle [open $route_log]
      foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]] {
        set inst [$block findInst [file dirname $pin]]
        lappend again [[$inst findITerm [file tail $pin]] getNet]
      }
      close $handle
    } elseif {[drt::detailed_route_num_drvs]} {
      set handle [open $build_dir/eco_drc.rpt]
      set report [read $handle]
      close $handle
      foreach {line name} [regexp -all -inline {net:(\S+)} $report] {
        if {$name in {VDD VSS}} continue
        lappend again [$block findNet $name]
      }

      # the report names an obstruction as a source only for some kinds of
      # marker, and a marker beside one can be an old wire at a fixed pin,
      # such as a port pin beside pclk's, that the router cannot clear. So
      # the obstructions within 0.2 um of any marker are taken out before
      # the next attempt, and the clock-spacing check judges the wires there.
      # The router keeps the obstructions that it read at its first attempt,
      # so those taken out here still stand in its later attempts, and the
      # markers against them are counted again; the database written at the
      # end has none, and sign-off's router check judges it.
      set dbu [$block getDbUnitsPerMicron]
      set margin [expr {$dbu / 5}]
      set pattern {srcs:[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
      set removed_before $obstructions_removed
      foreach {line x1 y1 x2 y2 layer} [regexp -all -inline $pattern $report] {
        lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
        set kept {}
        foreach obstruction $obstructions {
          set box [$obstruction getBBox]
          if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x2 + $margin && [$box xMax] >= $x1 - $margin
              && [$box yMin] <= $y2 + $margin && [$box yMax] >= $y1 - $margin} {
            odb::dbObstruction_destroy $obstruction
            incr obstructions_removed
          } else {
            lappend kept $obstruction
          }
        }
        set obstructions $kept
      }

      # an attempt that neither lowered the count nor freed an obstruction
      # would only repeat the one before
      set markers_now [drt::detailed_route_num_drvs]
      if {[info exists markers_before] && $markers_now >= $markers_before && $obstructions_removed == $removed_before} {
        puts "eco: attempt $attempt left $markers_now markers, no fewer than the attempt before, and freed no obstruction"
        break
      }
      set markers_before $markers_now
    } else {
      break
    }
    set again [lsort -unique [lmap net $again {expr {$net eq "NULL" || $net in $clock_nets ? [continue] : $net}}]]
    if {![llength $again] || $attempt == $attempts} {
      if {$failed} {
        error "eco: detailed route stopped: $message"
      }
      break
    }
    foreach net $again {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
    }
    puts "eco: attempt $attempt left [expr {$failed ? {a pin without access} : [drt::detailed_route_num_drvs]}], [llength $again] nets routed again: [join [lmap net $again {$net getName}] { }]"
  }
  foreach net $clock_nets {
    release_wire $net
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }

  # markers that outlive every attempt are reported and left to sign-off's
  # DRC, so that the rest of the revision goes on from this database
  set markers [drt::detailed_route_num_drvs]
  if {$markers} {
    puts "eco: $markers routing markers left after $attempts attempts, listed in eco_drc.rpt"
  }
  set handle [open $build_dir/eco_report.txt a]
  puts $handle "routing markers left $markers"
  puts $handle "clock rule obstructions $obstructions_created, taken out at markers $obstructions_removed"
  foreach name [lsort -unique $rerouted] {
    puts $handle "routed $name"
  }
  close $handle
  check_antennas -report_file $build_dir/eco_antennas.rpt
  fail "antenna violations after the ECO" [ant::antenna_violation_count]
  write_db $::env(ECO_OUT)
  if {$chains} {
    write_scan_chains $build_dir/scan_chains.txt
  }
}

# the copy of a net, through buffers and inverters, that passes nearest to
# an instance and whose pins all have slew under a limit: the net, its
# polarity against the net (1 where inverted) and the instance on it
# nearest the target
proc nearest_copy {net near slew_limit} {
  lassign [[find_inst $near] getLocation] x y
  set best {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending candidate parity]
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$candidate getName]]] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$slew < $slew_limit && (![llength $best] || $distance < [lindex $best 3])} {
        set best [list $candidate $parity [$inst getName] $distance]
      }
      if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet] $parity
      } elseif {[string match INV* $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {1 - $parity}]
      }
    }
  }
  if {![llength $best]} {
    error "eco: no copy of [$net getName] has slew under $slew_limit"
  }
  lrange $best 0 2
}
