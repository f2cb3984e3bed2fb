# outlines of the cells that the ECO added, for the layout picture
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(ECO_REPORT)]
set names {}
foreach line [split [read $handle] \n] {
  if {[regexp {^added (\S+)$} $line -> name]} {
    lappend names $name
  }
}
close $handle
if {![llength $names]} {
  error "picture: no added cells in $::env(ECO_REPORT)"
}

set out [open $::env(ECO_BOXES) w]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no instance $name in $::env(ECO_DB)"
  }
  set box [$inst getBBox]
  puts $out [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $out
puts "picture: [llength $names] added cells"
