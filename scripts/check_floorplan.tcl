# radar_detector floorplan check
#
# Run from the project root:
#   openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
# with FLOORPLAN_DB, PLACED_DB and the flow settings (flow/settings.mk) in the environment,
# as 'make flow-ci' does. Exits non-zero on the first failed group.

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}
proc finish_group {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
  }
}
foreach name {FLOORPLAN_DB PLACED_DB CORE_UTILIZATION MACRO_HALO MAX_ROUTING_LAYER POWER_PIN_LAYER PIN_ORDER_FILE SCAN_CHAINS} {
  if {![info exists ::env($name)]} {
    puts "check_floorplan: $name is not set"
    exit 1
  }
}

# Utilization at the floorplan
puts "Utilization at the floorplan ($::env(FLOORPLAN_DB))"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [expr {double([$floorplan getDbUnitsPerMicron])}]
set core [$floorplan getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set used [expr {$used + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
set target $::env(CORE_UTILIZATION)
check [expr {abs($utilization - $target) <= 5.0}] \
  [format "utilization %.1f%% within 5 points of the %s%% target (cells and macros over core)" $utilization $target]
finish_group

# Everything else on the placed database
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo_dbu [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]

# Macros
puts "Macros in the north band ($::env(PLACED_DB))"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] == 19}] "19 macros ([llength $macros] found)"
set column_tops {}
foreach inst $macros {
  set box [$inst getBBox]
  dict set column_tops [$box xMin] [expr {max([dict exists $column_tops [$box xMin]] ? [dict get $column_tops [$box xMin]] : 0, [$box yMax])}]
}
dict for {column top} $column_tops {
  check [expr {$top == [$core yMax]}] "column at x [expr {$column / double([$block getDbUnitsPerMicron])}] um flush with the north core edge"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  check [expr {[$inst getOrient] in {R0 MY}}] "$name orientation [$inst getOrient]"
  set band_bottom [expr {[$core yMax] - round(86.16 * [$block getDbUnitsPerMicron])}]
  check [expr {[$box yMax] <= [$core yMax] && [$box yMin] >= $band_bottom}] "$name inside the 86.16 um band at the north core edge"
  check [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}] "$name inside the core"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
  set halo [$inst getHalo]
  check [expr {$halo ne "NULL" && [$halo xMin] >= $halo_dbu && [$halo yMin] >= $halo_dbu}] "$name keep-out halo of $::env(MACRO_HALO) um"
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      check 0 "$name overlaps [$other getName]"
    }
  }
}

# Rows keep out of the macros and their halos
set crossing 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_dbu && [$box xMin] - $halo_dbu < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo_dbu && [$box yMin] - $halo_dbu < [$row_box yMax]} {
      incr crossing
    }
  }
}
check [expr {$crossing == 0}] "no row under a macro or its halo ($crossing found)"
finish_group

# Pins against the pin order file
puts "Pins against $::env(PIN_ORDER_FILE)"
set pin_file [open $::env(PIN_ORDER_FILE)]
set listed {}
set previous {}
set order_ok 1
set edge_ok 1
set read_ok 1
while {[gets $pin_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(south|west)\s+(\d+)\s+(\S+)\s*$} $line -> edge position name]} {
    check 0 "pin order file line '$line'"
    set read_ok 0
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    check 0 "$name is placed"
    continue
  }
  lappend listed $name
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$edge eq "south"} {
    set on_edge [expr {[$box yMin] == [$die yMin]}]
    set coordinate [$box xMin]
  } else {
    set on_edge [expr {[$box xMin] == [$die xMin]}]
    set coordinate [$box yMin]
  }
  if {!$on_edge} {
    check 0 "$name on the $edge edge"
    set edge_ok 0
  }
  if {[dict exists $previous $edge] && $coordinate <= [dict get $previous $edge]} {
    check 0 "$name after the previous $edge pin"
    set order_ok 0
  }
  dict set previous $edge $coordinate
}
close $pin_file
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
check $read_ok "pin order file read"
check [expr {[llength $listed] == $signal_ports}] "[llength $listed] listed pins of $signal_ports signal ports"
check $edge_ok "every pin on its edge"
check $order_ok "pins in file order along each edge"
finish_group

# Scan chains
puts "Scan chains"
set synchronizer_flops 0
foreach inst [$block getInsts] {
  if {[string match "*_sync.*" [$inst getName]] && [string match "*DFF*" [[$inst getMaster] getName]]} {
    incr synchronizer_flops
  } elseif {[string match "*_sync.*" [$inst getName]] && [string match "SDF*" [[$inst getMaster] getName]]} {
    check 0 "[$inst getName] is a scan flop"
  }
}
check [expr {$synchronizer_flops == 8}] "8 synchronizer flops kept off the chains ($synchronizer_flops found)"
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set seen {}
  while {$net ne "NULL" && $length < 100000} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [[$iterm getInst] findITerm QN]
      }
    }
    if {$next eq "NULL" || [dict exists $seen [$next getInst]]} break
    dict set seen [$next getInst] 1
    incr length
    set net [$next getNet]
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check [expr {$shortest > 0}] "$::env(SCAN_CHAINS) chains stitched (lengths $lengths)"
check [expr {$longest - $shortest <= max(1, $longest / 50)}] "chain lengths within 2% ($shortest to $longest)"
finish_group

# Routing layers and supply pins
puts "Layers"
set limits [open signoff/radar_detector.limits.toml]
set top_layer ""
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
check [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), top layer in the limits '$top_layer'"
check [expr {[$block getMaxRoutingLayer] <= [[[$block getTech] findLayer $top_layer] getRoutingLevel]}] \
  "database routing limit at or below $top_layer"
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  check [expr {[dict keys $layers] eq [list $::env(POWER_PIN_LAYER)]}] "$supply pins on [dict keys $layers]"
}
finish_group

puts "check_floorplan: all passed"
