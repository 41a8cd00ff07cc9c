# Scan chain check

foreach name {CHECK_DB CHAIN_TABLE FLOW_HOME ASAP7_USE_VT} {
  if {![info exists ::env($name)]} {
    puts "scan_chains: FAIL $name is not set"
    exit 1
  }
}
if {![info exists ::env(FLOW_THREADS)]} {
  set ::env(FLOW_THREADS) 4
}
if {![file readable $::env(CHECK_DB)]} {
  puts "scan_chains: FAIL cannot read $::env(CHECK_DB)"
  exit 1
}

# Read the views and the database
puts "scan_chains: reading Liberty for $::env(ASAP7_USE_VT)"
source flow/platform.tcl
puts "scan_chains: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set balance_limit 0.01
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "scan_chains: FAIL $message"
}

# Classify a master as buffer, inverter, scan, flop, block or other
# Buffers and inverters come from Liberty, so that a repair cell of any name is followed.
proc master_kind {master} {
  global kind_cache
  set name [$master getName]
  if {[info exists kind_cache($name)]} {
    return $kind_cache($name)
  }
  set kind other
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master isSequential]} {
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
      if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
        set kind scan
      } else {
        set kind flop
      }
    }
  } elseif {[signal_count $master INPUT] == 1 && [signal_count $master OUTPUT] == 1} {
    set cells [get_lib_cells -quiet $name]
    if {[llength $cells] == 0} {
      error "no Liberty view for $name"
    }
    set cell [lindex $cells 0]
    if {[$cell is_buffer]} {
      set kind buffer
    } elseif {[$cell is_inverter]} {
      set kind inverter
    }
  }
  set kind_cache($name) $kind
  return $kind
}

proc signal_count {master direction} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      incr count
    }
  }
  return $count
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# List the scan inputs that a net reaches through buffers and inverters
# Each entry is {iterm-or-bterm kind inversions}, kind being si or port.
proc scan_sinks {net} {
  set sinks {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend sinks [list $bterm port $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [master_kind [$inst getMaster]]
      if {$kind eq "scan" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks [list $iterm si $inversions]
      } elseif {$kind eq "buffer" || $kind eq "inverter"} {
        set output [output_iterm $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set step [expr {$kind eq "inverter" ? 1 : 0}]
        lappend queue [list [$output getNet] [expr {$inversions + $step}]]
      }
    }
  }
  return $sinks
}

# Follow a net back through buffers and inverters to its source
# Returns {name inversions}, the name being a port or an instance pin. Every net on the way is
# cached, because repair leaves the scan_enable tree over a hundred buffers deep.
proc net_source {net} {
  global source_cache
  set path {}
  set inversions 0
  set result [list "" 0]
  while {1} {
    set net_name [$net getName]
    if {[info exists source_cache($net_name)]} {
      lassign $source_cache($net_name) source rest
      set result [list $source [expr {$inversions + $rest}]]
      break
    }
    if {[lsearch -exact $path $net_name] >= 0} {
      set result [list "" $inversions]
      break
    }
    lappend path $net_name $inversions
    set driver "NULL"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    if {$driver ne "NULL"} {
      set result [list [$driver getName] $inversions]
      break
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set result [list "" $inversions]
      break
    }
    set inst [$driver getInst]
    set kind [master_kind [$inst getMaster]]
    if {$kind ne "buffer" && $kind ne "inverter"} {
      set result [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
      break
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set result [list "" $inversions]
      break
    }
    set net [$input getNet]
  }
  lassign $result source total
  foreach {net_name before} $path {
    set source_cache($net_name) [list $source [expr {$total - $before}]]
  }
  return $result
}

# Tell a used spare from an unused one
# A spare is used when its output drives at least one load other than the SI pin of a flop, a port
# included. A spare flop whose QN reaches only SI pins carries no logic, so it is unused even when
# it sits in a chain.
proc spare_used {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        return 1
      }
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      if {[[$load getMTerm] getName] eq "SI" && [[[$load getInst] getMaster] isSequential]} continue
      return 1
    }
  }
  return 0
}

