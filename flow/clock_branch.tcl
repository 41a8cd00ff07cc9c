# Scheduled macro clock branch

# Pin of an instance, for STA
proc sta_pin {inst_name pin_name} {
  set pin [sta::find_pin "$inst_name/$pin_name"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $inst_name/$pin_name"
  }
  return $pin
}

# Latest rising clock arrival at a pin at the slow corner, in seconds
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ ss \S+ \S+ \^ \(clock prop\)} [$path tag]]} continue
    set arrival [$path arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

proc is_flop {inst} {
  return [regexp {^(SDFH|DFFH|DFFL|ASYNC_DFF|DFFASRHQN)} [[$inst getMaster] getName]]
}

# Flip-flops within a few cells of a macro's pins, forward or backward
proc nearby_flops {macro direction depth} {
  set found {}
  set visited {}
  set frontier {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && $direction eq "in" || [$iterm isOutputSignal] && $direction eq "out"} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend frontier $net
      }
    }
  }
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
        if {$direction eq "in" && ![$iterm isOutputSignal]} continue
        if {$direction eq "out" && ![$iterm isInputSignal]} continue
        set name [$inst getName]
        if {[dict exists $visited $name]} continue
        dict set visited $name 1
        if {[is_flop $inst]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
          if {$direction eq "in" && [$other isInputSignal] || $direction eq "out" && [$other isOutputSignal]} {
            lappend next $other_net
          }
        }
      }
      if {[dict size $visited] > 4000} break
    }
    set frontier [lsort -unique $next]
  }
  return $found
}

# True where a net is reached from the clock port through buffers alone
# Nets behind a clock gate or the scan clock mux must never clock a macro.
proc on_clock_trunk {net port_name} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

# Move the clock input of every macro's clock gate off the clock net onto a parked net
# Each macro is clocked through a gate of its own, which is sized up to drive the macro pin.
proc park_macro_clocks {clock_net_name gate_cell} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $gate_cell]
  set macros {}
  set ::macro_gates {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gated_net [[$inst findITerm clk] getNet]
    set driver [$gated_net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName] is not clocked through a clock gate"
    }
    set gate [$driver getInst]
    set iterm [$gate findITerm CLK]
    if {[[$iterm getNet] getName] ne $clock_net_name} {
      error "the clock gate [$gate getName] of [$inst getName] is not clocked by $clock_net_name"
    }
    $gate swapMaster $gate_master
    $gated_net setSigType CLOCK
    $iterm disconnect
    set parked [odb::dbNet_create $block "[$inst getName]_clock"]
    $parked setSigType CLOCK
    $iterm connect $parked
    dict set ::macro_gates [$inst getName] $gate
    lassign [[$inst findITerm clk] getAvgXY] ok pin_x pin_y
    lassign [$iterm getAvgXY] ok gate_x gate_y
    set units [$block getDbUnitsPerMicron]
    puts [format "Clock branch: %s gated by %s, %.0f um from its clock pin" [$inst getName] [$gate getName] \
      [expr {(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / double($units)}]]
    lappend macros $inst
  }
  puts "Clock branch: [llength $macros] macro clock gates parked"
  return $macros
}

# Mean clock arrival over a list of flops at the slow corner
proc mean_flop_arrival {flops} {
  set total 0.0
  set count 0
  foreach flop $flops {
    set arrival [clock_arrival [sta_pin [$flop getName] CLK]]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

# Tree nets of the ungated clk trunk, each with its arrival and its driver's place
proc clock_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {![on_clock_trunk [$output getNet] clk]} continue
    set arrival [clock_arrival [sta_pin [$inst getName] Y]]
    if {$arrival eq ""} continue
    lassign [$inst getLocation] x y
    lappend taps [list [$output getNet] $arrival $x $y]
  }
  puts "Clock branch: [llength $taps] tree nets to choose from"
  set ::macro_taps $taps
  return $taps
}

