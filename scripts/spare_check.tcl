# Spare cell check

set failures 0
set fail_counts [dict create]
set report {}

# Print a report line and keep it for the file
proc say {line} {
  lappend ::report $line
  puts "spare_check: $line"
}

# Record a failure under a topic; the first ten of a topic are printed
proc fail {topic message} {
  incr ::failures
  dict incr ::fail_counts $topic
  if {[dict get $::fail_counts $topic] <= 10} {
    say "FAIL $message"
  }
}

# Write the report and leave with the verdict
proc finish {} {
  dict for {topic count} $::fail_counts {
    if {$count > 10} {
      say "FAIL [expr {$count - 10}] more $topic problems"
    }
  }
  if {$::failures > 0} {
    say "FAIL $::failures [expr {$::failures == 1 ? "problem" : "problems"}]"
  } else {
    say "PASS"
  }
  if {[info exists ::env(CHECK_REPORT)]} {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    set file [open $::env(CHECK_REPORT) w]
    puts $file [join $::report "\n"]
    close $file
    puts "spare_check: wrote $::env(CHECK_REPORT)"
  }
  exit [expr {$::failures > 0}]
}

# Read the plan and the database
set plan_file [file join [file dirname [file dirname [file normalize [info script]]]] flow spare_plan.tcl]
if {![file readable $plan_file]} {
  fail input "cannot read the plan $plan_file"
  finish
}
if {[catch {source $plan_file} message]} {
  fail input "cannot read the plan $plan_file: $message"
  finish
}
foreach key {grid port tie reach port_pins port_units} {
  if {![info exists spare_plan($key)]} {
    fail input "the plan has no spare_plan($key)"
  }
}
if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} {
  fail input "CHECK_DB is not set"
}
if {$failures > 0} {
  finish
}
set db_path $::env(CHECK_DB)
if {![file isfile $db_path] || ![file readable $db_path]} {
  fail input "cannot read $db_path"
  finish
}
say "reading $db_path"
if {[catch {read_db $db_path} message]} {
  fail input "cannot read $db_path: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail input "$db_path has no block"
  finish
}
set units [expr {double([$block getDbUnitsPerMicron])}]
set reach $spare_plan(reach)

# Gather the spares by cluster
set clusters [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  incr spare_count
  if {![regexp {^spare_([gp])([0-9]+)_(.+)$} $name -> letter number member]} {
    fail naming "$name does not follow the spare naming spare_<g|p><number>_<cell>"
    continue
  }
  dict lappend clusters spare_$letter$number [list $member $inst]
}
if {$spare_count == 0} {
  fail content "no spare cells (spare_*) in $db_path"
  finish
}
say "$spare_count spare cells in [dict size $clusters] clusters"

# Check each cluster's contents against the plan
set kind_clusters [dict create grid 0 port 0]
set kind_cells [dict create grid 0 port 0]
set plan_cells [dict create]
foreach kind {grid port} {
  set count 1
  foreach {entry master_name entry_count} $spare_plan($kind) {
    incr count $entry_count
  }
  dict set plan_cells $kind $count
}
dict for {prefix members} $clusters {
  set kind [expr {[string index $prefix 6] eq "g" ? "grid" : "port"}]
  dict incr kind_clusters $kind
  dict incr kind_cells $kind [llength $members]
  set expected [dict create tie $spare_plan(tie)]
  foreach {entry master_name entry_count} $spare_plan($kind) {
    for {set index 0} {$index < $entry_count} {incr index} {
      dict set expected ${entry}_$index $master_name
    }
  }
  foreach pair $members {
    lassign $pair member inst
    set master_name [[$inst getMaster] getName]
    if {![dict exists $expected $member]} {
      fail content "[$inst getName] ($master_name) is not in the $kind plan"
      continue
    }
    if {[dict get $expected $member] ne $master_name} {
      fail content "[$inst getName] is $master_name, the plan has [dict get $expected $member]"
    }
    dict unset expected $member
  }
  dict for {member master_name} $expected {
    fail content "${prefix}_$member ($master_name) is missing"
  }
}
set port_plan [expr {2 * [llength $spare_plan(port_pins)] + [llength $spare_plan(port_units)]}]
say "clusters: [dict get $kind_clusters grid] grid of [dict get $plan_cells grid] cells each,\
  [dict get $kind_clusters port] port of [dict get $plan_cells port] cells each, $port_plan port clusters planned"
