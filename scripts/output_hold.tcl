# Earliest change of each output against its clock, mode func, one corner a session
# The SDC gives every output a minimum output delay of 0 from the register nearest the mean clock
# arrival (-reference_pin), so an output's hold slack plus the clock's hold uncertainty is the time
# from that register's clock edge to the output's earliest change. The integration notes give the
# least of these as the block's output hold figure.
# Settings: those of scripts/read_corner.tcl, and OUTPUT_HOLD_COUNT (the rows to list, default 10).

set here [file dirname [file normalize [info script]]]
source $here/read_corner.tcl

set count [expr {[info exists ::env(OUTPUT_HOLD_COUNT)] ? $::env(OUTPUT_HOLD_COUNT) : 10}]
set rows {}
foreach port [get_ports -quiet * -filter "direction == output"] {
  set name [get_full_name $port]
  set paths [find_timing_paths -path_delay min -to $port -group_path_count 1]
  if {[llength $paths] == 0} {
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set clock [get_property $path endpoint_clock]
  if {[catch {get_name $clock} clock_name] == 0} {
    set clock $clock_name
  }
  lappend rows [list $name $clock $slack]
}
if {[llength $rows] == 0} {
  puts "output_hold: FAIL no timed path ends at an output"
  exit 1
}

set rows [lsort -real -index 2 $rows]
puts "output_hold: [llength $rows] outputs timed for hold, mode $mode, corner $corner"
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  lassign $row name clock slack
  puts [format "output_hold: %-20s %-8s hold slack %7.1f ps" $name $clock $slack]
}