# Lead of one macro, from the pattern list in MACRO_CLOCK_LEADS (ps), else the default
proc macro_lead {name default} {
  if {[info exists ::env(MACRO_CLOCK_LEADS)]} {
    foreach {pattern lead} $::env(MACRO_CLOCK_LEADS) {
      if {[string match $pattern $name]} {
        return [expr {$lead * 1e-12}]
      }
    }
  }
  return $default
}

# Feed each parked macro clock gate from the tree net that best meets its target arrival
# The target is the mean arrival at the flops that feed and read the macro, less the lead.
# The branch buffer stands beside the tap's driver and drives the wire to the gate, so the tap
# sees a short stub. A tap within reach is preferred, to keep the wire short.
proc hang_macro_clocks {macros lead buffer_master} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  # Branch buffer and clock gate together
  set branch_delay 90e-12
  set reach 150.0
  sta::worst_slack_cmd max
  set distance_cost 0.2e-12

  set ::macro_branches {}
  set ::macro_taps {}

  set taps [clock_taps]

  set all_flops {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![string match *_sync.* [$inst getName]]} {
      lappend all_flops $inst
    }
  }
  set design_mean [mean_flop_arrival [lrange $all_flops 0 2000]]

  foreach macro $macros {
    set name [$macro getName]
    set neighbours [concat [nearby_flops $macro in 4] [nearby_flops $macro out 6]]
    set mean [mean_flop_arrival $neighbours]
    if {$mean eq ""} {
      set mean $design_mean
    }
    set macro_lead [macro_lead $name $lead]
    set target [expr {$mean - $macro_lead}]
    set pin [[dict get $::macro_gates $name] findITerm CLK]
    lassign [$pin getAvgXY] ok pin_x pin_y

    # Pick the tree net
    set best ""
    foreach tap $taps {
      lassign $tap net arrival x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
      set cost [expr {abs($arrival + $branch_delay - $target) + $distance_cost * $distance}]
      if {$distance > $reach} {
        set cost [expr {$cost + 1e-9}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $arrival $distance]
      }
    }
    lassign $best cost net arrival distance

    # Place the branch buffer beside the tap's driver
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set buffer [odb::dbInst_create $block $master "${name}_clock_buffer"]
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [$pin getNet]
    lappend ::macro_branches [list $name clk $buffer $target $pin_x $pin_y]
    puts [format "Clock branch: %s from %s, %d flops at %.1f ps, target %.1f ps, tap %.1f ps, %.0f um" \
      $name [$net getName] [llength $neighbours] [expr {$mean * 1e12}] [expr {$target * 1e12}] \
      [expr {$arrival * 1e12}] $distance]
  }
}

# Print each macro's clock arrival at the slow corner
proc report_macro_clocks {} {
  sta::worst_slack_cmd max
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set arrival [clock_arrival [sta_pin [$inst getName] clk]]
    puts [format "Macro clock: %s %.1f ps" [$inst getName] [expr {$arrival eq "" ? -1 : $arrival * 1e12}]]
  }
}

# Move each branch buffer to the tree net that corrects its measured miss
# The first choice cannot see the branch wire, so the measured miss is taken off the tap's arrival.
proc correct_macro_clocks {rounds tolerance} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set reach 150.0
  set distance_cost 0.2e-12
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moved 0
    foreach branch $::macro_branches {
      lassign $branch name pin_name buffer target pin_x pin_y
      set arrival [clock_arrival [sta_pin $name $pin_name]]
      set input [$buffer findITerm A]
      set current [$input getNet]
      set miss [expr {$arrival - $target}]
      if {abs($miss) <= $tolerance} continue

      # Find the tap whose arrival is off the current one by the miss
      set current_arrival ""
      foreach tap $::macro_taps {
        if {[lindex $tap 0] eq $current} {
          set current_arrival [lindex $tap 1]
        }
      }
      set wanted [expr {$current_arrival - $miss}]
      set best ""
      foreach tap $::macro_taps {
        lassign $tap net tap_arrival x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
        set cost [expr {abs($tap_arrival - $wanted) + $distance_cost * $distance}]
        if {$distance > $reach} {
          set cost [expr {$cost + 1e-9}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $net]
        }
      }
      set net [lindex $best 1]
      if {$net eq $current} continue
      $input disconnect
      $input connect $net
      lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
      $buffer setLocation $driver_x $driver_y
      incr moved
      puts [format "Clock branch: round %d %s missed by %.1f ps, moved to %s" $round $name \
        [expr {$miss * 1e12}] [$net getName]]
    }
    if {$moved == 0} break
  }
}