proc plural {count word} {
  return [expr {$count == 1 ? "$count $word" : "$count ${word}s"}]
}

# Collect the flops
# Spare flops (spare_*) are kept apart. A used one must be on a chain like any scan flop, and an
# unused one stays off the chains with D, SE and SI tied low.
set scan_flops {}
set plain_flops {}
set spare_flops {}
set used_spares {}
set unused_spares {}
foreach inst [$block getInsts] {
  set kind [master_kind [$inst getMaster]]
  if {$kind ne "scan" && $kind ne "flop"} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
    if {[spare_used $inst]} {
      lappend used_spares $inst
    } else {
      lappend unused_spares $inst
    }
  } elseif {$kind eq "scan"} {
    lappend scan_flops $inst
  } else {
    lappend plain_flops $inst
  }
}
puts "scan_chains: [llength $scan_flops] scan flops, [llength $plain_flops] other flops,\
  [llength $spare_flops] spare flops ([llength $used_spares] used, [llength $unused_spares] unused)"
foreach inst $used_spares {
  puts "scan_chains: used spare flop [$inst getName]"
}
if {[llength $scan_flops] == 0} {
  fail "no scan flops in $::env(CHECK_DB)"
}

# Group the synchronizer flops by instance
# Every synchronizer and reset synchronizer instance in the RTL is named *_sync. A flop with an
# asynchronous set or reset pin is a reset synchronizer stage in this design, whatever its name.
array set sync_group {}
foreach inst [concat $scan_flops $plain_flops] {
  set name [$inst getName]
  if {[regexp {^(.*_sync)\.[^.]*$} $name -> group]} {
    lappend sync_group($group) $inst
  } elseif {[[$inst getMaster] findMTerm SETN] ne "NULL" || [[$inst getMaster] findMTerm RESETN] ne "NULL"} {
    lappend sync_group($name) $inst
  }
}

# Find each synchronizer's first stage
# The first stage is the flop whose D cone holds no other flop of its own synchronizer.
proc d_cone_flops {inst} {
  set found {}
  set seen {}
  set frontier [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 8 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} continue
      lappend seen $net
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set kind [master_kind [$driver getMaster]]
        if {$kind eq "scan" || $kind eq "flop"} {
          lappend found $driver
        } elseif {$kind ne "block"} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

array set sync_stage {}
foreach group [lsort [array names sync_group]] {
  set members $sync_group($group)
  set first {}
  foreach inst $members {
    set stage first
    foreach driver [d_cone_flops $inst] {
      if {$driver ne $inst && [lsearch -exact $members $driver] >= 0} {
        set stage later
      }
    }
    set sync_stage([$inst getName]) $stage
    if {$stage eq "first"} {
      lappend first [$inst getName]
    }
  }
  if {[llength $first] == 0} {
    fail "synchronizer $group has no first stage"
  }
  puts "scan_chains: synchronizer $group, [llength $members] flops, first stage [join $first {, }]"
}

# Every flop off the chains must be a synchronizer stage
foreach inst $plain_flops {
  if {![info exists sync_stage([$inst getName])]} {
    fail "[$inst getName] ([[$inst getMaster] getName]) is neither a scan flop nor a synchronizer stage"
  }
}

# Find the chain ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  fail "no scan_in ports"
}
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) != $chain_count} {
  fail "$chain_count scan_in ports, SCAN_CHAINS is $::env(SCAN_CHAINS)"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    fail "no port scan_out\[$chain\]"
  }
}

