# radar_detector constraint and layout checks after global placement

source flow/platform.tcl
read_db $::env(FLOW_BUILD)/3_1_global_place.odb
set mode $::env(TIMING_MODE)
set failures 0

# Read the mode's constraints
# Any STA warning while reading (a name that matches nothing) fails the run; the caller
# searches this session's log for them.
puts "Checks: reading the $mode constraints"
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
puts "Checks: constraints read"
set_parasitics
estimate_parasitics -placement

# Check for unconstrained endpoints, missing delays, unclocked registers and loops
set setup_file $::env(FLOW_REPORTS)/flow_ci_check_setup_$mode.rpt
check_setup -verbose > $setup_file
set setup_report [string trim [read [set handle [open $setup_file]]]][close $handle]
if {$setup_report ne ""} {
  puts "Checks: FAIL check_setup in $mode\n$setup_report"
  incr failures
} else {
  puts "Checks: ok    check_setup clean in $mode"
}
set unconstrained_file $::env(FLOW_REPORTS)/flow_ci_unconstrained_$mode.rpt
report_checks -unconstrained -format end -group_path_count 1000 > $unconstrained_file
set handle [open $unconstrained_file]
set unconstrained [regexp -all -line {\(unconstrained\)|^\S+.*\s+unconstrained} [read $handle]]
close $handle
if {$unconstrained} {
  puts "Checks: FAIL $unconstrained unconstrained paths in $mode ($unconstrained_file)"
  incr failures
} else {
  puts "Checks: ok    no unconstrained path in $mode"
}

# Check macros: fixed, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_errors 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}
      || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    puts "Checks: FAIL macro [$inst getName] not fixed inside the core"
    incr macro_errors
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Checks: FAIL macro [$inst getName] overlaps [$other getName]"
      incr macro_errors
    }
  }
}
if {$macro_errors || [llength $macros] == 0} {
  incr failures
} else {
  puts "Checks: ok    [llength $macros] macros fixed, inside the core, apart"
}

# Check the supply connections
# Cells are not on their rows before legalization, so the grid is checked on its own here
# (-floorplanning) and with every cell after detailed placement.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "Checks: FAIL check_power_grid $net: $message"
    incr failures
  } else {
    puts "Checks: ok    check_power_grid $net"
  }
}

if {$failures} {
  puts "Checks: $failures failed in $mode"
  exit 1
}
puts "Checks: all passed in $mode"
