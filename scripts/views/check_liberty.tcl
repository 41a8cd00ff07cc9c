# Check of one Liberty view

source [file dirname [info script]]/common.tcl
set design $::env(DESIGN_NAME)
set corner $::env(CHECK_CORNER)
set lib_file $::env(CHECK_LIBERTY)
set library ${design}_$corner
if {![file exists $lib_file]} {
  fail "missing Liberty $lib_file"
}

# Read the view
puts "Check: reading $lib_file"
if {[catch {read_liberty $lib_file} message]} {
  fail "read_liberty: $message"
}
puts "Check: Liberty read"
set cell [get_lib_cells -quiet $library/$design]
if {$cell eq ""} {
  fail "$lib_file has no cell $library/$design"
}

# Compare the operating point with the corner's cell library
proc nominal {file} {
  set stream [open $file]
  set head [read $stream 20000]
  close $stream
  set values {}
  foreach key {nom_voltage nom_temperature} {
    if {![regexp "\\m$key\\s*:\\s*(-?\[0-9.\]+)" $head -> value]} {
      fail "$file has no $key"
    }
    lappend values $value
  }
  return $values
}
set reference [lsearch -inline [corner_liberty_files $corner] *_SEQ_*]
lassign [nominal $lib_file] voltage temperature
lassign [nominal $reference] cell_voltage cell_temperature
puts "Check: $library at $voltage V, $temperature C; [file tail $reference] at $cell_voltage V, $cell_temperature C"
if {abs($voltage - $cell_voltage) > 1e-6 || abs($temperature - $cell_temperature) > 1e-6} {
  fail "$library was not written at the $corner corner"
}

# Compare the ports with the netlist
set expected [read_netlist_ports $::env(CHECK_NETLIST) $design]
set found {}
foreach pin [get_lib_pins -quiet $library/$design/*] {
  if {[$pin is_bus] || [$pin is_bundle]} continue
  dict set found [get_name $pin] [get_property $pin direction]
}
set errors 0
dict for {name direction} $expected {
  if {![dict exists $found $name]} {
    puts "Check: FAIL port $name is missing"
    incr errors
  } elseif {[dict get $found $name] ne $direction} {
    puts "Check: FAIL port $name is [dict get $found $name], the netlist has $direction"
    incr errors
  }
}
dict for {name direction} $found {
  if {![dict exists $expected $name]} {
    puts "Check: FAIL port $name is not in the netlist"
    incr errors
  }
}

# Find the supplies as pg_pin groups
# OpenSTA does not list pg_pin groups as ports, so the text is searched.
set supplies {}
dict for {name direction} [read_netlist_ports $::env(CHECK_PG_NETLIST) $design] {
  if {![dict exists $expected $name]} {
    lappend supplies $name
  }
}
if {![llength $supplies]} {
  fail "the netlist with supply pins has no supply ports"
}
set stream [open $lib_file]
set text [read $stream]
close $stream
set template {\n\s*pg_pin\("?NAME"?\)\s*\{\s*pg_type\s*:\s*primary_(power|ground)\s*;}
foreach name $supplies {
  if {![regexp [string map [list NAME $name] $template] $text]} {
    puts "Check: FAIL supply $name has no pg_pin group"
    incr errors
  }
}

# Compare the cell area with the outline
set stream [open $::env(CHECK_OUTLINE)]
lassign [string trim [read $stream]] width height
close $stream
if {![regexp {\n\s*area\s*:\s*([0-9.]+)} $text -> area]} {
  fail "$lib_file has no cell area"
}
if {abs($area - $width * $height) > 0.01} {
  puts "Check: FAIL cell area $area um2, the outline has [expr {$width * $height}] um2"
  incr errors
}

# Collect the arcs of each port
set clocks {}
foreach pin [get_lib_pins -quiet $library/$design/*] {
  if {[get_property $pin is_clock]} {
    lappend clocks [get_name $pin]
  }
}
set arcs {}
set roles {}
foreach arc_set [$cell timing_arc_sets] {
  # Clock tree path arcs have no from port.
  set from [expr {[$arc_set from] eq "NULL" ? "" : [[$arc_set from] bus_name]}]
  set to [[$arc_set to] bus_name]
  set role [$arc_set role]
  dict incr roles $role
  if {$role in {{min clock tree path} {max clock tree path}}} {
    dict lappend arcs $to tree
  } elseif {$from in $clocks} {
    dict lappend arcs $to clocked
  } else {
    dict lappend arcs $from through
    dict lappend arcs $to through
  }
}

# Require a clocked arc on every timed port
set stream [open $::env(CHECK_PORTS)]
set timed 0
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+) (input|output|inout) (clock|data)$} $line -> name direction kind]} {
    close $stream
    fail "$::env(CHECK_PORTS): can't read '$line'"
  }
  incr timed
  set kinds [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  if {$kind eq "clock"} {
    if {$name ni $clocks} {
      puts "Check: FAIL clock port $name is not a clock pin"
      incr errors
    }
    if {"tree" ni $kinds} {
      puts "Check: FAIL clock port $name has no clock tree path"
      incr errors
    }
  } elseif {"clocked" ni $kinds} {
    puts "Check: FAIL $direction $name has no arc from a clock"
    incr errors
  }
}
close $stream
if {!$timed} {
  fail "$::env(CHECK_PORTS) lists no timed port"
}

set summary [join [lmap {role count} $roles { format "%d %s" $count $role }] ", "]
puts "Check: $library has [dict size $found] ports, [llength $supplies] supplies, clocks $clocks"
puts "Check: arcs $summary"
if {$errors} {
  fail "$errors errors in $lib_file"
}
puts "Check: PASS Liberty $corner, $timed timed ports with arcs"
