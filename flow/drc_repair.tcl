# radar_detector routing rule repair

source flow/platform.tcl
read_db $::env(DRC_REPAIR_INPUT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set grid [$block getGCellGrid]
set report_prefix $::env(FLOW_REPORTS)/5_4_drc_repair

# Note the routing grid
# The checks set grids of their own. The router needs the global router's grid back, because the
# guides follow it.
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
foreach lines [list $grid_x $grid_y] {
  set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
  for {set at 1} {$at < [llength $lines]} {incr at} {
    if {[lindex $lines $at] - [lindex $lines [expr {$at - 1}]] != $step} {
      error "DRC repair: the routing grid is not evenly spaced"
    }
  }
}

# Check the rules over the whole die
# The checker works in tiles of 7 by 7 grid squares, and reports false markers where a tile's edge
# parts a via from its wire. A true marker shows at every tile size, so each size after the first
# keeps only the markers that it finds again (same rule, layer and sources, touching boxes),
# checked around them; the sizes are the sign-off check's. Each marker is {rule layer sources box}.
# The checker holds every shape of its box until it ends (more than 28 GB for the whole die),
# so the die is checked in eight strips of up to 9 GB. It checks each tile that touches a box
# whole, so the strips add no edges of their own.
# The checker and the router keep the design that they first read for the rest of the session:
# unrouted wires drop out of it, but shapes added later are not seen. pin_access reads the
# database into them again.
proc check_rules {stage} {
  global block grid die units report_prefix grid_x grid_y
  set strips 8
  set strip_width [expr {[$die dx] / $strips}]
  set boxes {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set x0 [expr {[$die xMin] + $strip * $strip_width}]
    set x1 [expr {$strip == $strips - 1 ? [$die xMax] : $x0 + $strip_width}]
    lappend boxes [list $x0 [$die yMin] $x1 [$die yMax]]
  }
  set kept {}
  set first 1
  foreach tile {17 21.3 13.1} {
    set start [clock seconds]
    set step [expr {min(int($tile * $units / 7), [$die dx] / 2, [$die dy] / 2)}]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

    # Check each box and read its markers
    set found {}
    set part 0
    foreach box $boxes {
      set report ${report_prefix}_${stage}_${tile}um_[incr part].rpt
      drt::check_drc -box $box -output_file $report -marker_name drc_repair
      odb::dbMarkerCategory_destroy [$block findMarkerCategory drc_repair]
      set handle [open $report]
      foreach line [split [read $handle] "\n"] {
        if {[regexp {^violation type: (.*)$} $line -> rule]} {
          set rule [string trim $rule]
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
          set sources [lsort [regexp -all -inline {\S+} $sources]]
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
            -> x0 y0 x1 y1 layer]} {
          lappend found [list $rule $layer $sources [list $x0 $y0 $x1 $y1]]
        }
      }
      close $handle
    }
    set found [lsort -unique $found]

    # Keep the markers found again
    if {$first} {
      set kept $found
      set first 0
    } else {
      set again {}
      foreach marker $kept {
        lassign $marker rule layer sources box
        lassign $box x0 y0 x1 y1
        foreach other $found {
          lassign $other other_rule other_layer other_sources other_box
          lassign $other_box u0 v0 u1 v1
          if {$other_rule eq $rule && $other_layer eq $layer && $other_sources eq $sources
              && $u0 <= $x1 && $u1 >= $x0 && $v0 <= $y1 && $v1 >= $y0} {
            lappend again $marker
            break
          }
        }
      }
      set kept $again
    }
    puts "DRC repair: $stage check in tiles of $tile um over [llength $boxes] boxes: [llength $found] markers,\
      [llength $kept] found at every size so far, [expr {[clock seconds] - $start}] s"
    if {[llength $kept] == 0} break

    # Box the kept markers by strip
    # The boxes reach 1 um around the markers, because a box of no area stands for the whole die.
    set margin $units
    set spans {}
    foreach marker $kept {
      lassign [lindex $marker 3] x0 y0 x1 y1
      set x0 [expr {round($x0 * $units) - $margin}]
      set y0 [expr {round($y0 * $units) - $margin}]
      set x1 [expr {round($x1 * $units) + $margin}]
      set y1 [expr {round($y1 * $units) + $margin}]
      set strip [expr {min($strips - 1, max(0, (($x0 + $x1) / 2 - [$die xMin]) / $strip_width))}]
      if {[dict exists $spans $strip]} {
        lassign [dict get $spans $strip] u0 v0 u1 v1
        set x0 [expr {min($x0, $u0)}]
        set y0 [expr {min($y0, $v0)}]
        set x1 [expr {max($x1, $u1)}]
        set y1 [expr {max($y1, $v1)}]
      }
      dict set spans $strip [list $x0 $y0 $x1 $y1]
    }
    set boxes [dict values $spans]
  }

  # Restore the routing grid
  $grid resetGrid
  $grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  $grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  if {[$grid getGridX] ne $grid_x || [$grid getGridY] ne $grid_y} {
    error "DRC repair: the routing grid could not be restored"
  }
  return $kept
}

