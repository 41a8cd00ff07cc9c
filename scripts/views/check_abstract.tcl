# Check of the abstract LEF

source [file dirname [info script]]/common.tcl
set design $::env(DESIGN_NAME)
set lef_file $::env(CHECK_LEF)
set pin_layer $::env(POWER_PIN_LAYER)
set signal_layers $::env(CHECK_PIN_LAYERS)
if {![file exists $lef_file]} {
  fail "missing LEF $lef_file"
}

# Read the abstract over the technology LEF alone
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
puts "Check: reading $lef_file"
if {[catch {read_lef $lef_file} message]} {
  fail "read_lef: $message"
}
puts "Check: LEF read"
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  fail "$lef_file has no macro $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
set errors 0
proc error_line {message} {
  puts "Check: FAIL $message"
  incr ::errors
}

# Compare class and size with the routed outline
set stream [open $::env(CHECK_OUTLINE)]
lassign [string trim [read $stream]] width height
close $stream
set lef_width [um [$master getWidth]]
set lef_height [um [$master getHeight]]
puts "Check: $design [$master getType], $lef_width x $lef_height um, outline $width x $height um"
if {[$master getType] ne "BLOCK"} {
  error_line "class [$master getType], expected BLOCK"
}
if {abs($lef_width - $width) > 0.0005 || abs($lef_height - $height) > 0.0005} {
  error_line "size $lef_width x $lef_height differs from the outline $width x $height"
}

# Collect the pins
set pins {}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] $boxes]
}

# Compare the signal pins with the netlist
set directions {input INPUT output OUTPUT inout INOUT}
set expected [read_netlist_ports $::env(CHECK_NETLIST) $design]
dict for {name direction} $expected {
  if {![dict exists $pins $name]} {
    error_line "port $name has no pin"
    continue
  }
  lassign [dict get $pins $name] io_type sig_type boxes
  if {$io_type ne [dict get $directions $direction]} {
    error_line "pin $name is $io_type, the netlist has $direction"
  }
  if {$sig_type ne "SIGNAL"} {
    error_line "pin $name is $sig_type, expected SIGNAL"
  }
  if {![llength $boxes]} {
    error_line "pin $name has no shape"
  }
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {$layer ni $signal_layers} {
      error_line "pin $name is on $layer, expected one of $signal_layers"
    }
    if {$x0 > 0 && $y0 > 0 && $x1 < [$master getWidth] && $y1 < [$master getHeight]} {
      error_line "pin $name does not reach the outline"
    }
  }
}

# Compare the supply pins with the netlist that has them
set supplies {}
dict for {name direction} [read_netlist_ports $::env(CHECK_PG_NETLIST) $design] {
  if {[dict exists $expected $name]} continue
  lappend supplies $name
  if {![dict exists $pins $name]} {
    error_line "supply $name has no pin"
    continue
  }
  lassign [dict get $pins $name] io_type sig_type boxes
  if {$sig_type ni {POWER GROUND}} {
    error_line "supply pin $name is $sig_type"
  }
  if {![llength $boxes]} {
    error_line "supply pin $name has no shape"
  }
  foreach box $boxes {
    if {[lindex $box 0] ne $pin_layer} {
      error_line "supply pin $name has a shape on [lindex $box 0], expected $pin_layer"
      break
    }
  }
}
if {![llength $supplies]} {
  error_line "the netlist with supply pins has no supply ports"
}
dict for {name pin} $pins {
  if {![dict exists $expected $name] && $name ni $supplies} {
    error_line "pin $name is not in the netlist"
  }
}

# Check the obstructions
# Every routing layer below the supply pin layer must be covered. On the pin layer, no
# obstruction may overlap a supply pin, or the top level could not connect to it.
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict set covered $layer [expr {([dict exists $covered $layer] ? [dict get $covered $layer] : 0.0) \
    + double([$box getDX]) * [$box getDY]}]
  if {$layer ne $pin_layer} continue
  foreach name $supplies {
    foreach shape [lindex [dict get $pins $name] 2] {
      lassign $shape shape_layer x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error_line "an obstruction on $pin_layer covers supply pin $name"
        break
      }
    }
  }
}
set area [expr {double([$master getWidth]) * [$master getHeight]}]
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $pin_layer} break
  lappend routing_layers [$layer getName]
}
foreach layer $routing_layers {
  set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / $area : 0.0}]
  if {$share < 0.95} {
    error_line [format "obstruction on %s covers %.1f%% of the outline" $layer [expr {100 * $share}]]
  }
}

set signal_count [dict size $expected]
puts "Check: $signal_count signal pins on $signal_layers, supplies $supplies on $pin_layer"
puts "Check: obstructions on [join [dict keys $covered] " "]"
if {$errors} {
  fail "$errors errors in $lef_file"
}
puts "Check: PASS LEF"