# Trace every chain from scan_in over SI and QN to scan_out
array set owner {}
set rows {}
set lengths {}
set order_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set inversions 0
  set from "scan_in\[$chain\]"
  set ending open
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} {
      fail "chain $chain is broken after $from, which reaches no SI and no scan_out"
      break
    }
    if {[llength $sinks] > 1} {
      set names {}
      foreach sink $sinks {
        set object [lindex $sink 0]
        lappend names [expr {[lindex $sink 1] eq "si" ? "[[$object getInst] getName]/SI" : [$object getName]}]
      }
      fail "chain $chain forks after $from into [join $names {, }]"
      break
    }
    lassign [lindex $sinks 0] object sink_kind path_inversions
    incr inversions $path_inversions
    if {$sink_kind eq "port"} {
      set ending "ends on [$object getName]"
      if {[$object getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on [$object getName]"
      }
      break
    }
    set inst [$object getInst]
    set name [$inst getName]
    if {[info exists owner($name)] && $owner($name) == $chain} {
      fail "chain $chain loops back to $name"
      break
    }
    if {[info exists owner($name)]} {
      fail "$name is on chain $owner($name) and on chain $chain"
      break
    }
    set owner($name) $chain
    lappend flops $inst
    lappend order_lines "$chain [llength $flops] $name"

    # Step to the next stage over Q or QN
    set output [$inst findITerm QN]
    if {$output ne "NULL"} {
      incr inversions
    } else {
      set output [$inst findITerm Q]
    }
    set net [$output getNet]
    set from "$name/[[$output getMTerm] getName]"
    if {$net eq "NULL"} {
      fail "chain $chain is broken at $from, which has no net"
    }
  }
  set length [llength $flops]
  lappend lengths $length
  set first_flop [expr {$length > 0 ? [[lindex $flops 0] getName] : "-"}]
  set last_flop [expr {$length > 0 ? [[lindex $flops end] getName] : "-"}]
  set chain_spares 0
  foreach inst $flops {
    if {[string match spare_* [$inst getName]]} {
      incr chain_spares
    }
  }
  puts "scan_chains: chain $chain, $length flops, $inversions inversions, $ending, [plural $chain_spares {spare flop}]"
  lappend rows [list $chain $length $inversions $chain_spares $first_flop $last_flop]
  if {$ending eq "open"} continue

  # Keep synchronizers off the chain
  foreach inst $flops {
    if {[info exists sync_stage([$inst getName])]} {
      fail "chain $chain holds synchronizer stage [$inst getName]"
    }
  }
  if {$length > 0 && [info exists sync_stage($last_flop)] && $sync_stage($last_flop) eq "first"} {
    fail "chain $chain ends on synchronizer first stage $last_flop"
  }
}

# Every scan flop must be on a chain
set unchained {}
foreach inst $scan_flops {
  if {![info exists owner([$inst getName])]} {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained] > 0} {
  fail "[llength $unchained] scan flops are on no chain, first [join [lrange $unchained 0 4] {, }]"
}

# Every used spare flop must be on a chain
set used_chains {}
set used_lines {}
set unchained_spares {}
foreach inst $used_spares {
  set name [$inst getName]
  if {[info exists owner($name)]} {
    lappend used_lines "$name (chain $owner($name))"
    if {[lsearch -exact $used_chains $owner($name)] < 0} {
      lappend used_chains $owner($name)
    }
  } else {
    lappend unchained_spares $name
    lappend used_lines "$name (no chain)"
  }
}
set used_chains [lsort -integer $used_chains]
if {[llength $unchained_spares] > 0} {
  fail "[plural [llength $unchained_spares] {used spare flop}] on no chain,\
    first [join [lrange $unchained_spares 0 4] {, }]"
}

# Keep the unused spare flops off the chains
set chained_spares {}
foreach inst $unused_spares {
  if {[info exists owner([$inst getName])]} {
    lappend chained_spares "[$inst getName] (chain $owner([$inst getName]))"
  }
}
if {[llength $chained_spares] > 0} {
  fail "[plural [llength $chained_spares] {unused spare flop}] on a chain, with a QN that reaches only SI pins,\
    first [join [lrange $chained_spares 0 4] {, }]"
}

# Balance the chain lengths
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || $longest - $shortest > $balance_limit * $shortest} {
  fail "chain lengths $shortest to $longest differ by more than [expr {100 * $balance_limit}]%"
}