if {[dict get $kind_clusters grid] == 0} {
  fail content "no grid clusters"
}
if {[dict get $kind_clusters port] != $port_plan} {
  fail content "[dict get $kind_clusters port] port clusters, the plan gives $port_plan"
}

# Follow a clock net back through buffers, inverters and clock gates to its source
# Returns "port <name>" for a port, or what stopped the trace.
array set clock_cache {}
proc clock_source {net} {
  global clock_cache
  set path {}
  set result "no source within 64 stages"
  for {set stage 0} {$stage < 64} {incr stage} {
    set net_name [$net getName]
    if {[info exists clock_cache($net_name)]} {
      set result $clock_cache($net_name)
      break
    }
    lappend path $net_name
    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      set result "net $net_name with [llength $drivers] drivers"
      break
    }
    set driver [lindex $drivers 0]
    if {[string match "port *" $driver]} {
      set result $driver
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set input [$inst findITerm A]
    } elseif {[string match ICG* $master_name]} {
      set input [$inst findITerm CLK]
    } else {
      set result "[$inst getName] ($master_name)"
      break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set result "[$inst getName] ($master_name) with an unconnected input"
      break
    }
    set net [$input getNet]
  }
  foreach net_name $path {
    set clock_cache($net_name) $result
  }
  return $result
}

# Tell a used spare from an unused one
# A spare counts as used once its output drives a load that is not the SI pin of a flop, or drives
# a port. A spare flop that only passes the chain on from its QN to the next SI holds no logic and
# counts as unused.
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

# Collect the tie nets of all clusters
# A used spare may take no input from any of them, its own cluster's or another's.
set tie_nets [dict create]
dict for {prefix members} $clusters {
  set tie_inst [$block findInst ${prefix}_tie]
  if {$tie_inst eq "NULL"} continue
  foreach iterm [$tie_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set tie_nets [[$iterm getNet] getName] $prefix
    }
  }
}

