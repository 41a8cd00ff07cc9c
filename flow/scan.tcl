# radar_detector scan insertion by database edit

# Swap every DFFHQN for the SDFH of the same drive and threshold voltage
# Synchronizer flops stay plain, off the chains. Every synchronizer instance name ends in _sync,
# and synthesis names the last stage after the output net, so the instance is matched.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet scan_enable]
  if {$enable eq "NULL"} {
    error "scan_enable has no net"
  }
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive tag]} continue
    if {[string match "*_sync.*" [$inst getName]]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }

    # swapMaster refuses masters with more pins, so the scan flop replaces the instance
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} [list CLK $clock D $data QN $output SE $enable] {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  puts "Scan: $swapped flops swapped for SDFH, $kept synchronizer flops kept"
}

# Stitch the scan flops into chains by location
# The flops are cut into horizontal bands of equal count, one a chain. Each chain runs east along
# the lower half of its band and back west along the upper half, so that it starts and ends near
# the scan pins on the west edge. SDFH has only QN, so every chain inverts at each stage.
proc stitch_scan_chains {chain_count} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "only $total scan flops for $chain_count chains"
  }
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

    # Connect scan_in to the first flop, and each QN to the next SI
    set previous [scan_port_net scan_in\[$chain\]]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }

    # Drive scan_out from the last QN, through the port's buffer if it has one
    drive_scan_out scan_out\[$chain\] $previous
    lappend lengths [llength $order]
  }
  puts "Scan: $chain_count chains of lengths $lengths"
  return $lengths
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan_out low. Its tie cell or buffer input moves to the chain's last QN.
proc drive_scan_out {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set driver "NULL"
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $net
    return
  }
  if {$driver ne "NULL"} {
    $driver disconnect
  }
  $bterm disconnect
  $bterm connect $net
}
