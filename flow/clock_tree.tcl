# Clock tree of clk, built by placement

# Split placed items into groups of at most max_count within max_span um (half perimeter)
# Each item is {x y object}. A group is split across its longer side, at the point that keeps
# the parts near max_count, so groups come out almost full.
proc split_groups {items max_count max_span} {
  set count [llength $items]
  set min_x 1e12
  set max_x -1e12
  set min_y 1e12
  set max_y -1e12
  foreach item $items {
    lassign $item x y
    set min_x [expr {min($min_x, $x)}]
    set max_x [expr {max($max_x, $x)}]
    set min_y [expr {min($min_y, $y)}]
    set max_y [expr {max($max_y, $y)}]
  }
  set span [expr {($max_x - $min_x) + ($max_y - $min_y)}]
  if {$count <= $max_count && ($span <= $max_span || $count == 1)} {
    return [list $items]
  }
  set parts [expr {max(2, int(ceil(double($count) / $max_count)))}]
  set first [expr {int(round(double($count) * ($parts / 2) / $parts))}]
  set first [expr {max(1, min($count - 1, $first))}]
  set axis [expr {($max_x - $min_x) >= ($max_y - $min_y) ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$first - 1}]] $max_count $max_span] \
    [split_groups [lrange $sorted $first end] $max_count $max_span]]
}

# Fold each small group into the nearest group with room, so that no buffer drives a light load
proc merge_small_groups {groups max_count} {
  set min_count [expr {max(2, $max_count / 4)}]
  set changed 1
  while {$changed} {
    set changed 0
    set count [llength $groups]
    for {set i 0} {$i < $count} {incr i} {
      set group [lindex $groups $i]
      if {[llength $group] >= $min_count} continue
      lassign [group_centre $group] x y
      set best -1
      set best_distance 1e12
      for {set j 0} {$j < $count} {incr j} {
        if {$j == $i} continue
        set other [lindex $groups $j]
        if {[llength $other] + [llength $group] > $max_count} continue
        lassign [group_centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
          set best $j
          set best_distance $distance
        }
      }
      if {$best < 0} continue
      lset groups $best [concat [lindex $groups $best] $group]
      set groups [lreplace $groups $i $i]
      set changed 1
      break
    }
  }
  return $groups
}

# Mean location of a group, in database units
proc group_centre {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    lassign $item x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $items]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Drive a group of input pins from a new buffer at the group's centre
# The buffer's input is left for the next level up. Returns {x y buffer}.
proc drive_group {name master items} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [group_centre $items] x y
  set buffer [odb::dbInst_create $block $master $name]
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {int($x * $units) - $width / 2}] [expr {int($y * $units)}]
  $buffer setPlacementStatus PLACED
  # The net takes its own name: a net named like its driver appears twice in the Verilog netlist
  set net [odb::dbNet_create $block [regsub {^clkbuf_} $name clknet_tree_]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  return [list $x $y [$buffer findITerm A]]
}

# Input pin of an instance with its location in um
proc placed_pin {iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}] $iterm]
}

# Clock pins on a net, flops and clock gates apart
proc clock_loads {net} {
  set flops {}
  set gates {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $iterm
    } elseif {[regexp {^(SDFH|SDFL|DFFH|DFFL|DFFASRHQN)} $master]} {
      lappend flops $iterm
    } else {
      lappend others $iterm
    }
  }
  return [list $flops $gates $others]
}

# Cluster flops under leaf buffers
proc build_leaves {prefix flops {cell ""} {count ""}} {
  set items {}
  foreach iterm $flops {
    lappend items [placed_pin $iterm]
  }
  if {$cell eq ""} {
    set cell $::clock_tree(leaf_cell)
    set count $::clock_tree(leaf_count)
  }
  set master [[ord::get_db] findMaster $cell]
  set leaves {}
  set index 0
  foreach group [merge_small_groups [split_groups $items $count $::clock_tree(leaf_span)] $count] {
    lappend leaves [drive_group "clkbuf_${prefix}_leaf_$index" $master $group]
    incr index
  }
  return $leaves
}

