# radar_detector timing at the slow and the fast corner

source flow/platform.tcl
set stage $::env(REPORT_STAGE)
set database [dict get {3_place 3_2_detail_place 4_cts 4_cts 6_final final} $stage]
read_db $::env(FLOW_BUILD)/$database.odb
set mode $::env(TIMING_MODE)

# Propagate the clocks once the tree is built
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

# Read the routed design's extraction, estimate the others
# The extraction is written by flow/extract.tcl in a session of its own. Extracting in this
# session read 176 ps more setup slack and 30 to 50 ps less hold slack than the SPEF did on run
# 005's routed database, where the SPEF agreed with the sign-off run.
if {$stage eq "6_final"} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(FLOW_BUILD)/final.spef
  }
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
set clocks [expr {$stage eq "3_place" ? "ideal clocks" : "propagated clocks"}]
set report_file $::env(FLOW_REPORTS)/${stage}_timing_$mode.rpt

# Summarize slack by corner
set summary [open $report_file w]
puts $summary "radar_detector timing at $stage, mode $mode ($clocks, $parasitics)\n"
puts $summary [format "%-6s %-6s %12s %14s" corner check "WNS (ps)" "TNS (ps)"]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $summary [format "%-6s %-6s %12.1f %14.1f" $corner $check [expr {min($worst, 0.0)}] $total]
    puts [format "Timing: $stage %s %s %s WNS %.1f ps TNS %.1f ps" $mode $corner $check [expr {min($worst, 0.0)}] $total]
  }
}
close $summary

# Append the worst paths
report_checks -path_delay max -scenes ss -group_path_count 20 -format end >> $report_file
report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -scenes ss -fields {fanout capacitance slew} -digits 1 >> $report_file
report_checks -path_delay min -scenes ff -fields {fanout capacitance slew} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

report_clock_skew >> $report_file
