source flow/settings.tcl
source flow/top/settings.tcl
read_db $::env(CHECK_DB)

set channel_limit 12.0
set misses 0

proc fail {message} {
  puts "OUTLINE FAIL: $message"
  exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}
proc microns_box {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# outline: the die less the notch, a hard blockage at the northeast corner
set die [microns_box [$block getDieArea]]
set core [microns_box [$block getCoreArea]]
set notches {}
foreach blockage [$block getBlockages] {
  set box [microns_box [$blockage getBBox]]
  if {![$blockage isSoft] && [lindex $box 2] == [lindex $die 2] && [lindex $box 3] == [lindex $die 3]} {
    lappend notches $box
  }
}
if {[llength $notches] != 1} {
  fail "[llength $notches] hard blockages reach the die's northeast corner, expected the notch alone"
}
set notch [lindex $notches 0]
if {[lindex $notch 0] <= [lindex $die 0] || [lindex $notch 1] <= [lindex $die 1]} {
  fail "the notch ([join $notch {, }]) leaves no L"
}
set core_l [expr {[area $core] - [area [overlap $core $notch]]}]
puts [format "die %.2f x %.2f um, notch from (%.2f, %.2f), core inside the L %.1f um2 of %.1f um2" \
  [lindex $die 2] [lindex $die 3] [lindex $notch 0] [lindex $notch 1] $core_l [area $core]]

# blocks, and cells by area, fill left out
set blocks {}
set macro_area 0.0
set cell_area 0.0
set in_notch 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [microns_box [$inst getBBox]]
  if {[area [overlap $box $notch]] > 0} {
    incr in_notch
  }
  if {[$master isBlock]} {
    lappend blocks [list [$inst getName] [$master getName] $box]
    set macro_area [expr {$macro_area + [area [overlap $box $core]]}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [area $box]}]
  }
}
if {$in_notch} {
  fail "$in_notch instances reach into the notch"
}
set slices [lmap item $blocks {expr {[lindex $item 1] eq $slice_name ? [lindex $item 0] : [continue]}}]
if {[llength $slices] != 4} {
  fail "expected four $slice_name instances, found [llength $slices]"
}
if {$cell_area <= 0 || $core_l <= $macro_area} {
  fail "no cell area or no core left beside the blocks"
}
set utilization [expr {100.0 * $cell_area / ($core_l - $macro_area)}]
puts [format "utilization %.2f%%: cells %.1f um2 in %.1f um2 of the L less %d blocks (%.1f um2)" \
  $utilization $cell_area [expr {$core_l - $macro_area}] [llength $blocks] $macro_area]
puts [format "cells and blocks %.2f%% of the core inside the L, %.2f%% of its bounding box" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_l}] [expr {100.0 * ($cell_area + $macro_area) / [area $core]}]]

# gaps between facing edges of a slice and another block or the notch, with
# nothing between them. A gap that holds rows is top placement area, one
# without rows is a channel and held to the limit.
set rows [lmap row [$block getRows] {microns_box [$row getBBox]}]
set others [concat $blocks [list [list notch notch $notch]]]
set channels 0
puts [format "%-12s %-34s %8s  %s" from to "gap um" kind]
foreach first $blocks {
  lassign $first name master box
  if {$master ne $slice_name} {
    continue
  }
  foreach second $others {
    lassign $second other other_master other_box
    if {$other eq $name || ($other_master eq $slice_name && [string compare $other $name] < 0)} {
      continue
    }
    lassign [overlap $box $other_box] x0 y0 x1 y1
    if {$x1 > $x0 && $y1 < $y0} {
      set gap [list $x0 $y1 $x1 $y0]
      set width [expr {$y0 - $y1}]
    } elseif {$y1 > $y0 && $x1 < $x0} {
      set gap [list $x1 $y0 $x0 $y1]
      set width [expr {$x0 - $x1}]
    } else {
      continue
    }
    set between 0
    foreach third $others {
      if {[lindex $third 0] ni [list $name $other] && [area [overlap $gap [lindex $third 2]]] > 0} {
        set between 1
      }
    }
    if {$between} {
      continue
    }
    set row_area 0.0
    foreach row $rows {
      set row_area [expr {$row_area + [area [overlap $gap $row]]}]
    }
    if {$row_area > 0} {
      set kind [format "top area, %.0f um2 of rows" $row_area]
    } else {
      incr channels
      set kind [expr {$width <= $channel_limit ? "channel" : "channel MISS"}]
      if {$width > $channel_limit} {
        incr misses
      }
    }
    puts [format "%-12s %-34s %8.3f  %s" $name $other $width $kind]
  }
}
if {!$channels} {
  fail "no channel found beside the slices"
}

if {$misses} {
  puts [format "OUTLINE FAIL: %d of %d channels wider than %.1f um" $misses $channels $channel_limit]
  exit 1
}
puts [format "OUTLINE PASS: %d channels at most %.1f um" $channels $channel_limit]
