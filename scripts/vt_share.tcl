# usage: tclsh scripts/vt_share.tcl [-limit PERCENT] top.v [block.v ...]
# the first module is the level, the others are blocks that it instantiates
set limit 35.0
if {[lindex $argv 0] eq "-limit"} {
  set limit [lindex $argv 1]
  set argv [lrange $argv 2 end]
}
if {![llength $argv] || ![string is double -strict $limit]} {
  puts stderr "usage: tclsh scripts/vt_share.tcl \[-limit PERCENT\] top.v \[block.v ...\]"
  exit 2
}

proc fail {message} {
  puts "VT FAIL: $message"
  exit 1
}

# cells of every module by threshold, and the blocks and macros it holds
set keywords {module endmodule input output inout wire assign reg supply0 supply1}
set levels {}
foreach netlist $argv {
  if {[catch {open $netlist} handle]} {
    fail "can't read $netlist"
  }
  set module ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s+([A-Za-z_][\w$]*)} $line -> name]} {
      set module $name
      if {$module in $levels} {
        fail "$module is defined twice"
      }
      lappend levels $module
      set count($module,L) 0
      set count($module,R) 0
      set count($module,SL) 0
      set held($module) {}
      continue
    }
    if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell instance]} {
      continue
    }
    if {$cell in $keywords} {
      continue
    }
    if {$module eq ""} {
      fail "$netlist: instance $instance outside a module"
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
      incr count($module,$vt)
    } else {
      lappend held($module) $cell
    }
  }
  close $handle
}
if {![llength $levels]} {
  fail "no module in $argv"
}

# blocks count with their own cells once for every copy, macros are left out
proc cells {module} {
  global count held levels
  set totals [list $count($module,L) $count($module,R) $count($module,SL)]
  foreach cell $held($module) {
    if {[string match fake* $cell]} {
      continue
    }
    if {$cell ni $levels} {
      fail "$module holds $cell, which is neither a kit cell, a macro nor a given block"
    }
    set totals [lmap mine $totals theirs [cells $cell] {expr {$mine + $theirs}}]
  }
  return $totals
}

proc report {name totals} {
  global limit failed
  lassign $totals lvt rvt slvt
  set total [expr {$lvt + $rvt + $slvt}]
  if {$total == 0} {
    fail "$name has no kit cells"
  }
  set share [expr {100.0 * $slvt / $total}]
  if {$share > $limit} {
    set failed 1
  }
  puts [format "%-14s %8d %8d %8d %8d %8.2f %s" $name $lvt $rvt $slvt $total $share [expr {$share <= $limit ? "ok" : "MISS"}]]
}

set flat [cells [lindex $levels 0]]
set failed 0
puts [format "%-14s %8s %8s %8s %8s %8s" level LVT RVT SLVT cells "SLVT %"]
foreach module $levels {
  report $module [list $count($module,L) $count($module,R) $count($module,SL)]
}
if {[llength $levels] > 1} {
  report "[lindex $levels 0] flat" $flat
}
if {$failed} {
  puts [format "VT FAIL: SLVT share over %.1f%%" $limit]
  exit 1
}
puts [format "VT PASS: SLVT share at most %.1f%% at every level" $limit]
