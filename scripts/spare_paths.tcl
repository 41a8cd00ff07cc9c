# Worst setup paths against the spare cells, mode func, one corner a session
# A report for the run records, not a check: for each of the worst setup endpoints it gives the
# slack, the number of cells on the path, and the spare cell nearest to any cell of the path with
# its distance (cell centres, um), so that a record can show whether the spares stand in the way
# of the critical paths.
# Settings: those of scripts/read_corner.tcl, and SPARE_PATHS_COUNT (endpoints, default 20).

set here [file dirname [file normalize [info script]]]
source $here/read_corner.tcl

set count [expr {[info exists ::env(SPARE_PATHS_COUNT)] ? $::env(SPARE_PATHS_COUNT) : 20}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Centres of the spare cells
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend spares [list [$inst getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
if {[llength $spares] == 0} {
  puts "spare_paths: FAIL the database holds no cell named spare_*"
  exit 1
}

# The worst endpoints of every path group together, worst first
set found {}
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
  lappend found [list [get_property $path slack] $path]
}
if {[llength $found] < $count} {
  puts "spare_paths: FAIL [llength $found] setup paths found, $count asked for"
  exit 1
}
set paths {}
foreach entry [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {
  lappend paths [lindex $entry 1]
}
puts "spare_paths: [llength $spares] spare cells, worst $count setup endpoints, mode $mode, corner $corner"
puts [format "spare_paths: %-62s %8s %5s  %-28s %8s" endpoint "slack" cells "nearest spare" "um"]
set least ""
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {get_property $pin is_port} is_port] == 0 && $is_port} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0} {
    puts "spare_paths: FAIL no cell found on the path to $endpoint"
    exit 1
  }
  set best ""
  set best_distance 1e9
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach spare $spares {
      lassign $spare name sx sy
      set distance [expr {hypot($sx - $x, $sy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $name
      }
    }
  }
  if {$least eq "" || $best_distance < $least} {
    set least $best_distance
  }
  puts [format "spare_paths: %-62s %8.1f %5d  %-28s %8.2f" $endpoint $slack [llength $insts] $best $best_distance]
}
puts [format "spare_paths: least distance from a cell of these paths to a spare cell: %.2f um" $least]
