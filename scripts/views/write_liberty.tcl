# Liberty timing model of the block at one corner

source [file dirname [info script]]/common.tcl
set corner $::env(VIEWS_CORNER)
set design $::env(DESIGN_NAME)
set library ${design}_$corner
set lib_file $::env(VIEWS_OUT)/$library.lib

# Read this corner's Liberty alone
# With several corners loaded, the model takes the slow corner's clock-to-output at every corner.
read_corner_liberty $corner
read_db $::env(VIEWS_DB)

# Read the constraints with propagated clocks
# The flag makes sdc.tcl propagate every clock and take port budgets from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_wire_parasitics

# Annotate parasitics
# A routed database must come with its SPEF, because an estimate would ignore the routes.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
  set source "SPEF [file tail $::env(VIEWS_SPEF)]"
} elseif {$routed} {
  fail "$routed nets are routed, but no SPEF was given"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set source "global route estimate"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}
puts "Model: $corner corner, parasitics from $source"

# Report the block's own slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Model: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]

# List the ports that the model must time
# A port is timed when a clock reaches it or a path through it has a finite slack. Ports held
# constant by case analysis carry no arc.
set ports_file [open $::env(VIEWS_WORK)/$library.ports w]
set timed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin]} {
    puts $ports_file "$name $direction clock"
    incr timed
    continue
  }
  if {[sta::pin_sim_logic_value $pin] ne "X"} continue
  set late [get_property $port slack_max]
  set early [get_property $port slack_min]
  if {$late ne "INF" || $early ne "INF"} {
    puts $ports_file "$name $direction data"
    incr timed
  }
}
close $ports_file
puts "Model: $timed timed ports of [llength [get_ports *]]"

# Write the model
write_timing_model -library_name $library -cell_name $design $lib_file.raw

# Turn the supply ports into pg_pin groups
# write_timing_model writes them as plain input pins, which a top level would time and connect as signals.
set stream [open $lib_file.raw]
set text [read $stream]
close $stream
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  fail "the model has no nom_voltage"
}
set supplies {}
set supply_names {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type eq "POWER"} {
    lappend supplies [$bterm getName] primary_power $voltage
    lappend supply_names [$bterm getName]
  } elseif {$type eq "GROUND"} {
    lappend supplies [$bterm getName] primary_ground 0.0
    lappend supply_names [$bterm getName]
  }
}
set voltage_maps ""
foreach {name type level} $supplies {
  set pattern "\n    pin\\(\"$name\"\\) \{\n\[^\{\}\]*\}\n"
  set group "\n    pg_pin(\"$name\") \{\n      pg_type : $type;\n      voltage_name : $name;\n    \}\n"
  if {[regsub $pattern $text $group text] != 1} {
    fail "the model has no plain pin group for supply $name"
  }
  append voltage_maps "  voltage_map ($name, $level);\n"
}
if {[regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_maps" text] != 1} {
  fail "can't place the voltage maps"
}

# Give the cell the outline's area
# write_timing_model sums the areas of the cells inside, which leaves out the channels and margins.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [format "%.3f" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
if {[regsub {(\n\s*area\s*:\s*)[0-9.]+} $text "\\1$area" text] != 1} {
  fail "the model has no cell area"
}

set stream [open $lib_file w]
puts -nonewline $stream $text
close $stream
file delete $lib_file.raw
puts [format "Model: %s.lib, %.0f kB, area %s um2, supplies %s at %s V" $library \
  [expr {[file size $lib_file] / 1e3}] $area [join $supply_names " "] $voltage]
