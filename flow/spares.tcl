# radar_detector spare cells

source flow/platform.tcl
source flow/spare_plan.tcl
read_db $::env(FLOW_BUILD)/3_1_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / double($::units)}] }
proc dbu {value} { return [expr {int(round($value * $::units))}] }

# Rows and fixed cells
# Rows are cut under the macros and their halos, so a row marks where spares may stand.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set obstacles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
}

# Standard cells at their global placement
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  set box [$inst getBBox]
  lappend cells [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
puts "Spares: [llength $cells] standard cells, [llength $rows] rows"

# Nearest row position that leaves a cluster's width free, in um
# Returns {x y} of the cluster's lower left corner on a row, or {} when no row is near.
set cluster_width 4.0
set cluster_rows 4
proc row_spot {x y} {
  global rows cluster_width
  set best {}
  set best_distance 1e12
  foreach row $rows {
    lassign $row lx ly ux uy
    set lx [um $lx]
    set ux [expr {[um $ux] - $cluster_width}]
    set ly [um $ly]
    if {$ux < $lx} continue
    set spot_x [expr {min(max($x - $cluster_width / 2.0, $lx), $ux)}]
    set distance [expr {hypot($spot_x + $cluster_width / 2.0 - $x, $ly - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $spot_x $ly]
    }
  }
  return $best
}

# Grid clusters
# A grid point under a macro moves to the nearest row, and is dropped when a cluster already
# stands within half a pitch of it.
set pitch $spare_plan(pitch)
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set columns [expr {int(ceil(($core_ux - $core_lx) / $pitch))}]
set lines [expr {int(ceil(($core_uy - $core_ly) / $pitch))}]
set step_x [expr {($core_ux - $core_lx) / $columns}]
set step_y [expr {($core_uy - $core_ly) / $lines}]
set clusters {}
proc near_cluster {x y limit} {
  foreach cluster $::clusters {
    lassign $cluster kind cx cy
    if {hypot($cx - $x, $cy - $y) < $limit} {
      return 1
    }
  }
  return 0
}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_lx + ($column + 0.5) * $step_x}]
    set y [expr {$core_ly + ($line + 0.5) * $step_y}]
    set spot [row_spot $x $y]
    if {$spot eq ""} continue
    lassign $spot sx sy
    set cx [expr {$sx + $cluster_width / 2.0}]
    if {[near_cluster $cx $sy [expr {$pitch / 2.0}]]} continue
    lappend clusters [list grid $cx $sy]
  }
}
puts "Spares: [llength $clusters] grid clusters on a [format %.1f $step_x] x [format %.1f $step_y] um grid"

