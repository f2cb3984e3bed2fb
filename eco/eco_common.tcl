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
  # and the router then stops on that pin (DRT-1231), so new cells keep a
  # two sites free on either side
  set_placement_padding -instances [lmap name $::eco_new {sta::find_instance $name}] -left 2 -right 2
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
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set name [$net getName]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend rerouted $name
    }
  }

  set build_dir $::env(BUILD_DIR)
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

  # the router can stop on a pin of an untouched net that lost its access
  # point next to a new cell (DRT-1231), and it can leave markers on old
  # nets that it may not move in its first passes, such as clock nets beside
  # the rails. Each such net's wires are taken out too and the route is run
  # again, with a short run of passes until the last attempt.
  # the router reads the tree's non-default-rule wires back with markers
  # against the rails at every clock buffer, where the routing that it wrote
  # itself had none, so the rule is lifted from those nets while it runs and
  # their wires stay as they were routed
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }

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
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }

  # markers that outlive every attempt are reported and left to sign-off's
  # DRC, so that the rest of the revision goes on from this database
  set markers [drt::detailed_route_num_drvs]
  if {$markers} {
    puts "eco: $markers routing markers left after $attempts attempts, listed in eco_drc.rpt"
  }
  set handle [open $build_dir/eco_report.txt a]
  puts $handle "routing markers left $markers"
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
