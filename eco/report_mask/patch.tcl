# Report mask gate patch
#
# Each input is the QN net of a register (qn, the inverted value) or the net at a register's D pin
# (d, its next state). Each gate is {name kind pins}, with kinds named as in flow/spare_plan.tcl
# and pins given as pin signal pairs; the gate drives the signal of its name. Each flop is
# {name next output}: a spare flop with D on the signal next and QN driving output.

set patch_inputs {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend patch_inputs address_n$bit [list qn "u_reg_port.core_address\[$bit\]"]
}
lappend patch_inputs write_n {qn u_reg_port.core_write}
lappend patch_inputs idle_n {qn u_reg_bank.state[0]}
lappend patch_inputs request_n {qn u_reg_bank.u_request_sync.sync_out}
lappend patch_inputs reset_n {qn u_reg_bank.reset_local_q}
lappend patch_inputs acknowledge_n {qn u_reg_bank.core_acknowledge}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend patch_inputs data_n$bit [list qn "u_reg_bank.access_data\[$bit\]"]
  lappend patch_inputs read_n$bit [list qn "u_reg_bank.core_read_data\[$bit\]"]
}

# Synthesis merges the judge's walk_subband into drop_subband, which loads the same value.
for {set bit 0} {$bit < 3} {incr bit} {
  lappend patch_inputs walk_n$bit [list qn "u_classifier.u_judge.drop_subband\[$bit\]"]
}
lappend patch_inputs send {d u_classifier.u_walker.label_valid}
lappend patch_inputs walker_reset_n {qn u_classifier.u_walker.reset_local_q}
lappend patch_inputs valid_n {qn u_classifier.u_walker.report_valid}

# Decode the held request's address bits [15:4] and [2], all zero
set patch_gates {
  upper_n0 nand {A address_n4 B address_n5}
  upper_n1 nand {A address_n6 B address_n7}
  upper_n2 nand {A address_n8 B address_n9}
  upper_n3 nand {A address_n10 B address_n11}
  upper_n4 nand {A address_n12 B address_n13}
  upper_n5 nand {A address_n14 B address_n15}
  upper0 nor {A upper_n0 B upper_n1}
  upper1 nor {A upper_n2 B upper_n3}
  upper2 nor {A upper_n4 B upper_n5}
  middle_n0 nand {A upper0 B upper1}
  middle_n1 nand {A upper2 B address_n2}
  zero_high nor {A middle_n0 B middle_n1}
}

# Decode bits 3, 1 and 0 and the direction for a write or read of 0x000B and a read of 0x0000
lappend patch_gates {*}{
  low_ones nor {A address_n3 B address_n1}
  address0 inv {A address_n0}
  low_eleven_n nand {A low_ones B address0}
  low_pair_n nand {A address_n3 B address_n1}
  low_zero nor {A low_pair_n B address0}
  write inv {A write_n}
  write_eleven nor {A low_eleven_n B write_n}
  read_eleven nor {A low_eleven_n B write}
  read_zero_n nand {A low_zero B write_n}
  read_zero inv {A read_zero_n}
  mask_write_hit_n nand {A zero_high B write_eleven}
  mask_read_hit_n nand {A zero_high B read_eleven}
  id_read_hit_n nand {A zero_high B read_zero}
}

# Load the decodes with the held address, from the bank's IDLE state and request
lappend patch_gates {*}{
  load nor {A idle_n B request_n}
  load_far buf_slvt {A load}
  load_n inv {A load_far}
  reset inv {A reset_n}
  reset_far buf {A reset}
}
foreach select {mask_write mask_read id_read} {
  lappend patch_gates ${select}_hold_n ao22 [list A1 load_far A2 ${select}_hit_n B1 load_n B2 ${select}_address_n]
  lappend patch_gates ${select}_next nor [list A reset_far B ${select}_hold_n]
  lappend patch_gates ${select}_far buf_slvt [list A ${select}_address_n]
}

# Hold or load the mask while its write is acknowledged, with the bank's synchronous reset
lappend patch_gates {*}{
  mask_write_enable nor {A acknowledge_n B mask_write_far}
  mask_write_strobe inv_x2 {A mask_write_strobe_n}
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend patch_gates mask_hold_n$bit ao22 [list A1 mask_write_strobe A2 data_n$bit B1 mask_write_strobe_n B2 mask_n$bit]
  lappend patch_gates mask_next$bit nor [list A reset B mask_hold_n$bit]
}