# Port clusters
# Two along the span of each port group, 6 um inside the core, and one at the cell centroid of
# each register unit
foreach pattern $spare_plan(port_pins) {
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend xs [um [$box xMin]]
    lappend ys [um [$box yMin]]
  }
  set lx [tcl::mathfunc::min {*}$xs]
  set ux [tcl::mathfunc::max {*}$xs]
  set ly [tcl::mathfunc::min {*}$ys]
  set uy [tcl::mathfunc::max {*}$ys]
  foreach share {0.25 0.75} {
    set x [expr {max($lx + $share * ($ux - $lx), $core_lx + 6.0)}]
    set y [expr {max($ly + $share * ($uy - $ly), $core_ly + 6.0)}]
    set spot [row_spot $x $y]
    lappend clusters [list port [expr {[lindex $spot 0] + $cluster_width / 2.0}] [lindex $spot 1]]
  }
}
foreach pattern $spare_plan(port_units) {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + [um $x]}]
    set sum_y [expr {$sum_y + [um $y]}]
    incr count
  }
  set spot [row_spot [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  lappend clusters [list port [expr {[lindex $spot 0] + $cluster_width / 2.0}] [lindex $spot 1]]
}

# Distance of every standard cell to its nearest cluster
proc nearest_distances {} {
  set distances {}
  foreach cell $::cells {
    lassign $cell x y
    set least 1e12
    foreach cluster $::clusters {
      lassign $cluster kind cx cy
      set least [expr {min($least, hypot($cx - $x, $cy - $y))}]
    }
    lappend distances $least
  }
  return $distances
}

# Add grid clusters at the farthest cells until every cell is within reach
set target $spare_plan(reach)
set distances [nearest_distances]
set off_row 0
while {1} {
  set farthest 0.0
  set index -1
  set position 0
  foreach distance $distances {
    if {$distance > $farthest} {
      set farthest $distance
      set index $position
    }
    incr position
  }
  if {$farthest <= $target} break
  lassign [lindex $cells $index] x y
  set spot [row_spot $x $y]
  set cx [expr {[lindex $spot 0] + $cluster_width / 2.0}]
  set cy [lindex $spot 1]

  # A cell that global placement left over a macro is moved by legalization, so it is set aside
  # when no row near it brings it within the target.
  if {hypot($cx - $x, $cy - $y) > $target} {
    lset distances $index 0.0
    incr off_row
    continue
  }
  lappend clusters [list grid $cx $cy]
  set updated {}
  foreach cell $cells distance $distances {
    lassign $cell x y
    lappend updated [expr {min($distance, hypot($cx - $x, $cy - $y))}]
  }
  set distances $updated
  puts "Spares: cluster added at ([format %.1f $cx], [format %.1f $cy]) for a cell [format %.1f $farthest] um away"
}

# Place a cell at the first free site of a row at or after x, in dbu
# Returns the placed x, or -1 when the row has no room before its end.
proc free_site {row_index x width} {
  global rows obstacles site_width
  lassign [lindex $rows $row_index] lx ly ux uy
  set x [expr {$lx + int(ceil(double($x - $lx) / $site_width)) * $site_width}]
  set taken [expr {[dict exists $obstacles $ly] ? [dict get $obstacles $ly] : {}}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken {
      lassign $span sx ex
      if {$x < $ex && $x + $width > $sx} {
        set x [expr {$lx + int(ceil(double($ex - $lx) / $site_width)) * $site_width}]
        set moved 1
      }
    }
  }
  if {$x + $width > $ux} {
    return -1
  }
  return $x
}

# Rows of a cluster: the rows nearest its lower edge that reach its x span, lowest first
proc cluster_rows {cx cy} {
  global rows cluster_width cluster_rows
  set left [dbu [expr {$cx - $cluster_width / 2.0}]]
  set right [dbu [expr {$cx + $cluster_width / 2.0}]]
  set found {}
  set index 0
  foreach row $rows {
    lassign $row lx ly ux uy
    if {$lx <= $left && $ux >= $right} {
      lappend found [list [expr {abs([um $ly] - $cy)}] $index $ly]
    }
    incr index
  }
  set nearest [lrange [lsort -real -index 0 $found] 0 [expr {$cluster_rows - 1}]]
  return [lmap entry [lsort -integer -index 2 $nearest] {lindex $entry 1}]
}

# Build the clusters
# Cells fill the cluster's rows in turn, widest first. Every input is held by the cluster's tie
# cell, outputs stay unconnected, and flop clocks join clk, so that the tree builder balances
# them with the other flops. Gates and ties are dont_touch; flops are not, because the tree
# builder reconnects their clock pins.
set clock_net [$block findNet clk]
set tie_master [$db findMaster $spare_plan(tie)]
set number 0
set cell_count 0
set flop_count 0
set report {}
set untouched {}
set untouched_nets {}
foreach cluster $clusters {
  lassign $cluster kind cx cy
  set prefix [format "spare_%s%02d" [string index $kind 0] $number]
  incr number
  set members [list [list tie $tie_master]]
  foreach {name master_name count} $spare_plan($kind) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend members [list ${name}_$index $master]
    }
  }
  set members [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
  }}} $members]
  set row_indices [cluster_rows $cx $cy]
  if {[llength $row_indices] == 0} {
    error "spares: no row reaches cluster $prefix at ($cx, $cy)"
  }
  set cursors [dict create]
  foreach row_index $row_indices {
    dict set cursors $row_index [dbu [expr {$cx - $cluster_width / 2.0}]]
  }
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set turn 0
  foreach member $members {
    lassign $member name master
    set width [$master getWidth]
    set placed 0
    for {set attempt 0} {$attempt < [llength $row_indices]} {incr attempt} {
      set row_index [lindex $row_indices [expr {($turn + $attempt) % [llength $row_indices]}]]
      set x [free_site $row_index [dict get $cursors $row_index] $width]
      if {$x < 0} continue
      lassign [lindex $rows $row_index] lx ly ux uy orient
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $x $ly
      $inst setPlacementStatus FIRM
      dict lappend obstacles $ly [list $x [expr {$x + $width}]]
      dict set cursors $row_index [expr {$x + $width}]
      set placed 1
      break
    }
    if {!$placed} {
      error "spares: no room for ${prefix}_$name"
    }
    incr turn

    # Tie the inputs, clock the flops
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$name eq "tie"} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $tie_net
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
    }
    if {[string match flop_* $name]} {
      incr flop_count
    } else {
      lappend untouched $inst
    }
    incr cell_count
  }
  lappend untouched_nets $tie_net
  lappend report [format "%-10s %-5s %7.1f %7.1f %3d" $prefix $kind $cx $cy [llength $members]]
}

# Connect the supplies, then mark gates, ties and tie nets dont_touch
# global_connect skips a dont_touch instance (ODB-0383), so the mark comes after it.
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
foreach net $untouched_nets {
  $net setDoNotTouch 1
}

# Report
set distances [nearest_distances]
set farthest [tcl::mathfunc::max {*}$distances]
set area 0.0
set kinds [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr kinds [$master getName]
}
set report_file [open $::env(FLOW_REPORTS)/3_1_spares.rpt w]
puts $report_file "Spare cells: $cell_count in [llength $clusters] clusters, $flop_count flops, [format %.1f $area] um2"
puts $report_file "Farthest standard cell from a cluster centre: [format %.1f $farthest] um (at global placement)"
puts $report_file ""
puts $report_file "Cells by master"
dict for {name count} $kinds {
  puts $report_file [format "  %-22s %4d" $name $count]
}
puts $report_file ""
puts $report_file "Clusters: name, kind, centre x, y (um), cells"
foreach line $report {
  puts $report_file "  $line"
}
close $report_file
puts "Spares: $off_row cells lie off the rows at global placement"
puts "Spares: $cell_count cells in [llength $clusters] clusters, $flop_count flops, [format %.1f $area] um2, farthest cell [format %.1f $farthest] um"

# Save
write_db $::env(FLOW_BUILD)/3_1_spares.odb
