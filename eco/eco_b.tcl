source flow/top/open_corners.tcl
source eco/eco_common.tcl
load_corners $timing_corners
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_constraints $sdc_file
set_layer_parasitics
set_routing_layers -signal [join $top_signal_layers -] -clock [join $clock_route_layers -]
set block [ord::get_db_block]
estimate_parasitics -placement
eco_begin

set spreader u_front.u_spreader
set distributor u_distributor
set stall_register $distributor.stall_reg
set lanes 4
set slices 4

# the walker clock runs unless the group is held, that is unless stall is
# set outside reset. It is formed again beside the group register, because
# the clock gate's own enable net starts at the far end of the front end.
lassign [nearest_copy [pin_net u_front.core_reset_reg QN] $stall_register 240.0] reset inverted near
if {!$inverted} {
  set reset [new_cell INVx1_ASAP7_75t_R eco_reset [string map {\\ {}} $near] A $reset]
}
# one driver for the held side and one for the input side of the selects
foreach side {held input} {
  set hold_n($side) [new_cell OR2x2_ASAP7_75t_SL eco_hold_n_$side $spreader.group_slice\[4\]_reg \
    A [pin_net $stall_register QN] B $reset]
}

# the group after this edge: the register's own output while it is held,
# else its input, which comes one gate before the register
proc next_group_bit {register} {
  set name [string map {. _ [ _ ] {}} $register]
  set held [spare_or_new stall nor2x1 NOR2x1_ASAP7_75t_R eco_held_$name $register \
    A $::hold_n(held) B [pin_net $register QN]]
  new_cell AO21x2_ASAP7_75t_SL eco_next_$name $register \
    A1 $::hold_n(input) A2 [pin_net $register D] B $held
}

set next_valid [next_group_bit $spreader.group_valid_reg]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set slot [next_group_bit $spreader.group_slot_valid\[$lane\]_reg]
  set present($lane) [new_cell AND2x2_ASAP7_75t_SL eco_present_$lane $spreader.group_slot_valid\[$lane\]_reg \
    A $next_valid B $slot]
  foreach bit {0 1} {
    set register $spreader.group_slice\[[expr {2 * $lane + $bit}]\]_reg
    set slice_bit($lane,$bit,1) [next_group_bit $register]
    set slice_bit($lane,$bit,0) [spare_or_new stall invx2 INVx1_ASAP7_75t_R eco_slice_n_${lane}_$bit $register \
      A $slice_bit($lane,$bit,1)]
  }
}

# each slice's credits, from the counter's input, as the flags "below k
# with the upper bits zero" and the upper bits' OR. The count is zero only
# in reset, when the stall is set anyway.
for {set slice 0} {$slice < $slices} {incr slice} {
  set near $distributor.credit_count\[[expr {6 * $slice + 1}]\]_reg
  set count {}
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend count [pin_net $distributor.credit_count\[[expr {6 * $slice + $bit}]\]_reg D]
  }
  set below($slice,1) [spare_or_new stall nor2x1 NOR2x1_ASAP7_75t_R eco_below1_$slice $near \
    A [lindex $count 0] B [lindex $count 1]]
  set below($slice,2) [spare_or_new stall invx2 INVx2_ASAP7_75t_R eco_below2_$slice $near \
    A [lindex $count 1]]
  set below($slice,3) [spare_or_new stall nand2x1 NAND2x1_ASAP7_75t_R eco_below3_$slice $near \
    A [lindex $count 0] B [lindex $count 1]]
  set upper($slice) [new_cell OR4x2_ASAP7_75t_SL eco_upper_$slice $near \
    A [lindex $count 2] B [lindex $count 3] C [lindex $count 4] D [lindex $count 5]]
}

# each slice: the slots of the next group that it takes, the need of at
# least one to four credits, and whether its credits fall short of it
for {set slice 0} {$slice < $slices} {incr slice} {
  set near $stall_register
  set takes {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend takes [new_cell AND3x2_ASAP7_75t_SL eco_take_${slice}_$lane $spreader.group_slice\[[expr {2 * $lane}]\]_reg \
      A $present($lane) B $slice_bit($lane,1,[expr {$slice >> 1}]) C $slice_bit($lane,0,[expr {$slice & 1}])]
  }
  lassign $takes take0 take1 take2 take3

  set need(1) [new_cell OR4x2_ASAP7_75t_SL eco_need1_$slice $near A $take0 B $take1 C $take2 D $take3]
  set need(4) [new_cell AND4x1_ASAP7_75t_SL eco_need4_$slice $near A $take0 B $take1 C $take2 D $take3]
  set low_any [new_cell OR2x2_ASAP7_75t_SL eco_low_any_$slice $near A $take0 B $take1]
  set high_any [new_cell OR2x2_ASAP7_75t_SL eco_high_any_$slice $near A $take2 B $take3]
  set low_both [new_cell AND2x2_ASAP7_75t_SL eco_low_both_$slice $near A $take0 B $take1]
  set high_both [new_cell AND2x2_ASAP7_75t_SL eco_high_both_$slice $near A $take2 B $take3]
  set both [spare_or_new stall ao22x1 AO22x1_ASAP7_75t_SL eco_both_$slice $near \
    A1 $take0 A2 $take1 B1 $take2 B2 $take3]
  set need(2) [new_cell AO21x1_ASAP7_75t_SL eco_need2_$slice $near A1 $low_any A2 $high_any B $both]
  set need(3) [spare_or_new stall ao22x1 AO22x1_ASAP7_75t_SL eco_need3_$slice $near \
    A1 $low_both A2 $high_any B1 $high_both B2 $low_any]

  # short while the upper bits are zero and the need exceeds the low bits
  set short_low [new_cell AO22x1_ASAP7_75t_SL eco_short_low_$slice $near \
    A1 $need(1) A2 $below($slice,1) B1 $need(2) B2 $below($slice,2)]
  set short_high [new_cell AO21x1_ASAP7_75t_SL eco_short_high_$slice $near \
    A1 $need(3) A2 $below($slice,3) B $need(4)]
  set enough($slice) [spare_or_new stall nor2x1 NOR2x1_ASAP7_75t_SL eco_enough_$slice $near \
    A $short_low B $short_high]
}

# stall while core-ready is low or an addressed slice is short; the old
# rule's gates are left without a load and are swept
set none_short_low [new_cell OA22x2_ASAP7_75t_SL eco_none_short_low $stall_register \
  A1 $enough(0) A2 $upper(0) B1 $enough(1) B2 $upper(1)]
set none_short_high [new_cell OA22x2_ASAP7_75t_SL eco_none_short_high $stall_register \
  A1 $enough(2) A2 $upper(2) B1 $enough(3) B2 $upper(3)]
set stall_next [new_cell NAND3x1_ASAP7_75t_SL eco_stall $stall_register \
  A $none_short_low B $none_short_high C [pin_net $distributor.core_ready_reg D]]
set old_next [pin_net $stall_register D]
eco_connect [[find_inst $stall_register] findITerm D] $stall_next
sweep_from $old_next

# no flop is added, so the top's chains stay as the base lists them
set_thread_count $route_threads
eco_finish 0
