# Test inputs for the spare and scan checks

foreach name {SPARE_KIND SPARE_SOURCE_DB SPARE_OUT} {
  if {![info exists ::env($name)]} {
    puts "make_spare_inputs: $name is not set"
    exit 1
  }
}
set kind $::env(SPARE_KIND)
if {[lsearch -exact {good chained unchained tied} $kind] < 0} {
  puts "make_spare_inputs: unknown kind $kind"
  exit 1
}
set cluster [expr {[info exists ::env(SPARE_CLUSTER)] ? $::env(SPARE_CLUSTER) : "spare_g40"}]
set out $::env(SPARE_OUT)
file mkdir $out

read_db $::env(SPARE_SOURCE_DB)
set block [ord::get_db_block]
puts "make_spare_inputs: making $kind from $::env(SPARE_SOURCE_DB) on cluster $cluster"

# Find the spares, the tie net and scan_enable
set flop [$block findInst ${cluster}_flop_0]
set gate [$block findInst ${cluster}_nand_0]
set tie_net [$block findNet ${cluster}_low]
set enable_port [$block findBTerm scan_enable]
foreach {label object} [list "spare flop" $flop "spare gate" $gate "tie net" $tie_net "port scan_enable" $enable_port] {
  if {$object eq "NULL"} {
    puts "make_spare_inputs: no $label for $cluster"
    exit 1
  }
}
set enable_net [$enable_port getNet]

# Find the chain flop nearest the spare flop
# Its SI must come straight from another scan flop's QN, so that the spare goes in between two
# chain flops, and its D net must be plain logic, which feeds the spare flop and gate.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc logic_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

lassign [centre $flop] flop_x flop_y
set chain_flop "NULL"
set best 1e18
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm SI] eq "NULL" || [$master findMTerm D] eq "NULL"} continue
  lassign [centre $inst] x y
  set distance [expr {hypot($x - $flop_x, $y - $flop_y)}]
  if {$distance >= $best} continue
  set si_driver [logic_driver [[$inst findITerm SI] getNet]]
  if {$si_driver eq "NULL" || [[$si_driver getMTerm] getName] ne "QN"} continue
  if {![[[$si_driver getInst] getMaster] isSequential]} continue
  set d_driver [logic_driver [[$inst findITerm D] getNet]]
  if {$d_driver eq "NULL" || [[[$d_driver getInst] getMaster] isSequential]} continue
  set best $distance
  set chain_flop $inst
}
if {$chain_flop eq "NULL"} {
  puts "make_spare_inputs: no chain flop with a QN on its SI near [$flop getName]"
  exit 1
}
set scan_net [[$chain_flop findITerm SI] getNet]
set logic_net [[$chain_flop findITerm D] getNet]
puts [format "make_spare_inputs: chain flop %s, %.1f um from %s" [$chain_flop getName] \
  [expr {$best / [$block getDbUnitsPerMicron]}] [$flop getName]]
puts "make_spare_inputs: its SI net [$scan_net getName], its D net [$logic_net getName]"

# Lift dont_touch on everything that is changed
# ODB refuses to change a pin of a dont_touch cell or net, so the marks come off here and go back
# on before the database is written.
set touched {}
foreach object [list $flop $gate $chain_flop $tie_net $enable_net $scan_net $logic_net] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend touched $object
  }
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  puts "make_spare_inputs: [$inst getName]/$pin on [$net getName]"
}

# Wire the flop into the chain
# Its SI takes the chain flop's old SI net and its QN drives the chain flop's SI.
if {$kind in {good chained}} {
  set qn_net [odb::dbNet_create $block ${cluster}_test_qn]
  reconnect $flop SI $scan_net
  reconnect $flop SE $enable_net
  [$flop findITerm QN] connect $qn_net
  reconnect $chain_flop SI $qn_net
}

# Leave the flop off the chains with SE on scan_enable
if {$kind eq "unchained"} {
  set qn_net [odb::dbNet_create $block ${cluster}_test_qn]
  reconnect $flop SE $enable_net
  [$flop findITerm QN] connect $qn_net
}

# Give the flop its D from logic
if {$kind in {good unchained}} {
  reconnect $flop D $logic_net
}

# Put the gate in front of the chain flop's D
# The NAND takes the old D net on A, and the spare flop's QN on B, or nothing for kind tied.
if {$kind in {good unchained tied}} {
  set gate_net [odb::dbNet_create $block ${cluster}_test_gate]
  reconnect $gate A $logic_net
  if {$kind ne "tied"} {
    reconnect $gate B $qn_net
  }
  [$gate findITerm Y] connect $gate_net
  reconnect $chain_flop D $gate_net
}

# Restore dont_touch and write the test input
foreach object $touched {
  $object setDoNotTouch 1
}
write_db $out/$kind.odb
puts "make_spare_inputs: wrote $out/$kind.odb"