# Build the tree of clk
# Every free flop sits below seven stages: root, centre, quadrant, region, tap, middle, leaf.
# Root, centre, quadrants and regions stand on a 4 x 4 grid over the sinks, so the trunk wires
# match. Taps split each region's load into equal parts. A gate stands in for a middle buffer
# and drives leaves of its own. A gate with more leaves drives middle buffers and stands in
# for a tap. No delay buffer is used.
proc build_clock_tree {clock_net_name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set clock_net [$block findNet $clock_net_name]
  lassign [clock_loads $clock_net] flops gates others
  if {[llength $others]} {
    error "clock tree: [llength $others] loads of $clock_net_name are neither flops nor gates"
  }
  puts "Clock tree: $clock_net_name drives [llength $flops] flops and [llength $gates] gates"
  set middle_master [$db findMaster $::clock_tree(middle_cell)]

  # Build the branch behind each gate
  set gate_master [$db findMaster $::clock_tree(gate_cell)]
  set gate_index 0
  set middle_gates {}
  set tap_gates {}
  foreach gate_pin $gates {
    set gate [$gate_pin getInst]
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    lassign [clock_loads $gated_net] gated_flops gated_gates gated_others
    if {[llength $gated_gates] || [llength $gated_others]} {
      error "clock tree: [$gate getName] drives more than flops"
    }
    set leaves [build_leaves "gate${gate_index}" $gated_flops $::clock_tree(gate_leaf_cell) $::clock_tree(gate_leaf_count)]
    if {[llength $leaves] <= $::clock_tree(gate_count)} {
      set loads $leaves
    } else {
      $gate swapMaster [$db findMaster $::clock_tree(large_gate_cell)]
      set loads {}
      set index 0
      foreach group [split_groups $leaves $::clock_tree(middle_count) $::clock_tree(middle_span)] {
        lappend loads [drive_group "clkbuf_gate${gate_index}_middle_$index" $middle_master $group]
        incr index
      }
    }
    foreach load $loads {
      [lindex $load 2] connect $gated_net
    }
    lassign [group_centre $loads] x y
    place_at $gate $x $y

    if {[llength $loads] == [llength $leaves]} {
      lappend middle_gates [list $x $y $gate_pin]
    } else {
      lappend tap_gates [list $x $y $gate_pin]
    }
    puts [format "Clock tree: %s drives %d flops through %d leaves and %d middle buffers, at (%.0f, %.0f)" \
      [$gate getName] [llength $gated_flops] [llength $leaves] \
      [expr {[llength $loads] == [llength $leaves] ? 0 : [llength $loads]}] $x $y]
    incr gate_index
  }

  # Cluster the free flops under leaves, and the leaves under middle buffers
  set leaves [build_leaves free $flops]
  set middles {}
  set index 0
  foreach group [merge_small_groups [split_groups $leaves $::clock_tree(middle_count) $::clock_tree(middle_span)] $::clock_tree(middle_count)] {
    lappend middles [drive_group "clkbuf_middle_$index" $middle_master $group]
    incr index
  }
  puts "Clock tree: [llength $leaves] free leaves under $index middle buffers"

  # Lay a grid of 4 x 4 regions over the middle stage
  set grid_nodes [concat $middles $middle_gates]
  set min_x 1e12
  set max_x -1e12
  set min_y 1e12
  set max_y -1e12
  foreach node [concat $grid_nodes $tap_gates] {
    lassign $node x y
    set min_x [expr {min($min_x, $x)}]
    set max_x [expr {max($max_x, $x)}]
    set min_y [expr {min($min_y, $y)}]
    set max_y [expr {max($max_y, $y)}]
  }
  set step_x [expr {($max_x - $min_x) / 4.0}]
  set step_y [expr {($max_y - $min_y) / 4.0}]
  set region_nodes {}
  foreach node $grid_nodes {
    lassign $node x y
    set column [expr {min(3, int(($x - $min_x) / $step_x))}]
    set row [expr {min(3, int(($y - $min_y) / $step_y))}]
    dict lappend region_nodes "$column $row" $node
  }

  # Split each region's middle stage among taps of equal load
  # Gates with middle buffers of their own hang on the region buffer, a stage above the taps.
  set tap_master [$db findMaster $::clock_tree(tap_cell)]
  set region_loads {}
  set tap_total 0
  dict for {cell nodes} $region_nodes {
    lassign $cell column row
    set index 0
    foreach group [split_groups $nodes $::clock_tree(tap_count) $::clock_tree(tap_span)] {
      dict lappend region_loads $cell [drive_group "clkbuf_tap_${column}_${row}_$index" $tap_master $group]
      incr index
    }
    incr tap_total $index
  }
  foreach node $tap_gates {
    lassign $node x y
    set column [expr {min(3, max(0, int(($x - $min_x) / $step_x)))}]
    set row [expr {min(3, max(0, int(($y - $min_y) / $step_y)))}]
    dict lappend region_loads "$column $row" $node
  }

  # Put the regions, the quadrants and the centre on the grid, so that the trunk wires match
  set trunk_master [$db findMaster $::clock_tree(trunk_cell)]
  set quadrant_loads {}
  dict for {cell loads} $region_loads {
    lassign $cell column row
    set region [drive_group "clkbuf_region_${column}_$row" $trunk_master $loads]
    set x [expr {$min_x + ($column + 0.5) * $step_x}]
    set y [expr {$min_y + ($row + 0.5) * $step_y}]
    place_at [[lindex $region 2] getInst] $x $y
    dict lappend quadrant_loads "[expr {$column / 2}] [expr {$row / 2}]" [list $x $y [lindex $region 2]]
  }
  set quadrants {}
  dict for {cell loads} $quadrant_loads {
    lassign $cell column row
    set quadrant [drive_group "clkbuf_quadrant_${column}_$row" $trunk_master $loads]
    set x [expr {$min_x + (2 * $column + 1) * $step_x}]
    set y [expr {$min_y + (2 * $row + 1) * $step_y}]
    place_at [[lindex $quadrant 2] getInst] $x $y
    lappend quadrants [list $x $y [lindex $quadrant 2]]
  }
  set centre_x [expr {($min_x + $max_x) / 2}]
  set centre_y [expr {($min_y + $max_y) / 2}]
  set centre [drive_group clkbuf_centre $trunk_master $quadrants]
  place_at [[lindex $centre 2] getInst] $centre_x $centre_y
  set centre [list $centre_x $centre_y [lindex $centre 2]]
  puts [format "Clock tree: %d regions of %.0f x %.0f um, %d taps, %d gates on the regions" \
    [dict size $region_loads] $step_x $step_y $tap_total [llength $tap_gates]]

  # Drive the centre from a root buffer at the clock pin
  set bterm [$block findBTerm $clock_net_name]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set root_master [$db findMaster $::clock_tree(root_cell)]
  set root [drive_group clkbuf_root $root_master [list $centre]]
  place_at [[lindex $root 2] getInst] $pin_x [expr {$pin_y + 1.5}]
  [lindex $root 2] connect $clock_net
  puts [format "Clock tree: root at the clock pin (%.0f, %.0f), centre at (%.0f, %.0f)" \
    $pin_x $pin_y $centre_x $centre_y]
}

