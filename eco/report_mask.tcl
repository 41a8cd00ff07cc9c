# Report mask on the spare cells

source flow/platform.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set out $::env(ECO_BUILD)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
source eco/report_mask/patch.tcl

set report [open $out/patch_report.txt w]
proc say {line} {
  puts "Patch: $line"
  puts $::report $line
}

# Spare kinds and their pins
set kind_output {inv Y inv_x2 Y buf Y buf_slvt Y nand Y nor Y aoi Y oai Y ao22 Y flop QN}

# Find registers by their RTL names
# Synthesis appends the register's kind to the name ($_SDFFE_PP0P_ and so on), and the database
# escapes the brackets, so names are compared without the escapes up to the '$'.
set register_of [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set cut [string first \$ $name]
  if {$cut > 0} {
    dict set register_of [string range $name 0 [expr {$cut - 1}]] $inst
  }
}
proc register {name} {
  if {![dict exists $::register_of $name]} {
    error "patch: no register $name"
  }
  return [dict get $::register_of $name]
}

# Centre of an instance, in um
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Note the cells, so that the base layers can be compared after the change
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Resolve the inputs
# Each signal maps to a net, and each net to the terminals that fix its place.
set signal_net [dict create]
set signal_places [dict create]
foreach {signal anchor} $patch_inputs {
  lassign $anchor kind name
  set inst [register $name]
  set pin [expr {$kind eq "qn" ? "QN" : "D"}]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "patch: $name/$pin has no net"
  }
  dict set signal_net $signal $net
  dict set signal_places $signal [list [centre $inst]]
}

# Find the loads that move, and the places of the outputs
set moved_loads [dict create]
set output_places [dict create]
foreach {target signal} $patch_outputs {
  lassign $target kind first second
  if {$kind eq "d"} {
    set inst [register $first]
    dict set output_places $signal [list [centre $inst]]
    continue
  }

  # Take the loads of the net whose every register lies under the prefix
  set net [dict get $signal_net $first]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} continue
    set reached [dict create]
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue]} {
      set cell [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$cell getName]]} continue
      dict set seen [$cell getName] 1
      foreach cell_pin [$cell getITerms] {
        if {![$cell_pin isOutputSignal] || [$cell_pin getNet] eq "NULL"} continue
        foreach next [[$cell_pin getNet] getITerms] {
          if {![$next isInputSignal]} continue
          set next_inst [$next getInst]
          if {[[$next_inst getMaster] isSequential] || [[$next_inst getMaster] isBlock]} {
            dict set reached [string map {\\ ""} [$next_inst getName]] 1
          } else {
            lappend queue $next_inst
          }
        }
        if {[llength [[$cell_pin getNet] getBTerms]]} {
          dict set reached port 1
        }
      }
    }
    set inside 0
    set outside 0
    foreach name [dict keys $reached] {
      if {[string first $second $name] == 0} {
        incr inside
      } else {
        incr outside
      }
    }
    if {$inside && $outside} {
      error "patch: [$inst getName] on [$net getName] reaches $inside registers under $second and $outside others"
    }
    if {$inside} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    error "patch: no load of [$net getName] reaches only $second"
  }
  dict set moved_loads $signal $loads
  dict set output_places $signal [lmap iterm $loads {centre [$iterm getInst]}]
  say "loads of [$net getName] moved to $signal: [join [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }]"
}

# List the patch cells and the signals on their pins
set cells {}
set cell_kind [dict create]
set cell_pins [dict create]
set cell_output [dict create]
foreach {name kind pins} $patch_gates {
  lappend cells $name
  dict set cell_kind $name $kind
  dict set cell_pins $name $pins
  dict set cell_output $name $name
}
foreach {name next output} $patch_flops {
  lappend cells $name
  dict set cell_kind $name flop
  dict set cell_pins $name [list D $next]
  dict set cell_output $name $output
}
set driver_of [dict create]
foreach name $cells {
  dict set driver_of [dict get $cell_output $name] $name
}
set loads_of [dict create]
foreach name $cells {
  foreach {pin signal} [dict get $cell_pins $name] {
    if {![dict exists $signal_net $signal] && ![dict exists $driver_of $signal]} {
      error "patch: $name/$pin reads $signal, which nothing drives"
    }
    dict lappend loads_of $signal $name
  }
}

