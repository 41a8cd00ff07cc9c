# Timing of the metal change at one corner and mode

source scripts/read_corner.tcl
set report_file $::env(REPORT_FILE)
set report [open $report_file w]
proc say {line} {
  puts "Timing: $line"
  puts $::report $line
}

# Summarize setup and hold
set corner $::env(CHECK_CORNER)
set mode $::env(TIMING_MODE)
foreach check {max min} {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
  say [format "%s %s %s worst slack %.1f ps" $mode $corner $name $slack]
}

# Report the worst endpoints of the patch and their neighbours
# The read data's D pins, the mask flops, the report queue and the flops behind the mask flops on
# their chains are the endpoints that the patch joins.
set endpoints {}
foreach pattern {u_reg_bank.core_read_data* u_report.* spare_*_flop_*} {
  foreach inst [get_cells -quiet $pattern] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==input"] {
      set pin_name [get_property $pin lib_pin_name]
      if {$pin_name in {D SI}} {
        lappend endpoints $pin
      }
    }
  }
}
foreach net [get_nets -quiet eco_mask_mask_n*] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend endpoints $pin
    }
  }
}
foreach check {max min} {
  set rows {}
  foreach pin $endpoints {
    set slack [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "INF" || $slack > 1e20} continue
    lappend rows [list $slack [get_full_name $pin]]
  }
  set rows [lsort -real -index 0 $rows]
  say "$mode $corner [expr {$check eq "max" ? "setup" : "hold"}]: worst patch endpoints"
  foreach row [lrange $rows 0 19] {
    say [format "  %8.1f  %s" {*}$row]
  }
}

# Show the worst path of each check through the patch in full
set patch_nets [get_nets -quiet eco_mask_*]
foreach check [expr {[llength $patch_nets] ? {max min} : {}}] {
  puts $report ""
  with_output_to_variable path {
    report_checks -path_delay $check -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} \
      -digits 1 -through $patch_nets
  }
  puts $report $path
}
close $report

# List the worst endpoints of each clock group
report_checks -path_delay max -group_path_count 20 -format end >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file