# Buffer for a stage by its fanout, from a list of {fanout cell} ordered by fanout
proc stage_cell {cells fanout} {
  foreach {limit cell} $cells {
    if {$fanout <= $limit} {
      return $cell
    }
  }
  return $cell
}

# Put an instance's centre at a point in um
proc place_at {inst x y} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x * $units) - $width / 2}] [expr {int($y * $units)}]
}

# Print the clock arrival at each stage of the tree, at the slow corner
proc report_clock_stages {} {
  sta::worst_slack_cmd max
  set stages {
    root {^clkbuf_root$ A}
    centre {^clkbuf_centre$ A}
    quadrant {^clkbuf_quadrant_ A}
    region {^clkbuf_region_ A}
    tap {^clkbuf_tap_ A}
    middle {^clkbuf_(gate[0-9]+_)?middle_ A}
    gate {^ICG CLK}
    leaf {_leaf_[0-9]+$ A}
  }
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    foreach {stage rule} $stages {
      lassign $rule pattern pin_name
      if {[regexp $pattern $name] || [regexp $pattern $master]} {
        set arrival [clock_arrival [sta_pin $name $pin_name]]
        if {$arrival ne ""} {
          dict lappend arrivals $stage $arrival
        }
        break
      }
    }
  }
  foreach {stage rule} $stages {
    if {![dict exists $arrivals $stage]} continue
    set values [lsort -real [dict get $arrivals $stage]]
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    puts [format "Clock stage: %-8s %4d inputs, arrival %6.1f to %6.1f ps, mean %6.1f ps" $stage \
      [llength $values] [expr {[lindex $values 0] * 1e12}] [expr {[lindex $values end] * 1e12}] \
      [expr {$total / [llength $values] * 1e12}]]
  }
}
