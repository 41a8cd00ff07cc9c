# radar_detector setup repair by threshold-voltage swap on the routed database
#
# Reads SWAP_INPUT and its extraction SWAP_SPEF, and writes SWAP_OUTPUT. Every combinational cell
# on a setup path of mode func that lies below SWAP_SETUP_MARGIN at any corner is swapped from
# LVT or RVT to SLVT. The flavours share their footprint and pins, so no wire moves and the SPEF
# stays true of the wires. A swap is undone when a hold path through the cell then lies below
# ECO_HOLD_MARGIN at any corner. The clock tree, flip-flops and spare cells are left as they are.
# The ECO's rounds route every net again, so their own repair cannot see the route that they make;
# this stage mends what the last route leaves (run 017: -0.2 ps at SS after the shift round).

set ::flow_corners {ss SS tt TT ff FF}
source flow/platform.tcl
read_db $::env(SWAP_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_parasitics
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(SWAP_SPEF)
}
set block [ord::get_db_block]
set setup_margin $::env(SWAP_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Worst setup and hold at each corner, in ps
proc swap_state {} {
  set found {}
  foreach corner {ss tt ff} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      lappend found [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    }
  }
  return $found
}

# Least hold slack through an instance's output pins over the corners, in ps
proc hold_through {inst_name} {
  set least 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    foreach corner {ss tt ff} {
      foreach path [find_timing_paths -path_delay min -through $pin -scenes $corner] {
        set least [expr {min($least, [get_property $path slack])}]
      }
    }
  }
  return $least
}

set before [swap_state]
puts "Swap: before (ss setup, ss hold, tt setup, tt hold, ff setup, ff hold): $before"

set swapped 0
set undone 0
set tried {}
for {set round 1} {$round <= 4} {incr round} {
  set candidates {}
  foreach corner {ss tt ff} {
    foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 200 \
                    -endpoint_path_count 1 -slack_max $setup_margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_property $pin is_port} is_port] == 0 && $is_port} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $tried $name] || [lsearch -exact $candidates $name] >= 0} continue
        lappend candidates $name
      }
    }
  }
  set changed 0
  foreach name $candidates {
    dict set tried $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    if {[$master isSequential]} continue
    set master_name [$master getName]
    if {![regexp {_ASAP7_75t_(L|R)$} $master_name]} continue
    set clock_net 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_net 1 }
    }
    if {$clock_net} continue
    set fast [[ord::get_db] findMaster [regsub {_(L|R)$} $master_name _SL]]
    if {$fast eq "NULL"} continue
    set hold_before [hold_through $name]
    $inst swapMaster $fast
    set hold_after [hold_through $name]
    if {$hold_after < $hold_margin} {
      $inst swapMaster $master
      incr undone
      puts [format "Swap: %s kept in %s, hold through it %.1f ps before and %.1f ps after" $name $master_name $hold_before $hold_after]
      continue
    }
    incr swapped
    incr changed
    puts "Swap: $name $master_name -> [$fast getName]"
  }
  set now [swap_state]
  puts "Swap: round $round, $changed cells swapped: $now"
  lassign $now ss_setup ss_hold tt_setup tt_hold ff_setup ff_hold
  if {min($ss_setup, $tt_setup, $ff_setup) >= $setup_margin || $changed == 0} break
}

puts "Swap: $swapped cells swapped to SLVT, $undone swaps undone for hold"
puts "Swap: after (ss setup, ss hold, tt setup, tt hold, ff setup, ff hold): [swap_state]"
write_db $::env(SWAP_OUTPUT)