# Place the patch cells where their signals pull them
# Each cell moves to the mean of the terminals of its signals, the registers held fixed,
# until the places settle.
set place [dict create]
foreach name $cells {
  dict set place $name {0.0 0.0}
}
set fixed [dict create]
foreach {name register} $patch_fixed {
  if {![dict exists $cell_kind $name]} {
    error "patch: the fixed cell $name is not in the patch"
  }
  dict set fixed $name 1
  dict set place $name [centre [register $register]]
}
for {set round 0} {$round < 200} {incr round} {
  foreach name $cells {
    if {[dict exists $fixed $name]} continue
    set points {}
    set signals [list [dict get $cell_output $name]]
    foreach {pin signal} [dict get $cell_pins $name] {
      lappend signals $signal
    }
    foreach signal $signals {
      if {[dict exists $signal_places $signal]} {
        lappend points {*}[dict get $signal_places $signal]
      }
      if {[dict exists $output_places $signal]} {
        lappend points {*}[dict get $output_places $signal]
      }
      if {[dict exists $driver_of $signal] && [dict get $driver_of $signal] ne $name} {
        lappend points [dict get $place [dict get $driver_of $signal]]
      }
      if {[dict exists $loads_of $signal]} {
        foreach load [dict get $loads_of $signal] {
          if {$load ne $name} {
            lappend points [dict get $place $load]
          }
        }
      }
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}


# Collect the free spares by kind
set free [dict create]
set spare_cluster [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([gp][0-9]+)_([a-z0-9_]+)_([0-9]+)$} [$inst getName] -> cluster kind index]} continue
  if {![dict exists $kind_output $kind]} continue
  set output [$inst findITerm [dict get $kind_output $kind]]
  if {[$output getNet] ne "NULL"} continue
  dict lappend free $kind $inst
  dict set spare_cluster [$inst getName] $cluster
}

# Assign each cell the nearest free spare of its kind
# The cells held at a register go first, then the flops, which are fewest.
set spare_of [dict create]
set order [concat [dict keys $fixed] \
  [lmap name $cells {expr {[dict get $cell_kind $name] eq "flop" && ![dict exists $fixed $name] ? $name : [continue]}}] \
  [lmap name $cells {expr {[dict get $cell_kind $name] ne "flop" && ![dict exists $fixed $name] ? $name : [continue]}}]]
