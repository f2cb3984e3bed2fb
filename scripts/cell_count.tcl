# cell counts of a database, as the size figures and the ECO limits count
# them: every instance except taps, fill and decap cells, hardened blocks
# and SRAMs, which are counted apart. Usage:
#   COUNT_DB=build/tre_top/repair.odb openroad -exit -no_init scripts/cell_count.tcl
if {![info exists ::env(COUNT_DB)] || ![file readable $::env(COUNT_DB)]} {
  puts "cell_count: no readable database in COUNT_DB"
  exit 1
}
read_db $::env(COUNT_DB)
set block [ord::get_db_block]
set counts [dict create cells 0 taps 0 fill 0 blocks 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr counts [expr {[string match fake* [$master getName]] ? "macros" : "blocks"}]
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    dict incr counts taps
  } elseif {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    dict incr counts fill
  } else {
    dict incr counts cells
  }
}
set total [llength [$block getInsts]]
if {[tcl::mathop::+ {*}[dict values $counts]] != $total} {
  puts "cell_count: the kinds add up to [tcl::mathop::+ {*}[dict values $counts]] of $total instances"
  exit 1
}
puts "cell_count: [file tail [file dirname $::env(COUNT_DB)]]/[file tail $::env(COUNT_DB)]: $total instances"
dict for {kind count} $counts {
  puts "cell_count: $kind $count"
}
puts "cell_count: 1.5% of cells [expr {int(floor(0.015 * [dict get $counts cells]))}]"
