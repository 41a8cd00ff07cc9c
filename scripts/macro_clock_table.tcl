# Macro clock and slack table

set script [file normalize [info script]]
set macro_count [expr {[info exists ::env(MACRO_COUNT)] ? $::env(MACRO_COUNT) : 19}]
set macro_clock [expr {[info exists ::env(MACRO_CLOCK)] ? $::env(MACRO_CLOCK) : "clk"}]

# Format a time in ps, or a dash where there is none
proc ps_text {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format "%.1f" $value]
}

# Measure one corner and mode
# The driver below starts this part once per corner and mode and names a rows file in MACRO_ROWS.
if {[info exists ::env(MACRO_ROWS)]} {
  source [file join [file dirname $script] read_corner.tcl]
  set rows [open $::env(MACRO_ROWS) w]
  puts $rows [list session $::env(CHECK_DB) $::clock_tree_built $parasitics]

  # Collect register clock pins by instance
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }

  # Find the macros by their block masters
  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock]} continue
      foreach cell [get_cells -quiet -filter "ref_name == [$master getName]" *] {
        lappend macros [list [get_full_name $cell] $cell]
      }
    }
  }
  set macros [lsort -dictionary -index 0 $macros]
  foreach entry $macros {
    lassign $entry name cell
    set master [get_property $cell ref_name]

    # Clock at the macro's clock pin
    set clock_pin ""
    set clocks {}
    set propagated 0
    if {[dict exists $clock_pins $name]} {
      set clock_pin [dict get $clock_pins $name]
      set clocks [lsort [lmap clock [get_property $clock_pin clocks] { get_name $clock }]]
      set propagated [expr {[llength $clocks] && [[lindex [get_property $clock_pin clocks] 0] is_propagated]}]
    } else {
      puts "macro_clock_table: $name has no register clock pin"
    }

    # Take the late arrival of a propagated clock
    # An ideal clock still carries the wire delay of the clock net at the pin, which the checks
    # do not use, so no arrival is given for it.
    set arrival ""
    if {$propagated} {
      set arrival [get_property $clock_pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        puts "macro_clock_table: no clock arrival at [get_full_name $clock_pin] ($arrival)"
        set arrival ""
      }
    }

    # Worst slack into the data inputs and out of the outputs
    # A pin without a constrained path reads as a slack above 1e6 ps and is left out.
    set worst [dict create input_max "" input_min "" output_max "" output_min ""]
    foreach pin [get_pins -of_objects $cell] {
      if {$pin eq $clock_pin} continue
      set direction [get_property $pin direction]
      foreach side {max min} {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        set key ${direction}_$side
        if {![dict exists $worst $key]} continue
        set previous [dict get $worst $key]
        if {$previous eq "" || $slack < $previous} {
          dict set worst $key $slack
        }
      }
    }

    # Worst slack into the enable of the macro's clock gate
    set gate_setup ""
    set gate_hold ""
    if {$clock_pin ne ""} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
        set gate [get_cells -of_objects $driver]
        if {![string match ICG* [get_property $gate ref_name]]} continue
        set enable [get_pins -quiet [get_full_name $gate]/ENA]
        foreach side {max min} variable {gate_setup gate_hold} {
          set slack [get_property $enable slack_$side]
          if {[string is double -strict $slack] && abs($slack) < 1e6} {
            set $variable $slack
          }
        }
      }
    }
    set row [list macro $name $master $mode $corner $clocks $propagated $arrival \
      [dict get $worst input_max] [dict get $worst input_min] [dict get $worst output_max] [dict get $worst output_min] \
      $gate_setup $gate_hold]
    puts $rows $row
    puts [format "macro_clock_table: %-48s %-4s %s clock %s arrival %s setup in %s hold in %s setup out %s hold out %s gate setup %s gate hold %s" \
      $name $mode $corner [expr {[llength $clocks] ? [join $clocks ,] : "none"}] [ps_text $arrival] \
      {*}[lmap key {input_max input_min output_max output_min} { ps_text [dict get $worst $key] }] \
      [ps_text $gate_setup] [ps_text $gate_hold]]
  }
  puts $rows [list complete [llength $macros]]
  close $rows
  exit 0
}

# Drive the four sessions in parallel, one thread each
foreach name {CHECK_DB MACRO_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "macro_clock_table: FAIL $name is not set"
    exit 1
  }
}
set table_file $::env(MACRO_TABLE)
set work_dir [file rootname $table_file]_runs
file mkdir $work_dir
set runs {}
foreach mode {func shift} {
  foreach corner {ss ff} {
    set ::env(TIMING_MODE) $mode
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_THREADS) 1
    set ::env(MACRO_ROWS) $work_dir/$mode.$corner.rows
    file delete $::env(MACRO_ROWS)
    set log $work_dir/$mode.$corner.log
    puts "macro_clock_table: starting $mode $corner, log $log"
    set channel [open [list | [info nameofexecutable] -no_init -no_splash -exit -log $log $script > /dev/null 2>@1] w]
    lappend runs [list $mode $corner $channel $::env(MACRO_ROWS) $log]
  }
}
unset ::env(MACRO_ROWS)