# Check ties, loads, clocks, placement and dont_touch
# A used spare is exempt from the tie and load rules, but every input other than a flop's clock
# must be driven by a port or by a cell output other than a TIELO. A spare TIEHI may drive one,
# since each cluster holds a TIEHI for a constant high.
set flop_count 0
set clocked_count 0
set tied_count 0
set logic_count 0
set used_flops 0
set used_spares [dict create]
set used_names [dict create]
set clock_nets [dict create]
set placed_states {FIRM PLACED LOCKED}
dict for {prefix members} $clusters {

  # Find the tie net from the tie cell
  set tie_inst [$block findInst ${prefix}_tie]
  set tie_net NULL
  if {$tie_inst ne "NULL"} {
    foreach iterm [$tie_inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_net [$iterm getNet]
      }
    }
  }
  if {$tie_net eq "NULL"} {
    fail tie "${prefix} has no tie net: no tie cell ${prefix}_tie, or its output is unconnected"
    set tie_name "no tie net"
  } else {
    set tie_name [$tie_net getName]
    if {![$tie_net isDoNotTouch]} {
      fail dont_touch "tie net $tie_name is not dont_touch"
    }
    if {[llength [$tie_net getBTerms]] > 0} {
      fail tie "tie net $tie_name reaches a port"
    }

    # A net that shares its name with an instance is declared twice in the Verilog netlist, and
    # iverilog rejects it (the scan shift simulation).
    if {[$block findInst $tie_name] ne "NULL"} {
      fail naming "tie net $tie_name has the name of an instance, so the Verilog netlist declares it twice"
    }
  }

  foreach pair $members {
    lassign $pair member inst
    set name [$inst getName]
    set is_flop [[$inst getMaster] isSequential]
    if {[$inst getPlacementStatus] ni $placed_states} {
      fail placement "$name is [$inst getPlacementStatus]"
    }
    if {!$is_flop && ![$inst isDoNotTouch]} {
      fail dont_touch "$name is not dont_touch"
    }
    if {$member eq "tie"} continue
    if {$is_flop} {
      incr flop_count
    }
    set used [spare_used $inst]
    if {$used} {
      dict lappend used_spares [regsub {_[0-9]+$} $member ""] $name
      dict set used_names $name 1
      if {$is_flop} {
        incr used_flops
      }
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin "$name/[$mterm getName]"
      set net [$iterm getNet]

      # Outputs
      if {[$mterm getIoType] ne "INPUT"} {
        if {$used} continue
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          fail load "$pin is loaded: net [$net getName] has [llength [$net getITerms]] pins,\
            [llength [$net getBTerms]] ports"
        }
        continue
      }

      # Flop clocks
      if {$is_flop && [$mterm getName] eq "CLK"} {
        if {$net eq "NULL"} {
          fail clock "$pin is unconnected"
          continue
        }
        set source [clock_source $net]
        if {$source ne "port clk"} {
          fail clock "$pin on [$net getName] traces to $source, not to the port clk"
          continue
        }
        incr clocked_count
        dict incr clock_nets [$net getName]
        continue
      }

      # Inputs of a used spare
      if {$used} {
        if {$net eq "NULL"} {
          fail used "$pin of used spare $name is unconnected"
          continue
        }
        set net_name [$net getName]
        set drivers {}
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers "port [$bterm getName]"
          }
        }
        set tie_driver ""
        foreach driver_iterm [$net getITerms] {
          if {![$driver_iterm isOutputSignal]} continue
          set driver_inst [$driver_iterm getInst]
          lappend drivers [$driver_inst getName]
          if {[[$driver_inst getMaster] getName] eq $spare_plan(tie)} {
            set tie_driver [$driver_inst getName]
          }
        }
        if {[dict exists $tie_nets $net_name]} {
          fail used "$pin of used spare $name is still on tie net $net_name of [dict get $tie_nets $net_name]_tie"
        } elseif {$tie_driver ne ""} {
          fail used "$pin of used spare $name is on $net_name, driven by the tie cell $tie_driver ($spare_plan(tie))"
        } elseif {[llength $drivers] == 0} {
          fail used "$pin of used spare $name is on $net_name, which has no driver"
        } else {
          incr logic_count
        }
        continue
      }

      # Tied inputs
      if {$net eq "NULL"} {
        fail tie "$pin is unconnected"
      } elseif {$net ne $tie_net} {
        fail tie "$pin is on [$net getName], not on the tie net of ${prefix}_tie ($tie_name)"
      } else {
        incr tied_count
      }
    }
  }

  # Tie net: one driver, the cluster's tie cell, and only the cluster's inputs
  if {$tie_net eq "NULL"} continue
  set extra {}
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      if {$inst ne $tie_inst} {
        fail tie "tie net $tie_name is also driven by $pin"
      }
    } elseif {![string match ${prefix}_* [$inst getName]] || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend extra $pin
    }
  }
  if {[llength $extra] > 0} {
    fail tie "pins outside the cluster on tie net $tie_name: [llength $extra], first [join [lrange $extra 0 2] {, }]"
  }
}
say "$tied_count spare inputs on their clusters' tie nets"
set used_count [llength [concat {*}[dict values $used_spares]]]
say "used spares: $used_count, flops among them: $used_flops, inputs driven by logic: $logic_count"
say "$clocked_count of $flop_count spare flops clocked from the port clk, on [dict size $clock_nets] clock nets"

