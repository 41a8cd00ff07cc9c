# Core clock skew and insertion delay

set skew_limit [expr {[info exists ::env(CLOCK_SKEW_MAX)] ? $::env(CLOCK_SKEW_MAX) : 80.0}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_MAX)] ? $::env(CLOCK_INSERTION_MAX) : 350.0}]

# Time clk in the func mode at SS
set ::env(CHECK_CORNER) ss
set ::env(TIMING_MODE) func
source [file join [file dirname [info script]] read_corner.tcl]

# Propagate every clock, also where there is no tree yet
set_propagated_clock [all_clocks]
puts "clock_skew: clocks propagated, parasitics $parasitics"

# Split the clk sinks into flops and macros
# Clock gates are no sinks of the tree. Flops named DFFL or SDFL take the falling edge.
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set flops {}
set macros {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell_name [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell_name]} continue
  set edge [expr {[regexp {^S?DFFL} $cell_name] ? "fall" : "rise"}]
  set latency [get_property $pin arrival_max_$edge]
  if {![string is double -strict $latency] || abs($latency) > 1e6} {
    puts "clock_skew: FAIL no clk arrival at [get_full_name $pin] ($latency)"
    exit 1
  }
  if {$cell_name in $macro_masters} {
    lappend macros [list $latency [get_full_name $pin]]
  } else {
    lappend flops [list $latency [get_full_name $pin]]
  }
}
if {[llength $flops] == 0} {
  puts "clock_skew: FAIL clk reaches no flip-flop"
  exit 1
}

# Report the late latency of the active edge
# Skew is taken between late arrivals, with the SDC's derates on every cell and net.
set flops [lsort -real -index 0 $flops]
lassign [lindex $flops 0] earliest earliest_pin
lassign [lindex $flops end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "clock_skew: %d flops on clk, latency %.1f to %.1f ps" [llength $flops] $earliest $latest]
puts [format "clock_skew:   earliest %s" $earliest_pin]
puts [format "clock_skew:   latest   %s" $latest_pin]
if {[llength $macros]} {
  set macros [lsort -real -index 0 $macros]
  puts [format "clock_skew: %d macros on clk, latency %.1f to %.1f ps (not in the skew)" \
    [llength $macros] [lindex $macros 0 0] [lindex $macros end 0]]
  foreach entry $macros {
    puts [format "clock_skew:   %8.1f ps  %s" {*}$entry]
  }
} else {
  puts "clock_skew: no macro on clk"
}

# Check the limits
set failures 0
set ok [expr {$skew <= $skew_limit}]
puts [format "clock_skew: skew %.1f ps (at most %.0f ps) %s" $skew $skew_limit [expr {$ok ? "ok" : "FAIL"}]]
incr failures [expr {!$ok}]
set ok [expr {$latest <= $insertion_limit}]
puts [format "clock_skew: insertion delay %.1f ps (at most %.0f ps) %s" $latest $insertion_limit [expr {$ok ? "ok" : "FAIL"}]]
incr failures [expr {!$ok}]
if {!$::clock_tree_built} {
  puts "clock_skew: FAIL clk has no clock tree in $::env(CHECK_DB)"
  incr failures
}
if {$failures} {
  puts "clock_skew: FAIL"
  exit 1
}
puts "clock_skew: PASS"