# Collect the rows
set failures 0
set table {}
foreach run $runs {
  lassign $run mode corner channel rows_file log
  if {[catch {close $channel} message]} {
    puts "macro_clock_table: FAIL the $mode $corner session stopped: [string trim $message] (see $log)"
    incr failures
    continue
  }
  set complete 0
  set count 0
  set handle [open $rows_file]
  while {[gets $handle line] >= 0} {
    switch -- [lindex $line 0] {
      session { lassign [lrange $line 1 end] database tree_built parasitics($corner) }
      macro { lappend table [lrange $line 1 end]; incr count }
      complete { set complete [expr {[lindex $line 1] == $count}] }
      default {
        puts "macro_clock_table: FAIL unknown line in $rows_file: $line"
        incr failures
      }
    }
  }
  close $handle
  if {!$complete} {
    puts "macro_clock_table: FAIL the $mode $corner session did not finish its rows (see $log)"
    incr failures
  }
  if {$count != $macro_count} {
    puts "macro_clock_table: FAIL $count macros in $mode $corner, $macro_count expected"
    incr failures
  }
}
if {![llength $table]} {
  puts "macro_clock_table: FAIL no rows"
  exit 1
}

# Print every row, then judge
set table [lsort -dictionary -index 0 [lsort -index 2 [lsort -index 3 -decreasing $table]]]
set header {macro master mode corner clock {arrival (ps)} {setup in (ps)} {hold in (ps)} {setup out (ps)} {hold out (ps)} {gate setup (ps)} {gate hold (ps)}}
set lines {}
foreach row $table {
  lassign $row name master mode corner clocks propagated arrival setup_in hold_in setup_out hold_out gate_setup gate_hold
  set clock_text [expr {[llength $clocks] ? [join $clocks ,] : "none"}]
  set arrival_text [expr {$propagated || ![llength $clocks] ? [ps_text $arrival] : "ideal"}]
  lappend lines [list $name $master $mode $corner $clock_text $arrival_text \
    {*}[lmap value [list $setup_in $hold_in $setup_out $hold_out $gate_setup $gate_hold] { ps_text $value }]]
  set problems {}
  if {![llength $clocks]} {
    lappend problems "clock pin unclocked"
  } elseif {$clocks ne [list $macro_clock]} {
    lappend problems "clocked by [join $clocks ,], not $macro_clock"
  } elseif {$propagated && $arrival eq ""} {
    lappend problems "no clock arrival"
  }
  foreach {label value} [list "setup in" $setup_in "hold in" $hold_in "setup out" $setup_out "hold out" $hold_out \
    "gate setup" $gate_setup "gate hold" $gate_hold] {
    if {$value eq ""} {
      lappend problems "no constrained path for $label"
    } elseif {$value < 0} {
      lappend problems "negative $label slack"
    }
  }
  puts [format "macro_clock_table: %-48s %-5s %-2s %-5s %8s %8s %8s %8s %8s %8s %8s  %s" $name $mode $corner $clock_text \
    {*}[lrange [lindex $lines end] 5 end] [expr {[llength $problems] ? "FAIL [join $problems {, }]" : "ok"}]]
  incr failures [llength $problems]
}

# Write the reStructuredText table
set widths [lmap column $header { string length $column }]
foreach line $lines {
  set widths [lmap width $widths cell $line { expr {max($width, [string length $cell])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
set handle [open $table_file w]
set sources [lmap corner [lsort -decreasing [array names parasitics]] { string cat "$parasitics($corner) at [string toupper $corner]" }]
set origin ""
if {[info exists ::env(MACRO_TABLE_RUN)] && $::env(MACRO_TABLE_RUN) ne ""} {
  set origin " Run $::env(MACRO_TABLE_RUN), commit [exec git rev-parse --short HEAD]."
}
puts $handle "This table is written by ``scripts/macro_clock_table.tcl``. Measured on ``$database`` with [expr {$tree_built ? {the clock tree} : {ideal clocks, before the clock tree}}], parasitics [join $sources {, }].$origin\n"
puts $handle $rule
puts $handle [string trimright [join [lmap width $widths cell $header { format "%-*s" $width $cell }] "  "]]
puts $handle $rule
foreach line $lines {
  puts $handle [string trimright [join [lmap width $widths cell $line { format "%-*s" $width $cell }] "  "]]
}
puts $handle $rule
close $handle
puts "macro_clock_table: [llength $lines] rows written to $table_file"

if {$failures} {
  puts "macro_clock_table: FAIL $failures problems"
  exit 1
}
puts "macro_clock_table: PASS"