# Move the scan clock mux's clk input off the clock net
# The tree builder balances that input against the register-port tree behind the mux, with a
# string of delay buffers that clocks the register port late in mode shift. It is hung on the
# finished tree instead.
proc park_mux_clock {inst_name pin_name clock_net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $clock_net_name} {
    error "$inst_name/$pin_name is not on $clock_net_name"
  }
  $iterm disconnect
  set parked [odb::dbNet_create $block "${inst_name}_scan_clock"]
  $parked setSigType CLOCK
  $iterm connect $parked
  puts "Clock branch: $inst_name/$pin_name parked"
}

# Flip-flops behind a clock net, through buffers, inverters and clock gates
proc flops_behind {net} {
  set found {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[is_flop $inst]} {
          lappend found $inst
          continue
        }
        if {![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} continue
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Feed the parked mux input from the tree net that lines its flops up with the rest in shift
# The register-port flops sit behind the mux's functional input in mode func, so the delay from
# that input to them stands for the delay from the scan input. The target at the scan input is
# the mean arrival at the other flops, less that delay.
proc hang_mux_clock {inst_name scan_pin functional_pin output_pin buffer_master} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  set buffer_delay 55e-12
  set reach 150.0
  set distance_cost 0.2e-12
  sta::worst_slack_cmd max

  set inst [$block findInst $inst_name]
  set behind_flops [flops_behind [[$inst findITerm $output_pin] getNet]]
  set behind_names {}
  foreach flop $behind_flops {
    dict set behind_names [$flop getName] 1
  }
  set others {}
  foreach flop [$block getInsts] {
    if {[is_flop $flop] && ![dict exists $behind_names [$flop getName]] && ![string match *_sync.* [$flop getName]]} {
      lappend others $flop
    }
  }
  set mean_behind [mean_flop_arrival $behind_flops]
  set mean_others [mean_flop_arrival [lrange $others 0 3000]]
  set at_functional [clock_arrival [sta_pin $inst_name $functional_pin]]
  set target [expr {$mean_others - ($mean_behind - $at_functional)}]

  set pin [$inst findITerm $scan_pin]
  lassign [$pin getAvgXY] ok pin_x pin_y
  set best ""
  foreach tap [clock_taps] {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
    set cost [expr {abs($arrival + $buffer_delay - $target) + $distance_cost * $distance}]
    if {$distance > $reach} {
      set cost [expr {$cost + 1e-9}]
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $distance]
    }
  }
  lassign $best cost net arrival distance
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set buffer [odb::dbInst_create $block $master "${inst_name}_scan_clock_buffer"]
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [$pin getNet]
  lappend ::macro_branches [list $inst_name $scan_pin $buffer $target $pin_x $pin_y]
  puts [format "Clock branch: %s/%s from %s, %d flops behind at %.1f ps from %.1f ps, others at %.1f ps, target %.1f ps, tap %.1f ps, %.0f um" \
    $inst_name $scan_pin [$net getName] [llength $behind_flops] [expr {$mean_behind * 1e12}] \
    [expr {$at_functional * 1e12}] [expr {$mean_others * 1e12}] [expr {$target * 1e12}] \
    [expr {$arrival * 1e12}] $distance]
}