foreach name $order {
  set kind [dict get $cell_kind $name]
  lassign [dict get $place $name] x y
  set best ""
  set best_distance 1e9
  foreach inst [dict get $free $kind] {
    lassign [centre $inst] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no free spare of kind $kind for $name"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set spare_of $name $best
  say [format "cell %-16s %-5s %-24s %6.1f um from its place (%.1f, %.1f)" $name $kind [$best getName] $best_distance $x $y]
}

# Buffer the patch nets whose loads lie too far apart for their driver
# The spares of one kind lie a cluster apart, so a net of the patch can span 100 um. Such a net
# is split: its loads go into two groups by place, each behind the nearest free buffer, until
# the estimated load of every driver is within its limit (18 fF for x1 cells and register pins,
# 35 fF for x2 cells and buffers, which gave slews of 200 to 260 ps at SS in routed trials, against
# the kit's 320 ps). A net with one or two far loads gets one buffer half way.
proc nearest_free {kinds x y} {
  set best ""
  set best_distance 1e9
  foreach kind $kinds {
    if {![dict exists $::free $kind]} continue
    foreach inst [dict get $::free $kind] {
      lassign [centre $inst] spare_x spare_y
      set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $kind $inst]
        set best_distance $distance
      }
    }
  }
  return $best
}
proc load_estimate {source points} {
  set xs [list [lindex $source 0]]
  set ys [list [lindex $source 1]]
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {0.2 * $span + 0.7 * [llength $points]}]
}
set strong_kinds {inv_x2 buf buf_slvt}
set buffer_count 0
set buffers_in [dict create]
set queue {}
foreach name $cells {
  lappend queue [dict get $cell_output $name]
}
foreach {signal anchor} $patch_inputs {
  lappend queue $signal
}
while {[llength $queue]} {
  set signal [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {![dict exists $loads_of $signal]} continue

  # Place the driver and the loads of the patch
  if {[dict exists $driver_of $signal]} {
    set driver [dict get $driver_of $signal]
    set source [centre [dict get $spare_of $driver]]
    set limit [expr {[dict get $cell_kind $driver] in $strong_kinds ? 35.0 : 18.0}]
  } else {
    set source [lindex [dict get $signal_places $signal] 0]
    set limit 10.0
  }
  set loads [lsort -unique [dict get $loads_of $signal]]
  set points [lmap load $loads {centre [dict get $spare_of $load]}]
  if {[dict exists $output_places $signal]} {
    set extra [dict get $output_places $signal]
  } else {
    set extra {}
  }
  if {[load_estimate $source [concat $points $extra]] <= $limit} continue

  # Drive one or two far loads through a buffer half way
  if {[llength $loads] < 3} {
    if {[dict exists $buffers_in $signal]} continue
    set x [lindex $source 0]
    set y [lindex $source 1]
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {($x / (1 + [llength $points]) + [lindex $source 0]) / 2.0}]
    set y [expr {($y / (1 + [llength $points]) + [lindex $source 1]) / 2.0}]
    set groups [list $loads]
    set middle [list $x $y]
  } else {
    set middle {}
  }

  # Split the loads into two groups around the two that lie farthest apart
  if {[llength $middle] == 0} {
  set far 0
  set pair {0 1}
  for {set i 0} {$i < [llength $points]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $points]} {incr j} {
      lassign [lindex $points $i] xi yi
      lassign [lindex $points $j] xj yj
      if {hypot($xi - $xj, $yi - $yj) > $far} {
        set far [expr {hypot($xi - $xj, $yi - $yj)}]
        set pair [list $i $j]
      }
    }
  }
  set groups [list {} {}]
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] x y
    set distances [lmap seed $pair {
      lassign [lindex $points $seed] seed_x seed_y
      expr {hypot($x - $seed_x, $y - $seed_y)}
    }]
    set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
    lset groups $side [concat [lindex $groups $side] [list [lindex $loads $i]]]
  }
  }

  # Put each group behind a buffer at its centre
  foreach group $groups {
    if {[llength $group] == 0} continue
    set x 0.0
    set y 0.0
    foreach load $group {
      lassign [centre [dict get $spare_of $load]] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {[llength $middle]} {
      lassign $middle x y
    }
    set found [nearest_free {buf_slvt buf} $x $y]
    if {$found eq ""} {
      error "patch: no free buffer for $signal"
    }
    lassign $found kind inst
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
    set buffered ${signal}_buffer[incr buffer_count]
    lappend cells $buffered
    dict set cell_kind $buffered $kind
    dict set cell_pins $buffered [list A $signal]
    dict set cell_output $buffered $buffered
    dict set driver_of $buffered $buffered
    dict set spare_of $buffered $inst
    dict set spare_cluster [$inst getName] [lindex [split [$inst getName] _] 1]
    foreach load $group {
      set pins {}
      foreach {pin net_signal} [dict get $cell_pins $load] {
        lappend pins $pin [expr {$net_signal eq $signal ? $buffered : $net_signal}]
      }
      dict set cell_pins $load $pins
      dict lappend loads_of $buffered $load
    }
    dict set loads_of $signal [concat [lsearch -all -inline -not -regexp [dict get $loads_of $signal] "^([join $group |])\$"] [list $buffered]]
    say [format "buffer %-24s %-8s %-24s for %d loads of %s at (%.1f, %.1f)" $buffered $kind [$inst getName] \
      [llength $group] $signal $x $y]
    dict set buffers_in $buffered [expr {[dict exists $buffers_in $signal] ? [dict get $buffers_in $signal] + 1 : 1}]
    lappend queue $buffered
  }
  if {[llength $middle] == 0} {
    lappend queue $signal
  }
}

# Start the incremental route before any connection changes
global_route -start_incremental
set changed_nets [dict create]
proc touch {net} {
  dict set ::changed_nets [$net getName] $net
}

# Free the spares' inputs from their tie nets
foreach name $cells {
  set inst [dict get $spare_of $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[dict get $cell_kind $name] eq "flop" && $pin ni {D SE SI}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      touch $net
      $iterm disconnect
    }
  }
}

# Create the patch nets
foreach name $cells {
  set signal [dict get $cell_output $name]
  set net [odb::dbNet_create $block eco_mask_$signal]
  if {$net eq "NULL"} {
    error "patch: cannot create net eco_mask_$signal"
  }
  dict set signal_net $signal $net
  [[dict get $spare_of $name] findITerm [dict get $kind_output [dict get $cell_kind $name]]] connect $net
  touch $net
}

