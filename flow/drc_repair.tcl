# radar_detector: route again the nets of the sign-off routing check's last markers
#
# The router ends with no marker of its own, but the sign-off routing check can still find one
# (run 010: a Corner_Spacing marker on M4 between _023546_ and net2306 at (334.521, 81.012) um).
# This stage unroutes the nets that DRC_REPAIR_NETS names, keeps their guides, routes them again
# around the finished wiring, and checks the rules over their area with the router's checker.
# The flow repeats exactly at its thread count, so the names hold for every rebuild of the same
# commit; a name that the database does not have stops the stage. Routing a few nets around the
# finished wiring can stop with DRT-1231 on a pin of a net that was not unrouted (run 010:
# u_array.u_threshold.drain_batch_q[12]/SE, as in run 008's ECO): the pin is then named too.

source flow/platform.tcl
read_db $::env(DRC_REPAIR_INPUT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Unroute the named nets and note the area of their guides
# An entry with a slash is a pin, and stands for its net: a pin that the router finds without an
# access point around the finished wiring (DRT-1231) gets its net routed again too.
# The entries are split at white space, so that the backslashes of escaped names stay.
set names {}
foreach entry [regexp -all -inline {\S+} $::env(DRC_REPAIR_NETS)] {
  if {[string first / $entry] >= 0} {
    set split [string last / $entry]
    set inst [$block findInst [string range $entry 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "DRC repair: the database has no instance for the pin $entry"
    }
    set iterm [$inst findITerm [string range $entry [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRC repair: the pin $entry is not on a net"
    }
    lappend names [[$iterm getNet] getName]
  } else {
    lappend names $entry
  }
}
if {[llength $names] == 0} {
  puts "DRC repair: no net named, database passed through"
  file copy -force $::env(DRC_REPAIR_INPUT) $::env(DRC_REPAIR_OUTPUT)
  exit
}
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "DRC repair: the database has no net $name"
  }
  if {[llength [$net getGuides]] == 0} {
    error "DRC repair: net $name has no guides"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "DRC repair: net $name has no wire"
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  odb::dbWire_destroy $wire
  puts "DRC repair: net $name unrouted"
}

# Route them again along their guides
detailed_route -output_drc $::env(FLOW_REPORTS)/5_4_drc_repair_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

# Check the rules over the repaired nets' area, 2 um around it
# Markers on other nets at the box's edge can come from the cut; a marker on a repaired net fails.
set margin [expr {2 * $units}]
set area [list [expr {int($x0) - $margin}] [expr {int($y0) - $margin}] [expr {int($x1) + $margin}] [expr {int($y1) + $margin}]]
set report $::env(FLOW_REPORTS)/5_4_drc_repair_check.rpt
drt::check_drc -box $area -output_file $report -marker_name drc_repair
set failed {}
set handle [open $report]
foreach line [split [read $handle] "\n"] {
  if {[regexp {srcs:(.*)$} $line -> sources]} {
    foreach name $names {
      if {[string first "net:$name " "$sources "] >= 0} {
        lappend failed $name
      }
    }
  }
}
close $handle
set category [$block findMarkerCategory drc_repair]
set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts [format "DRC repair: %d markers in (%.3f %.3f) to (%.3f %.3f) um, %d on the repaired nets" $count \
  [expr {[lindex $area 0] / double($units)}] [expr {[lindex $area 1] / double($units)}] \
  [expr {[lindex $area 2] / double($units)}] [expr {[lindex $area 3] / double($units)}] [llength $failed]]
if {[llength $failed]} {
  error "DRC repair: markers remain on [lsort -unique $failed]"
}
if {$category ne "NULL" && [info commands odb::dbMarkerCategory_destroy] ne ""} {
  odb::dbMarkerCategory_destroy $category
}

# Save
check_antennas -report_file $::env(FLOW_REPORTS)/5_4_drc_repair_antennas.rpt
write_db $::env(DRC_REPAIR_OUTPUT)
