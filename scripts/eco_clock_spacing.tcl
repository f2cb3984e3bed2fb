# metal of the nets that an ECO routed closer to a clock wire than the clock
# net's own rule allows: ECO_DB is the routed database, ECO_REPORT the
# eco_report.txt of each ECO round routed on it, separated by spaces. The
# clock metal is taken from the wire's paths under the rule, so the tapered
# ends at the pins count at the default spacing.
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

source flow/wire_rects.tcl

# clock metal under the rule, binned on a 2 um grid
set bin [expr {2 * $dbu}]
set clock_shapes 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
  foreach rect [wire_rects $net] {
    lassign $rect layer ruled x1 y1 x2 y2
    if {!$ruled} continue
    set spacing [[$rule getLayerRule [$tech findLayer $layer]] getSpacing]
    incr clock_shapes
    for {set i [expr {($x1 - $spacing) / $bin}]} {$i <= ($x2 + $spacing) / $bin} {incr i} {
      for {set j [expr {($y1 - $spacing) / $bin}]} {$j <= ($y2 + $spacing) / $bin} {incr j} {
        lappend clock_bins($layer,$i,$j) [list [$net getName] $spacing $x1 $y1 $x2 $y2]
      }
    }
  }
}

# a database routed with the rule lifted has lost the rule's marks on the
# clock wires, and nothing could be measured
if {!$clock_shapes} {
  error "clock spacing: no clock wire in $::env(ECO_DB) carries its rule"
}

set routed {}
foreach report $::env(ECO_REPORT) {
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(?:routed|rerouted) (\S+)$} $line -> name]} {
      dict set routed $name 1
    }
  }
  close $handle
}

# every routed shape against the clock metal in its bins
set checked 0
set close {}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  foreach rect [wire_rects $net] {
    lassign $rect layer ruled x1 y1 x2 y2
    incr checked
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        if {![info exists clock_bins($layer,$i,$j)]} continue
        foreach clock $clock_bins($layer,$i,$j) {
          lassign $clock clock_net spacing cx1 cy1 cx2 cy2
          set dx [expr {max(0, $cx1 - $x2, $x1 - $cx2)}]
          set dy [expr {max(0, $cy1 - $y2, $y1 - $cy2)}]
          if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
            dict set close [list $name $rect] [format "%s %s to %s at (%.3f %.3f), %.3f um against %.3f um" $layer $name $clock_net \
              [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {sqrt($dx * $dx + $dy * $dy) / $dbu}] [expr {double($spacing) / $dbu}]]
          }
        }
      }
    }
  }
}
foreach text [dict values $close] {
  puts "closer than the rule: $text"
}
puts "clock spacing: $clock_shapes clock shapes under the rule, $checked shapes of [dict size $routed] routed nets ($::wire_patches patches among all), [dict size $close] closer than the rule"
if {![dict size $routed]} {
  puts "clock spacing: FAIL, no routed net listed in $::env(ECO_REPORT)"
  exit 1
}
if {[dict size $close]} {
  puts "clock spacing: FAIL"
  exit 1
}
puts "clock spacing: PASS"