# Connect the cells' inputs
foreach name $cells {
  set inst [dict get $spare_of $name]
  foreach {pin signal} [dict get $cell_pins $name] {
    set net [dict get $signal_net $signal]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# Move the D pins and the loads to the new nets
foreach {target signal} $patch_outputs {
  lassign $target kind first
  set net [dict get $signal_net $signal]
  if {$kind eq "d"} {
    set iterm [[register $first] findITerm D]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  } else {
    foreach iterm [dict get $moved_loads $signal] {
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# Put each mask flop on the chain of a flop on its own clock leaf
# The mask flop goes ahead of the nearest chain flop on its leaf net: it takes that flop's scan
# input, and its QN feeds that flop's SI. A shared leaf keeps the shift hold of the new link
# within the leaf's skew.
foreach {name next output} $patch_flops {
  set spare [dict get $spare_of $name]
  set clock_net [[$spare findITerm CLK] getNet]
  lassign [centre $spare] x y
  set best ""
  set best_distance 1e9
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] || [$inst findITerm SI] eq "NULL"} continue
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net eq "NULL" || [string match spare_* [$scan_net getName]]} continue
    lassign [centre $inst] chain_x chain_y
    set distance [expr {hypot($chain_x - $x, $chain_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no chain flop on the clock net [$clock_net getName] of $name"
  }
  set scan_in [$best findITerm SI]
  set scan_net [$scan_in getNet]
  set enable_net [[$best findITerm SE] getNet]
  touch $scan_net
  touch $enable_net
  $scan_in disconnect
  [$spare findITerm SI] connect $scan_net
  [$spare findITerm SE] connect $enable_net
  $scan_in connect [dict get $signal_net $output]
  say [format "chain %s goes ahead of %s on %s, %.1f um, SE from %s" [$spare getName] [$best getName] \
    [$clock_net getName] $best_distance [$enable_net getName]]
}

# Keep the used spares and their tie nets out of later repairs
foreach name $cells {
  [dict get $spare_of $name] setDoNotTouch 1
}
foreach net [dict values $changed_nets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Check that every used spare has each input driven and its output loaded
foreach name $cells {
  set inst [dict get $spare_of $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "patch: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    if {[string match spare_*_low [$net getName]]} {
      error "patch: [$inst getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
}

# Write the unrouted change for a logic check, when asked
if {[info exists ::env(ECO_EDIT_ONLY)] && $::env(ECO_EDIT_ONLY)} {
  write_db $out/edit.odb
  say "edit written without routing"
  close $report
  exit 0
}

# Unroute the changed nets and guide them again
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
say "nets routed again: [dict size $changed_nets]"
global_route -end_incremental -allow_congestion

# Take up the wires of nets whose pins lost their access points in an earlier attempt
# The router can stop with DRT-1231 on a pin of a net that the change did not touch, when the
# finished wires leave that pin no access point. eco/report_mask.sh then starts again with the
# pin in ECO_EXTRA_PINS, and its net is routed again along its guides.
foreach pin_name [split [string trim [expr {[info exists ::env(ECO_EXTRA_PINS)] ? $::env(ECO_EXTRA_PINS) : ""}]]] {
  if {$pin_name eq ""} continue
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "patch: no instance for the pin $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "patch: no net on the pin $pin_name"
  }
  set blocked [$iterm getNet]
  if {[dict exists $changed_nets [$blocked getName]]} continue
  set wire [$blocked getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  touch $blocked
  say "$pin_name had no access point; its net [$blocked getName] is routed again"
}

# Route the changed nets around the finished wiring
set start [clock seconds]
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
say "detailed route: [expr {[clock seconds] - $start}] s"

# Compare the cells with the start
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    say "cell $name changed"
    incr changed_cells
  }
}
if {$changed_cells || [dict size $cells_before] != [llength [$block getInsts]]} {
  error "patch: the change moved, resized, added or removed cells"
}
say "every cell is where it was"

# Count the spares used, and the spares left near the register bank and the report queue
set used [dict create]
foreach name $cells {
  set inst [dict get $spare_of $name]
  dict incr used "[dict get $cell_kind $name] [dict get $spare_cluster [$inst getName]]"
}
foreach key [lsort [dict keys $used]] {
  say "used $key: [dict get $used $key]"
}
foreach {unit prefix} {"register bank" u_reg_bank. "report queue" u_report.} {
  set x 0.0
  set y 0.0
  set count 0
  foreach {name inst} $register_of {
    if {[string first $prefix $name] == 0} {
      lassign [centre $inst] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
      incr count
    }
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  foreach kind [lsort [dict keys $free]] {
    set near 0
    foreach inst [dict get $free $kind] {
      lassign [centre $inst] spare_x spare_y
      if {hypot($spare_x - $x, $spare_y - $y) <= 45.0} {
        incr near
      }
    }
    say [format "left %-6s %4d in all, %3d within 45 um of the %s (%.1f, %.1f)" $kind \
      [llength [dict get $free $kind]] $near $unit $x $y]
  }
}

# Check and save
check_antennas -report_file $out/antennas.rpt
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Report the routed length of each new net
report_wire_length -net [lmap name $cells {[dict get $signal_net [dict get $cell_output $name]] getName}] -detailed_route
close $report
