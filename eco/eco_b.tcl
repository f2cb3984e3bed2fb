source flow/top/open_corners.tcl
source eco/eco_common.tcl
load_corners $timing_corners
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_constraints $sdc_file
set_layer_parasitics
set_routing_layers -signal [join $top_signal_layers -] -clock [join $clock_route_layers -]
set block [ord::get_db_block]
eco_begin

set spreader u_front.u_spreader
set distributor u_distributor
set stall_register $distributor.stall_reg

# the walker's clock gate is enabled unless the group is held
set hold_n [pin_net u_front.u_walker_gate.u_icg ENA]

# the group after this edge: the register's own output while it is held,
# else its input
proc next_group_bit {register} {
  set near $register
  set held [spare_or_new stall nor2x1 NOR2xp33_ASAP7_75t_R eco_held_[string map {. _ [ _ ] {}} $register] $near \
    A $::hold_n B [pin_net $register QN]]
  new_cell AO21x1_ASAP7_75t_R eco_next_[string map {. _ [ _ ] {}} $register] $near \
    A1 $::hold_n A2 [pin_net $register D] B $held
}

set next_valid [next_group_bit $spreader.group_valid_reg]
set lanes 4
for {set lane 0} {$lane < $lanes} {incr lane} {
  set slot [next_group_bit $spreader.group_slot_valid\[$lane\]_reg]
  set present($lane) [new_cell AND2x2_ASAP7_75t_R eco_present_$lane $spreader.group_slot_valid\[$lane\]_reg A $next_valid B $slot]
  foreach bit {0 1} {
    set register $spreader.group_slice\[[expr {2 * $lane + $bit}]\]_reg
    set slice_bit($lane,$bit,1) [next_group_bit $register]
    set slice_bit($lane,$bit,0) [spare_or_new stall invx2 INVx1_ASAP7_75t_R eco_slice_n_${lane}_$bit $register A $slice_bit($lane,$bit,1)]
  }
}

# each slice: the slots of the next group that it takes, and whether its
# next credit count is below that need. The count is read at the counter's
# input, which is zero only in reset, when the stall is set anyway.
set shorts {}
for {set slice 0} {$slice < 4} {incr slice} {
  set near $distributor.credit_count\[[expr {6 * $slice}]\]_reg
  set takes {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend takes [new_cell AND3x1_ASAP7_75t_R eco_take_${slice}_$lane $near \
      A $present($lane) B $slice_bit($lane,1,[expr {$slice >> 1}]) C $slice_bit($lane,0,[expr {$slice & 1}])]
  }
  lassign $takes take0 take1 take2 take3

  # at least one, two, three and four of the slots
  set at_least(1) [new_cell OR4x1_ASAP7_75t_R eco_need1_$slice $near A $take0 B $take1 C $take2 D $take3]
  set at_least(4) [new_cell AND4x1_ASAP7_75t_R eco_need4_$slice $near A $take0 B $take1 C $take2 D $take3]
  set low_pair [new_cell OR2x2_ASAP7_75t_R eco_low_any_$slice $near A $take0 B $take1]
  set high_pair [new_cell OR2x2_ASAP7_75t_R eco_high_any_$slice $near A $take2 B $take3]
  set low_both [new_cell AND2x2_ASAP7_75t_R eco_low_both_$slice $near A $take0 B $take1]
  set high_both [new_cell AND2x2_ASAP7_75t_R eco_high_both_$slice $near A $take2 B $take3]
  set both [spare_or_new stall ao22x1 AO22x1_ASAP7_75t_R eco_both_$slice $near A1 $take0 A2 $take1 B1 $take2 B2 $take3]
  set at_least(2) [new_cell AO21x1_ASAP7_75t_R eco_need2_$slice $near A1 $low_pair A2 $high_pair B $both]
  set at_least(3) [spare_or_new stall ao22x1 AO22x1_ASAP7_75t_R eco_need3_$slice $near A1 $low_both A2 $high_pair B1 $high_both B2 $low_pair]

  # the need against the count's two low bits, with the upper bits zero
  set count {}
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend count [pin_net $distributor.credit_count\[[expr {6 * $slice + $bit}]\]_reg D]
  }
  set count0_n [spare_or_new stall invx2 INVx1_ASAP7_75t_R eco_count0_n_$slice $near A [lindex $count 0]]
  set count1_n [spare_or_new stall invx2 INVx1_ASAP7_75t_R eco_count1_n_$slice $near A [lindex $count 1]]
  set below_low [spare_or_new stall ao22x1 AO22x1_ASAP7_75t_R eco_below_low_$slice $near \
    A1 $count0_n A2 $at_least(1) B1 [lindex $count 0] B2 $at_least(2)]
  set below_high [spare_or_new stall ao22x1 AO22x1_ASAP7_75t_R eco_below_high_$slice $near \
    A1 $count0_n A2 $at_least(3) B1 [lindex $count 0] B2 $at_least(4)]
  set below [spare_or_new stall ao22x1 AO22x1_ASAP7_75t_R eco_below_$slice $near \
    A1 $count1_n A2 $below_low B1 [lindex $count 1] B2 $below_high]
  set upper_zero [new_cell NOR4xp25_ASAP7_75t_R eco_upper_zero_$slice $near \
    A [lindex $count 2] B [lindex $count 3] C [lindex $count 4] D [lindex $count 5]]
  lappend shorts [new_cell AND2x2_ASAP7_75t_R eco_short_$slice $near A $upper_zero B $below]
}

# stall while core-ready is low or any addressed slice is short; the old
# rule's gates are left without a load and are swept
set not_ready [spare_or_new stall invx2 INVx1_ASAP7_75t_R eco_not_ready $stall_register A [pin_net $distributor.core_ready_reg D]]
set stall_next [new_cell OR5x1_ASAP7_75t_R eco_stall $stall_register \
  A [lindex $shorts 0] B [lindex $shorts 1] C [lindex $shorts 2] D [lindex $shorts 3] E $not_ready]
set old_next [pin_net $stall_register D]
eco_connect [[find_inst $stall_register] findITerm D] $stall_next
sweep_from $old_next

# no flop is added, so the top's chains stay as the base lists them
eco_finish 0