# Give the register port the mask bits and the version field; read_port_n has the polarity of QN
lappend patch_gates {*}{
  mask_read inv {A mask_read_far}
  id_read inv {A id_read_far}
  read_high0 ao22 {A1 mask_read A2 mask_n0 B1 mask_read_far B2 id_read}
  read_port_n0 ao22 {A1 mask_read_far A2 read_n0 B1 read_high0 B2 read_high0}
  read_keep nor {A mask_read B id_read}
  read_port_n1 ao22 {A1 mask_read A2 mask_n1 B1 read_keep B2 read_n1}
}
for {set bit 2} {$bit < 8} {incr bit} {
  lappend patch_gates read_port_n$bit ao22 [list A1 mask_read A2 mask_n$bit B1 mask_read_far B2 read_n$bit]
}

# Look up the walk's sub-band in the mask
for {set bit 0} {$bit < 8} {incr bit} {
  lappend patch_gates mask_walk$bit inv_x2 [list A mask_n$bit]
}
lappend patch_gates {*}{
  walk0 inv {A walk_n0}
  walk1 inv {A walk_n1}
  walk2 inv {A walk_n2}
  walk_pair0 ao22 {A1 mask_walk0 A2 walk_n0 B1 mask_walk1 B2 walk0}
  walk_pair1 ao22 {A1 mask_walk2 A2 walk_n0 B1 mask_walk3 B2 walk0}
  walk_pair2 ao22 {A1 mask_walk4 A2 walk_n0 B1 mask_walk5 B2 walk0}
  walk_pair3 ao22 {A1 mask_walk6 A2 walk_n0 B1 mask_walk7 B2 walk0}
  walk_quad0 ao22 {A1 walk_pair0 A2 walk_n1 B1 walk_pair1 B2 walk1}
  walk_quad1 ao22 {A1 walk_pair2 A2 walk_n1 B1 walk_pair3 B2 walk1}
  walk_lookup ao22 {A1 walk_quad0 A2 walk_n2 B1 walk_quad1 B2 walk2}
}

# Keep the lookup with the report at the send, with the walker's synchronous reset
# The send is taken from the walker's own next state through one buffer, because that net's
# driver has 466 ps of slack at SS and a few ps of its new load slow it.
lappend patch_gates {*}{
  send_buffer buf_slvt {A send}
  send_n inv {A send_buffer}
  walker_reset inv {A walker_reset_n}
  masked_hold_n ao22 {A1 send_buffer A2 walk_masked_n B1 send_n B2 masked_n}
  masked_next nor {A walker_reset B masked_hold_n}
}

# Gate the report's valid into the queue; kept_n has the polarity of valid_n
lappend patch_gates {*}{
  valid inv {A valid_n}
  kept_n nand {A valid B masked_n}
}

# Flops: the decodes, the mask, the lookup and the report's bit
set patch_flops {
  mask_write_address mask_write_next mask_write_address_n
  mask_read_address mask_read_next mask_read_address_n
  id_read_address id_read_next id_read_address_n
  mask_write_strobe_flop mask_write_enable mask_write_strobe_n
  walk_masked walk_lookup walk_masked_n
  report_masked masked_next masked_n
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend patch_flops mask$bit mask_next$bit mask_n$bit
}

# Cells held at a register: the decodes' flops at the register port, the cells that drive long
# wires at their source, and the mask and the read data's gates at the read data
set patch_fixed {}
foreach select {mask_write mask_read id_read} {
  lappend patch_fixed ${select}_address u_reg_port.core_address[0]
  lappend patch_fixed ${select}_hold_n u_reg_port.core_address[0]
  lappend patch_fixed ${select}_next u_reg_port.core_address[0]
  lappend patch_fixed ${select}_far u_reg_port.core_address[0]
}
lappend patch_fixed load_n u_reg_port.core_address[0]
lappend patch_fixed mask_write_enable u_reg_bank.core_acknowledge
lappend patch_fixed load u_reg_bank.state[0]
lappend patch_fixed load_far u_reg_bank.state[0]
lappend patch_fixed reset u_reg_bank.reset_local_q
lappend patch_fixed reset_far u_reg_bank.reset_local_q
foreach name {send_buffer send_n masked_hold_n masked_next report_masked} {
  lappend patch_fixed $name u_classifier.u_walker.label_valid
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend patch_fixed mask$bit "u_reg_bank.core_read_data\[$bit\]"
  lappend patch_fixed mask_walk$bit "u_reg_bank.core_read_data\[$bit\]"
  lappend patch_fixed read_port_n$bit "u_reg_bank.core_read_data\[$bit\]"
}

# Outputs: loads that move to a new net, those of each read data bit that reach the register port
set patch_outputs {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend patch_outputs [list loads read_n$bit u_reg_port.] read_port_n$bit
}
lappend patch_outputs {loads valid_n u_report.} kept_n
