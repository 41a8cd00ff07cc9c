# Faulty scan databases and netlists

foreach name {BAD_KIND BAD_SOURCE_DB BAD_CHAIN_ORDER BAD_OUT} {
  if {![info exists ::env($name)]} {
    puts "make_bad_inputs: $name is not set"
    exit 1
  }
}
set out $::env(BAD_OUT)
set kind $::env(BAD_KIND)
if {[lsearch -exact {skip crossed sync enable inverted open} $kind] < 0} {
  puts "make_bad_inputs: unknown kind $kind"
  exit 1
}
file mkdir $out

# Read the chain order of the good database
set order [open $::env(BAD_CHAIN_ORDER)]
array set position {}
while {[gets $order line] >= 0} {
  lassign [split $line " "] chain index name
  set position($chain,$index) $name
}
close $order

proc flop {chain index} {
  global position
  set inst [[ord::get_db_block] findInst $position($chain,$index)]
  if {$inst eq "NULL"} {
    error "no flop $chain,$index"
  }
  return $inst
}

proc qn_net {chain index} {
  return [[[flop $chain $index] findITerm QN] getNet]
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

read_db $::env(BAD_SOURCE_DB)
set block [ord::get_db_block]
puts "make_bad_inputs: making $kind from $::env(BAD_SOURCE_DB)"

# Skip a flop on chain 3, so that flop 1200 feeds two SI pins
if {$kind eq "skip"} {
  reconnect [[flop 3 1202] findITerm SI] [qn_net 3 1200]
  write_db $out/skip.odb
  puts "make_bad_inputs: skip.odb, SI of [[flop 3 1202] getName] moved to the QN of [[flop 3 1200] getName]"
}

# Cross chains 0 and 1 after flops 1000 and 2000
if {$kind eq "crossed"} {
  set zero [[flop 0 1001] findITerm SI]
  set one [[flop 1 2001] findITerm SI]
  set zero_net [$zero getNet]
  reconnect $zero [$one getNet]
  reconnect $one $zero_net
  write_db $out/crossed.odb
  puts "make_bad_inputs: crossed.odb, SI of chain 0 flop 1001 and chain 1 flop 2001 swapped"
}

# Name the last flop of chain 5 as a synchronizer first stage
if {$kind eq "sync"} {
  set last 1
  while {[info exists position(5,[expr {$last + 1}])]} {
    incr last
  }
  set inst [flop 5 $last]
  set old_name [$inst getName]
  $inst rename "u_reg_bank.u_spare_sync.sync_stage_q\\\[0\\\]"
  write_db $out/sync.odb
  puts "make_bad_inputs: sync.odb, $old_name renamed [$inst getName]"
}

# Drive one SE from scan_mode
if {$kind eq "enable"} {
  set inst [flop 6 10]
  reconnect [$inst findITerm SE] [[$block findBTerm scan_mode] getNet]
  write_db $out/enable.odb
  puts "make_bad_inputs: enable.odb, SE of [$inst getName] on scan_mode"
}

# Put an inverter on one link of chain 2
if {$kind eq "inverted"} {
  set si [[flop 2 1500] findITerm SI]
  set source [$si getNet]
  set inverted [odb::dbNet_create $block bad_link_inverted]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] bad_link_inverter]
  [$inverter findITerm A] connect $source
  [$inverter findITerm Y] connect $inverted
  reconnect $si $inverted
  write_verilog $out/inverted.v
  puts "make_bad_inputs: inverted.v, inverter before [[flop 2 1500] getName]/SI"
}

# Leave one SI of chain 4 open
if {$kind eq "open"} {
  set inst [flop 4 2500]
  [$inst findITerm SI] disconnect
  write_verilog $out/open.v
  puts "make_bad_inputs: open.v, [$inst getName]/SI unconnected"
}