# Every scan flop and every used spare flop must see scan_enable on SE
array set enable_sources {}
array set source_cache {}
foreach inst [concat $scan_flops $used_spares] {
  set net [[$inst findITerm SE] getNet]
  set source [expr {$net eq "NULL" ? [list "" 0] : [net_source $net]}]
  lappend enable_sources($source) [$inst getName]
}
foreach source [array names enable_sources] {
  lassign $source origin inversions
  if {$origin eq "scan_enable" && $inversions % 2 == 0} continue
  set count [llength $enable_sources($source)]
  set first [lindex $enable_sources($source) 0]
  if {$origin eq ""} {
    fail "SE is undriven on $count flops, first $first"
  } else {
    fail "SE comes from $origin with $inversions inversions on $count flops, first $first"
  }
}

# Every unused spare flop must have SE and SI on its own cluster's tie cell
set untied_spares {}
foreach inst $unused_spares {
  set name [$inst getName]
  if {![regexp {^(spare_[gp][0-9]+)_} $name -> cluster]} {
    set cluster ""
  }
  foreach pin {SE SI} {
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set source [expr {$net eq "NULL" ? [list "" 0] : [net_source $net]}]
    if {$source ne [list ${cluster}_tie/L 0]} {
      set origin [expr {[lindex $source 0] eq "" ? "undriven" : "from [lindex $source 0]"}]
      lappend untied_spares "$name/$pin $origin"
    }
  }
}
if {[llength $untied_spares] > 0} {
  fail "[llength $untied_spares] spare flop pins are not on their cluster's tie cell, first [join [lrange $untied_spares 0 4] {, }]"
}
if {[llength $unused_spares] > 0 && [llength $chained_spares] == 0 && [llength $untied_spares] == 0} {
  puts "scan_chains: [llength $unused_spares] unused spare flops are on no chain, with SE and SI on their clusters' tie cells"
}

# Sum up the spare flops
set off_chains 0
foreach inst $spare_flops {
  if {![info exists owner([$inst getName])]} {
    incr off_chains
  }
}
set spare_summary "[plural [llength $used_spares] {used spare flop}]"
if {[llength $used_chains] > 0} {
  append spare_summary " on [expr {[llength $used_chains] == 1 ? "chain" : "chains"}] [join $used_chains {, }]"
}
append spare_summary ", [plural $off_chains {spare flop}] off the chains"
puts "scan_chains: $spare_summary"

# Write the chain table
# The spares column counts the spare flops in each chain, and the lines under the table name the
# used ones. scripts/scan_check hands the simulation the chain rows without that column.
set table [open $::env(CHAIN_TABLE) w]
puts $table [format "%-5s %6s %10s %6s  %s  %s" chain length inversions spares first_flop last_flop]
foreach row $rows {
  puts $table [format "%-5s %6s %10s %6s  %s  %s" {*}$row]
}
puts $table ""
puts $table "spare flops used: [llength $used_spares]"
foreach line $used_lines {
  puts $table "  $line"
}
puts $table "spare flops off the chains: $off_chains"
close $table
puts "scan_chains: wrote $::env(CHAIN_TABLE)"
if {[info exists ::env(CHAIN_ORDER)]} {
  set order [open $::env(CHAIN_ORDER) w]
  puts $order [join $order_lines "\n"]
  close $order
  puts "scan_chains: wrote $::env(CHAIN_ORDER)"
}

if {[info exists ::env(CHAIN_NETLIST)]} {
  write_verilog $::env(CHAIN_NETLIST)
  puts "scan_chains: wrote $::env(CHAIN_NETLIST)"
}

if {[llength $failures] > 0} {
  puts "scan_chains: FAIL [llength $failures] problems"
  exit 1
}
puts "scan_chains: PASS $chain_count chains, lengths $shortest to $longest, [llength $scan_flops] scan flops, $spare_summary"