# Name a marker for the log
proc describe {marker} {
  lassign $marker rule layer sources box
  lassign $box x0 y0 x1 y1
  format "%s on %s between %s at (%.3f, %.3f) um" $rule $layer [join $sources " and "] \
    [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# Check the input
set markers [check_rules input]
if {[llength $markers] == 0} {
  puts "DRC repair: no marker, database passed through"
  file copy -force $::env(DRC_REPAIR_INPUT) $::env(DRC_REPAIR_OUTPUT)
  # Date the copy now. file copy keeps the input's date, older than the stage's digest, and make
  # would run the stage again every time.
  file mtime $::env(DRC_REPAIR_OUTPUT) [clock seconds]
  exit
}
foreach marker $markers {
  puts "DRC repair: marker [describe $marker]"
}

# Collect the signal nets of the markers
# A marker between supply wires, cells and macros alone has nothing to route again.
set names {}
foreach marker $markers {
  set routable 0
  foreach source [lindex $marker 2] {
    if {![regexp {^net:(.*)$} $source -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {$name ni $names} {
      lappend names $name
    }
    set routable 1
  }
  if {!$routable} {
    error "DRC repair: no signal net to route again for [describe $marker]"
  }
}

# Unroute a net and keep its guides
proc unroute {name} {
  global block
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == 0} {
    error "DRC repair: net $name has no guides"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "DRC repair: net $name unrouted"
}

foreach name $names {
  unroute $name
}

# Route them again along their guides
# Routing a few nets around the finished wiring can stop with DRT-1231 on a pin of a net that was
# not unrouted, which the wires around it leave without an access point (run 010:
# u_array.u_threshold.drain_batch_q[12]$_SDFFE_PP0P_/SE). That pin's net is then unrouted too,
# and the route starts again from the database: the stopped route leaves its markers in the
# router, which then never clear (a test of run 010's ECO database ran all 64 iterations on 9 of
# them).
while {1} {
  utl::teeStringBegin
  set stopped [catch {
    detailed_route -output_drc ${report_prefix}_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$stopped} break
  if {![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
    error "DRC repair: detailed route stopped: $message"
  }
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "DRC repair: pin $pin without access point is not on a net"
  }
  set name [[$iterm getNet] getName]
  if {$name in $names} {
    error "DRC repair: pin $pin of the unrouted net $name has no access point"
  }
  puts "DRC repair: pin $pin has no access point, its net $name is routed again too"
  lappend names $name
  unroute $name
  pin_access
}
puts "DRC repair: [llength $names] nets routed again"

# Check the repaired database as it is saved
pin_access
set markers [check_rules repaired]
foreach marker $markers {
  puts "DRC repair: marker left: [describe $marker]"
}
if {[llength $markers]} {
  error "DRC repair: [llength $markers] markers left after routing [llength $names] nets again"
}

# Save
check_antennas -report_file ${report_prefix}_antennas.rpt
write_db $::env(DRC_REPAIR_OUTPUT)
