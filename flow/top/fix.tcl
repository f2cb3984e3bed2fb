# one round of the fix: slew, capacitance, setup and hold of a routed top,
# judged on its own extracted parasitics, mended as an ECO. New buffers and
# resized cells are legalized, every other cell keeps its place and its
# wires, and only the nets of new, resized and moved cells are routed again.
#
# A round first holds the database against the guard below. Within it, the
# round writes no database and the database read is the stage's result.
# Outside it, the round mends to the wider repair margins and writes
# ECO_OUT, and the next round extracts that database and judges it again.
# A round past FIX_ROUNDS that still finds a miss stops the stage.
#
# The repair's STA keeps the old parasitics of a net that it splits or
# whose driver it resizes, and has none for the new nets, so only the next
# round's extraction tells whether a change served, and a wider margin only
# changes more nets unseen. The margins are therefore those of the repair
# stage, and the rounds judge the routed result. The ECO top runs the same
# rounds with the ECO slice's views, whose register-data inputs carry ECO
# A's loads.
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
  read_spef -corner $corner $::env(FIX_SPEF)
}
set round $::env(FIX_ROUND)
set rounds $::env(FIX_ROUNDS)

# the guard: the worst slew and capacitance slack at least 3% of the limit
# at that pin, and setup and hold at least 2 ps at every corner loaded
set guard_slew_share 0.03
set guard_cap_share 0.03
set guard_setup_ps 2.0
set guard_hold_ps 2.0

# the repair margins, wider than the guard
set fix_slew_margin 10
set fix_cap_margin 10
set fix_setup_margin_ps 5.0
set fix_hold_margin_ps 5.0

# slew and capacitance slack and limit at the worst pin are read in the
# libraries' units (ps and fF), setup and hold in seconds. A check that cannot be read
# stops the round.
proc guard_misses {} {
  set misses {}
  set slack [sta::max_slew_check_slack]
  set limit [sta::max_slew_check_limit]
  if {![string is double -strict $slack] || ![string is double -strict $limit] || $limit <= 0} {
    error "fix: no slew check could be read (slack '$slack', limit '$limit')"
  }
  set slew_share [expr {$slack / $limit}]
  if {$slew_share < $::guard_slew_share} {
    lappend misses [format "slew %.1f ps under its limit of %.1f ps, %.1f%%" $slack $limit [expr {100 * $slew_share}]]
  }
  set slack [sta::max_capacitance_check_slack]
  set limit [sta::max_capacitance_check_limit]
  if {![string is double -strict $slack] || ![string is double -strict $limit] || $limit <= 0} {
    error "fix: no capacitance check could be read (slack '$slack', limit '$limit')"
  }
  set cap_share [expr {$slack / $limit}]
  if {$cap_share < $::guard_cap_share} {
    lappend misses [format "capacitance %.2f fF under its limit of %.2f fF, %.1f%%" $slack $limit [expr {100 * $cap_share}]]
  }
  foreach side {setup hold} min_max {max min} {
    set slack [sta::worst_slack_cmd $min_max]
    if {![string is double -strict $slack]} {
      error "fix: no $side slack could be read ('$slack')"
    }
    set worst($side) [expr {1e12 * $slack}]
    if {$worst($side) < [set ::guard_${side}_ps]} {
      lappend misses [format "%s %.2f ps" $side $worst($side)]
    }
  }
  puts [format "fix: round %d: slew %.1f%% under its limit, capacitance %.1f%%, setup %.2f ps, hold %.2f ps; guard %.0f%%, %.0f%%, %.1f ps, %.1f ps" \
    $::round [expr {100 * $slew_share}] [expr {100 * $cap_share}] $worst(setup) $worst(hold) \
    [expr {100 * $::guard_slew_share}] [expr {100 * $::guard_cap_share}] $::guard_setup_ps $::guard_hold_ps]
  return $misses
}

# cell names: base function, drive, 'f' for the fast kind, Vt
proc drive_of {name} {
  if {![regexp {^([A-Z0-9]+)x([0-9p]+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> base drive flag vt]} {
    return {}
  }
  list $base [string map {p .} $drive] $flag $vt
}

# the next stronger cell of the same function, Vt and kind, or none
proc stronger_cell {master} {
  set own [drive_of $master]
  if {![llength $own]} {
    return {}
  }
  lassign $own base drive flag vt
  set best {}
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    set other [drive_of $name]
    if {![llength $other] || [lindex $other 0] ne $base || [lindex $other 2] ne $flag} continue
    if {[get_property $cell dont_use]} continue
    set strength [lindex $other 1]
    if {$strength > $drive && (![llength $best] || $strength < [lindex $best 0])} {
      set best [list $strength $name]
    }
  }
  lindex $best 1
}

# drivers whose output edge is over the slew margin, as the extracted wires
# give it: each takes the next stronger cell, where there is one.
# repair_design counts these pins but, where a net keeps its old
# parasitics, can leave the driver as it was.
proc upsize_slow_drivers {margin limit} {
  set bound [expr {$limit * (1.0 - $margin / 100.0)}]
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew <= $bound} continue
      set cell [stronger_cell [[$inst getMaster] getName]]
      puts [format "fix: %s/%s %.1f ps over %.1f ps, %s to %s" [$inst getName] [[$iterm getMTerm] getName] $slew $bound [[$inst getMaster] getName] [expr {$cell eq "" ? "none" : $cell}]]
      if {$cell ne ""} {
        replace_cell [sta::find_instance [$inst getName]] $cell
        lappend resized [$inst getName]
      }
      break
    }
  }
  return $resized
}

report_check_types -max_slew -max_capacitance -violators
set misses [guard_misses]
if {![llength $misses]} {
  puts "fix: round $round: within the guard, no database written"
  exit 0
}
puts "fix: round $round: outside the guard: [join $misses {; }]"
if {$round > $rounds} {
  error "fix: still outside the guard after $rounds rounds: [join $misses {; }]"
}
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1

eco_begin
repair_design -slew_margin $fix_slew_margin -cap_margin $fix_cap_margin
set upsized [upsize_slow_drivers $fix_slew_margin [sta::max_slew_check_limit]]
puts "fix: round $round: [llength $upsized] slow drivers upsized"
if {[lsearch -glob $misses setup*] >= 0} {
  repair_timing -setup -setup_margin $fix_setup_margin_ps -skip_pin_swap
}
repair_timing -hold -hold_margin $fix_hold_margin_ps -setup_margin $fix_setup_margin_ps -skip_pin_swap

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
puts "fix: round $round: [llength $resized] cells resized: [join $resized { }]"
set_thread_count $route_threads
eco_finish 0

report_check_types -max_slew -max_capacitance -violators
set handle [open $::env(ECO_DIR)/eco_report.txt]
puts "fix: round $round: [lindex [split [read $handle] \n] 0]"
close $handle
fail "routing markers after the fix" [drt::detailed_route_num_drvs]
