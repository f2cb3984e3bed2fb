proc add_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  list [microns [$box xCenter]] [microns [$box yCenter]]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# sinks on the two lowest levels, registers or buffers driving registers
proc near_leaves {sinks} {
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} continue
    if {![string match BUF* $master]} {
      return 0
    }
    set below [[$inst findITerm Y] getNet]
    if {$below eq "NULL"} {
      return 0
    }
    set registers [lmap load [$below getITerms] {expr {[string match SDF* [[[$load getInst] getMaster] getName]] ? 1 : [continue]}}]
    if {![llength $registers]} {
      return 0
    }
  }
  return 1
}

# the tree builder leaves some nets of dense corners with twenty leaf
# buffers spread over 60 um, whose far edges are too slow, so such a net
# near the leaves is split between its driver and a copy of it, each driving
# the sinks on its own side. Both stay on the same level of the tree.
set split_count 0
proc split_slow_nets {target least near_only} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue
    set driver [$output getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] < $least || ($near_only && ![near_leaves $sinks])} continue
    set worst 0.0
    foreach iterm $sinks {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $target} continue

    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set ordered [lsort -real -index 1 [lmap iterm $sinks {list $iterm [lindex [iterm_xy $iterm] $axis]}]]
    set far [lmap entry [lrange $ordered [expr {[llength $ordered] / 2}] end] {lindex $entry 0}]
    lassign [$driver getLocation] x y
    # a later stage starts counting again, so names taken earlier are skipped
    incr ::split_count
    while {[$block findInst clkbuf_split_$::split_count] ne "NULL"} {
      incr ::split_count
    }
    set copy [add_clock_buffer [[$driver getMaster] getName] clkbuf_split_$::split_count [[$driver findITerm A] getNet] \
      [microns $x] [microns $y]]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy
    }
    incr split
  }
  return $split
}
