source flow/slice/open_corners.tcl
source eco/eco_common.tcl
set eco_flop SDFHx1_ASAP7_75t_L
load_corners $timing_corners
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $global_route_layers -] -clock [join $clock_route_layers -]
set block [ord::get_db_block]
eco_begin

set banks [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $bank_macro ? $inst : [continue]}}]]
# synthesis keeps one of the banks' equal reset registers, a different bank
# at each bank count
set reset_registers [lmap inst [$block getInsts] {expr {[regexp {^g_bank.*\.u_bank\.reset_reg$} [$inst getName]] ? [string map {\\ {}} [$inst getName]] : [continue]}}]
if {[llength $reset_registers] != 1} {
  error "eco: expected one bank reset register, found [llength $reset_registers]: $reset_registers"
}
set reset_n [pin_net [lindex $reset_registers 0] QN]
set scan_enable [pin_net reg_wdata_in_reg SE]
set pin_leaf [pin_net reg_wdata_in_reg CLK]
estimate_parasitics -placement
set reset_slew_limit 240.0

# status write decode from the pin registers: write to STATUS, active low
set address_both [new_cell NAND2xp5_ASAP7_75t_R eco_status_address reg_addr_in\[0\]_reg \
  A [pin_net reg_addr_in\[0\]_reg QN] B [pin_net reg_addr_in\[1\]_reg QN]]
set write_status_n [new_cell OR3x4_ASAP7_75t_R eco_status_write reg_addr_in\[0\]_reg \
  A [pin_net reg_sel_in_reg QN] B [pin_net reg_write_in_reg QN] C $address_both]

# status read of address 0 in the response stage
set read_address_both [new_cell NAND2xp5_ASAP7_75t_R eco_status_read_address u_regs.read_stage2_reg \
  A [pin_net u_regs.address_stage2\[0\]_reg QN] B [pin_net u_regs.address_stage2\[1\]_reg QN]]
set read_status [new_cell NOR2x2_ASAP7_75t_R eco_status_read u_regs.read_stage2_reg \
  A [pin_net u_regs.read_stage2_reg QN] B $read_address_both]

# write data pin registers for bits 7:2, on the status-write register's
# clock leaf and after it on its scan chain
set chain_input [pin_net reg_wdata_in_reg QN]
set chain_next [lmap iterm [$chain_input getITerms] {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}]
set flag_wdata_n {}
for {set bank 0} {$bank < $banks} {incr bank} {
  set flag_data($bank) [[[$block findBTerm reg_wdata\[[expr {$bank + 2}]\]] getNet] getName]
  set register [new_flop flag_wdata_in\[$bank\]_reg reg_wdata_in_reg $pin_leaf $scan_enable \
    [[$block findBTerm reg_wdata\[[expr {$bank + 2}]\]] getNet] $chain_input]
  lappend flag_data($bank) [[insert_before flag_wdata_in\[$bank\]_reg D BUFx2_ASAP7_75t_R eco_wdata_buffer_[expr {$bank + 2}] A] getName]
  set chain_input [pin_net flag_wdata_in\[$bank\]_reg QN]
  lappend flag_wdata_n $chain_input
}
foreach iterm $chain_next {
  eco_connect $iterm $chain_input
}