# Centre of each cluster that has a spare left: the mean of its unused cells' centres, in um
# Reach is measured to the spares left, so a cluster that a change has used up no longer counts.
set centres {}
set spent {}
dict for {prefix members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set left 0
  foreach pair $members {
    lassign $pair member inst
    if {[dict exists $used_names [$inst getName]]} continue
    if {$member ne "tie"} {
      incr left
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$left == 0} {
    lappend spent $prefix
    continue
  }
  lappend centres [list $prefix [expr {$sum_x / $count / $units}] [expr {$sum_y / $count / $units}] $count]
}
if {[llength $spent] > 0} {
  say "clusters with no spare left: [join $spent {, }]"
}
if {[llength $centres] == 0} {
  fail reach "no cluster has a spare left"
  finish
}

# Bucket the centres on a grid of the reach
# Every centre within reach of a cell lies in the cell's bucket or one of its eight neighbours;
# a cell with none there is measured against every centre.
array set buckets {}
foreach centre $centres {
  lassign $centre prefix x y
  lappend buckets([expr {int(floor($x / $reach))}],[expr {int(floor($y / $reach))}]) [list $x $y]
}

# Measure standard cells and areas
say "measuring the standard cells against [llength $centres] centres of clusters with spares left"
set start [clock milliseconds]
set farthest -1.0
set farthest_cell ""
set cell_count 0
set cell_area 0.0
set spare_area 0.0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set type [$master getType]
  set master_name [$master getName]
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $master_name]} continue
  set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    dict incr masters $master_name
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* $master_name]} continue
  incr cell_count
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set column [expr {int(floor($x / $reach))}]
  set row [expr {int(floor($y / $reach))}]
  set least 1e12
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [expr {$column + $i}],[expr {$row + $j}]
      if {![info exists buckets($key)]} continue
      foreach point $buckets($key) {
        lassign $point cx cy
        set least [expr {min($least, hypot($cx - $x, $cy - $y))}]
      }
    }
  }
  if {$least > $reach} {
    foreach centre $centres {
      lassign $centre prefix cx cy
      set least [expr {min($least, hypot($cx - $x, $cy - $y))}]
    }
  }
  if {$least > $farthest} {
    set farthest $least
    set farthest_cell [format "%s (%s) at (%.1f, %.1f)" [$inst getName] $master_name $x $y]
  }
}
say "$cell_count standard cells measured in [expr {([clock milliseconds] - $start) / 1000.0}] s"
if {$cell_count == 0} {
  fail reach "no standard cells to measure in $db_path"
} else {
  say [format "farthest standard cell from a cluster centre: %.2f um (reach %.1f um), %s" $farthest $reach $farthest_cell]
  if {$farthest > $reach} {
    fail reach [format "%s is %.2f um from the nearest cluster centre, over the reach of %.1f um" \
      $farthest_cell $farthest $reach]
  }
}

# Report
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
say [format "spare area %.1f um2, %.2f%% of %.1f um2 standard-cell area (taps and spares in, fill and decap out)" \
  $spare_area $share $cell_area]
say "spare flops: $flop_count, $used_flops used"
say "cells by kind"
foreach kind {grid port} {
  say [format "  %-5s %4d clusters %5d cells" $kind [dict get $kind_clusters $kind] [dict get $kind_cells $kind]]
}

# List the used spares by kind and cluster, and the spares left by kind
set in_clusters [dict create]
foreach {entry master_name entry_count} [concat $spare_plan(grid) $spare_plan(port)] {
  dict set in_clusters $entry 0
}
dict for {prefix members} $clusters {
  foreach pair $members {
    set entry [regsub {_[0-9]+$} [lindex $pair 0] ""]
    if {$entry ne "tie"} {
      dict incr in_clusters $entry
    }
  }
}
say "used spares by kind and cluster: $used_count"
dict for {entry count} $in_clusters {
  if {![dict exists $used_spares $entry]} continue
  set by_cluster [dict create]
  foreach name [lsort -dictionary [dict get $used_spares $entry]] {
    regexp {^(spare_[gp][0-9]+)_} $name -> prefix
    dict lappend by_cluster $prefix $name
  }
  dict for {prefix names} $by_cluster {
    say [format "  %-8s %-10s %s" $entry $prefix [join $names {, }]]
  }
}
say "spares left by kind: kind, left, in the clusters"
dict for {entry count} $in_clusters {
  set used_of_kind [expr {[dict exists $used_spares $entry] ? [llength [dict get $used_spares $entry]] : 0}]
  say [format "  %-8s %5d %5d" $entry [expr {$count - $used_of_kind}] $count]
}
say "cells by master"
foreach master_name [lsort [dict keys $masters]] {
  say [format "  %-22s %5d" $master_name [dict get $masters $master_name]]
}
say "clusters with spares left: name, kind, centre x, y (um), unused cells with the tie"
foreach centre [lsort -index 0 -dictionary $centres] {
  lassign $centre prefix x y count
  set kind [expr {[string index $prefix 6] eq "g" ? "grid" : "port"}]
  say [format "  %-10s %-5s %7.1f %7.1f %3d" $prefix $kind $x $y $count]
}
finish