for {set bank 0} {$bank < $banks} {incr bank} {
  set unit g_bank\[$bank\].u_bank
  set memory $unit.u_regfile.u_macro
  set select_ex_n [pin_net $unit.select_ex_reg QN]
  set select_wb_n [pin_net $unit.select_wb_reg QN]
  set select_memory_n [pin_net $unit.select_memory_reg QN]
  set kill_n [pin_net $unit.rd_kill_reg QN]

  # forwarded word's top bit of each field, inverted: every selected source
  # low. Two small gates, because the six-input OA222 left markers at its pins
  # that the router could not clear.
  foreach bit {23 63} {
    set read_n($bit) [inverted [pin_net $memory rdata_out\[$bit\]]]
    set forwarded_n($bit) [new_cell OA22x2_ASAP7_75t_R eco_${bank}_forward_$bit $unit.ex_data\[$bit\]_reg \
      A1 $select_ex_n A2 [pin_net $unit.ex_data\[$bit\]_reg QN] \
      B1 $select_wb_n B2 [pin_net $unit.wb_data\[$bit\]_reg QN]]
  }

  # the addend is narrower than either field, so a field carries out exactly
  # where its top bit falls from 1 in the forwarded word to 0 in the sum,
  # and the sum bit is read at the EX register's input, zero for a drain.
  # The kill joins the forwarded bit ahead of the sum, so that each count
  # half's driver is one gate after the sum bit.
  set base_23 [new_cell OAI21x1_ASAP7_75t_R eco_${bank}_base_23 $unit.ex_data\[23\]_reg \
    A1 $select_memory_n A2 $read_n(23) B $forwarded_n(23)]
  set live_base_n [use_spare $bank nand2x1 A $base_23 B $kill_n]
  foreach half {0 1} {
    set saturate [new_cell NOR2x2_ASAP7_75t_SL eco_${bank}_saturate_$half $unit.ex_data\[[expr {12 * $half + 6}]\]_reg \
      A $live_base_n B [pin_net $unit.ex_data\[23\]_reg D]]
    for {set bit [expr {12 * $half}]} {$bit < 12 * $half + 12} {incr bit} {
      insert_before $unit.ex_data\[$bit\]_reg D OR2x2_ASAP7_75t_SL eco_${bank}_count_$bit A B $saturate
    }
  }
  set base_n(63) [new_cell OA21x2_ASAP7_75t_R eco_${bank}_base_63 $unit.ex_data\[63\]_reg \
    A1 $select_memory_n A2 $read_n(63) B $forwarded_n(63)]

  # cycle-sum carry of an update, on the first spare flop
  set sum_carry [use_spare $bank nor2x1 A $base_n(63) B [pin_net $unit.ex_data\[63\]_reg D]]
  set update_carry_n [use_spare $bank nand2x1 A $sum_carry B $kill_n]
  # the spare flops hang on the ungated leaf, which reaches some banks at FF
  # up to 48 ps after the bank's gated leaf, so the valid's short branch into
  # the carry register gets a buffer of its own. A hold buffer on the
  # register's data net would also slow the sum's path, which sets setup.
  set valid_delayed [new_cell BUFx2_ASAP7_75t_R eco_${bank}_valid_delay spare_${bank}_sdfhx1_0 A [pin_net $unit.rd_valid_reg QN]]
  set carry_next [use_spare $bank nor2x1 A $update_carry_n B $valid_delayed]
  set carry_n [spare_flop $bank 0 $unit.cycle_carry_q_reg $carry_next]

  # sticky flag on the second spare flop, cleared by a status write
  # beside the pin registers, whose outputs then stay short, and buffered
  # across the slice
  set clear [new_cell NOR2x1_ASAP7_75t_R eco_${bank}_flag_clear flag_wdata_in\[$bank\]_reg \
    A $write_status_n B [lindex $flag_wdata_n $bank]]
  set clear [new_cell BUFx4_ASAP7_75t_R eco_${bank}_flag_clear_buffer flag_wdata_in\[$bank\]_reg A $clear]
  # the clear reaches the farthest bank at eight banks over 204 um, where
  # it missed the slew limit at SS (332 ps against 320), while 171 um at
  # six banks held it (189 ps), so a clear that runs further than 180 um
  # gets a second buffer halfway
  lassign [[find_inst flag_wdata_in\[$bank\]_reg] getLocation] clear_x clear_y
  lassign [[find_inst spare_${bank}_oa21x2_0] getLocation] keep_x keep_y
  if {abs($clear_x - $keep_x) + abs($clear_y - $keep_y) > 180 * [$block getDbUnitsPerMicron]} {
    set clear [new_cell BUFx4_ASAP7_75t_R eco_${bank}_flag_clear_repeater spare_${bank}_oa21x2_0 A $clear]
    [find_inst eco_${bank}_flag_clear_repeater] setLocation [expr {($clear_x + $keep_x) / 2}] [expr {($clear_y + $keep_y) / 2}]
  }
  set flag_n [pin_net spare_${bank}_sdfhx1_1 QN]
  set keep_n [use_spare $bank oa21x2 A1 $flag_n A2 $clear B $carry_n]
  # the reset from a new driver on the copy of its tree that passes nearest
  # the bank with slew to spare, so that no reset net takes a long new wire
  lassign [nearest_copy $reset_n spare_${bank}_sdfhx1_1 $reset_slew_limit] reset inverted near
  set reset [new_cell [expr {$inverted ? "BUFx2_ASAP7_75t_R" : "INVx1_ASAP7_75t_R"}] eco_${bank}_reset [string map {\\ {}} $near] A $reset]
  set flag_next [use_spare $bank nor2x1 A $keep_n B $reset]
  spare_flop $bank 1 $unit.carry_flag_reg $flag_next

  # flag at status bit 2 + bank. The flag register's output cannot hold the
  # slew limit on a wire of more than 100 um (bank 3 at eight banks), so
  # there the inverter stands beside the flag register and drives the wire.
  set response u_regs.rsp_data\[[expr {$bank + 2}]\]_reg
  lassign [[find_inst $unit.carry_flag_reg] getLocation] flag_x flag_y
  lassign [[find_inst $response] getLocation] response_x response_y
  if {abs($flag_x - $response_x) + abs($flag_y - $response_y) > 100 * [$block getDbUnitsPerMicron]} {
    set flag [new_cell INVx2_ASAP7_75t_R eco_${bank}_flag $unit.carry_flag_reg A $flag_n]
  } else {
    set flag [new_cell INVx1_ASAP7_75t_R eco_${bank}_flag $response A $flag_n]
  }
  insert_before u_regs.rsp_data\[[expr {$bank + 2}]\]_reg D AO21x1_ASAP7_75t_R eco_${bank}_status B A1 $read_status A2 $flag
}

# the new pin registers take their data straight from the pins, so their
# hold is repaired as the base flow repairs it, on their nets alone: the
# placement's estimate would find hold misses elsewhere that extraction
# does not, and every other net is held
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells $pattern]
}
estimate_parasitics -placement
set pin_data [concat {*}[lmap bank [lsort -integer [array names flag_data]] {set flag_data($bank)}]]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $pin_data]
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
unset_dont_touch [get_nets *]

eco_finish
