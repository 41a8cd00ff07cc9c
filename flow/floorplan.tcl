# radar_detector floorplan

source flow/platform.tcl
source flow/scan.tcl
read_physical_views
read_verilog $::env(FLOW_BUILD)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FUNC)
set_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Sum the synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "Netlist: %d cells, %.1f um2 of cells, %.1f um2 of macros" $cell_count $cell_area $macro_area]

# Add the growth of the scan swap
# Every flop but the synchronizer stages becomes an SDFH, which is larger.
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive tag]} continue
  if {[string match "*_sync.*" [$inst getName]]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$tag]
  set scan_growth [expr {$scan_growth + [um [$scan_master getWidth]] * [um [$scan_master getHeight]] \
    - [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cell_area [expr {$cell_area + $scan_growth}]
puts [format "Netlist: %.1f um2 more for the scan flops" $scan_growth]

# Find the macros by master and wrapper name
# Names differ in their hierarchy separators between tools, so only the distinctive word is matched.
proc find_macros {master_name word count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "*${word}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master_name with $word, found [llength $found]"
  }
  set named [lmap inst $found { list [$inst getName] $inst }]
  return [lmap entry [lsort -dictionary -index 0 $named] { lindex $entry 1 }]
}

set capture [find_macros fakeram_256x128 u_capture_ram 4]
set window [find_macros fakeram_256x64 u_window_ram 4]
set reference [find_macros fakeram7_256x32 u_reference_ram 1]
set delay_lines [find_macros fakeram_256x64 u_delay_line 8]
set descriptor [find_macros fakeram_256x64 u_descriptor_ram 1]
set tree [find_macros fakeram7_64x28 u_tree_ram 1]

# Arrange the band from west to east
# Each column stacks macros from the top edge down, so that two 42 um memories fill the
# band beside the 84 um capture memories. A pair of columns faces its pins across one channel
# (MY then R0). A single column keeps a channel on its pin side. Non-pin edges abut, which puts
# the reference memory between the two window columns. The tree memory sits above the descriptor
# memory at the core edge, because below it the 6 um macro lost its supply connection to M6.
set units [list \
  [list [lrange $capture 0 0] [lrange $capture 1 1]] \
  [list [lrange $capture 2 2] [lrange $capture 3 3]] \
  [list [lrange $window 0 1] $reference] \
  [list [lrange $window 2 3]] \
  [list [lrange $delay_lines 0 1] [lrange $delay_lines 2 3]] \
  [list [lrange $delay_lines 4 5] [lrange $delay_lines 6 7]] \
  [list [concat $tree $descriptor]]]
set channel $::env(MACRO_CHANNEL)
set band_width 0.0

# Leave a gap between stacked macros
# Abutted, the lower memory's topmost pin (rd_out[0]) lies within M4 spacing of the upper
# memory's obstruction, and the router left a marker at each such pair.
set stack_gap 2.16
set band_depth 0.0
foreach unit $units {
  foreach column $unit {
    set column_width 0.0
    set column_depth [expr {-$stack_gap}]
    foreach inst $column {
      set column_width [expr {max($column_width, [um [[$inst getMaster] getWidth]])}]
      set column_depth [expr {$column_depth + [um [[$inst getMaster] getHeight]] + $stack_gap}]
    }
    set band_width [expr {$band_width + $column_width}]
    set band_depth [expr {max($band_depth, $column_depth)}]
  }
  set band_width [expr {$band_width + $channel}]
}

# Size the core from the netlist
# The band sets the least width. Where it is wider than the aspect allows, the core takes the
# band's width and keeps the target utilization, and the aspect follows.
set row_height 0.27
set site_width 0.054
set grid 2.16
set halo $::env(MACRO_HALO)
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $target}]

# Allow for the well taps and end caps, one each 25 um of row and two a row
set tap_cell [[ord::get_db] findMaster TAPCELL_ASAP7_75t_$primary_tag]
set tap_area [expr {[um [$tap_cell getWidth]] * [um [$tap_cell getHeight]]}]
set tap_estimate [expr {$core_area / $row_height / 25.0 + 2.0 * sqrt($core_area / $aspect) / $row_height}]
set cell_area [expr {$cell_area + $tap_estimate * $tap_area}]
set core_area [expr {($cell_area + $macro_area) / $target}]
puts [format "Core: %.0f taps and end caps estimated" $tap_estimate]
set core_width [expr {sqrt($core_area * $aspect)}]
if {$core_width < $band_width} {
  puts [format "Core: the macro band (%.1f um) is wider than the %.1f um that aspect %s gives" $band_width $core_width $aspect]
  set core_width $band_width
}
set core_width [expr {ceil($core_width / $grid) * $grid}]
set core_height [expr {ceil($core_area / $core_width / $grid) * $grid}]

# Keep the frozen outline where the settings give one
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  puts [format "Core: the frozen outline replaces the sized core of %.2f x %.2f um" $core_width $core_height]
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
}
set least_height [expr {ceil(($band_depth + 2 * $halo + 10.0) / $grid) * $grid}]
if {$core_height < $least_height} {
  puts [format "Core: height raised from %.2f to %.2f um to leave rows under the band" $core_height $least_height]
  set core_height $least_height
}
puts [format "Core: %.2f x %.2f um, aspect %.2f, utilization %.1f%%" $core_width $core_height \
  [expr {$core_width / $core_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Create the outline and rows
# The margin is a multiple of 2.16 um, where rows (0.27 um) and M4 tracks (0.048 um) meet, so that
# macros flush with the core's top edge have their pins on track.
set margin $::env(CORE_MARGIN)
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# Place the macro band along the north edge
set x $core_lx
foreach unit $units {
  set orientations [expr {[llength $unit] == 2 ? {MY R0} : {MY}}]
  foreach column $unit orientation $orientations {
    set y [expr {$core_uy + $stack_gap}]
    set column_width 0.0
    foreach inst $column {
      set master [$inst getMaster]
      set y [expr {$y - $stack_gap - [um [$master getHeight]]}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      set column_width [expr {max($column_width, [um [$master getWidth]])}]
    }
    set x [expr {$x + $column_width}]
    if {$orientation eq "MY"} {
      set x [expr {$x + $channel}]
    }
  }
}
set band_bottom [expr {$core_uy - $band_depth}]

# Put a keep-out halo on every macro
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}

# Cut rows under the macros and their halos, then place end caps and well taps
set tap_master TAPCELL_ASAP7_75t_$primary_tag
cut_rows -endcap_master $tap_master -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

# Place the pins from the pin order file
set pin_file [open $::env(PIN_ORDER_FILE)]
set pins {south {} west {}}
while {[gets $pin_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(south|west)\s+(\d+)\s+(\S+)\s*$} $line -> edge position name]} {
    error "pin order file: can't read '$line'"
  }
  dict lappend pins $edge [list $position $name]
}
close $pin_file

# South edge: clk and rst_n at the middle, the pins before them over the west half and the
# pins after them over the east half
set south [lmap entry [lsort -integer -index 0 [dict get $pins south]] {lindex $entry 1}]
set middle [lsearch $south clk]
set track 0.048
set edge_space 2.0
set center [expr {$die_ux / 2.0}]
proc on_track {value} { return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}] }
proc spread {names from to} {
  set count [llength $names]
  set step [expr {($to - $from) / double(max($count - 1, 1))}]
  set result {}
  foreach name $names {
    lappend result $name [on_track $from]
    set from [expr {$from + $step}]
  }
  return $result
}
set locations [concat \
  [spread [lrange $south 0 [expr {$middle - 1}]] $edge_space [expr {$center - 2.0}]] \
  [spread [lrange $south $middle [expr {$middle + 1}]] [expr {$center - 0.5}] [expr {$center + 0.5}]] \
  [spread [lrange $south [expr {$middle + 2}] end] [expr {$center + 2.0}] [expr {$die_ux - $edge_space}]]]
foreach {name x} $locations {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.4} -force_to_die_boundary
}

# West edge: below the band
set west [lmap entry [lsort -integer -index 0 [dict get $pins west]] {lindex $entry 1}]
foreach {name y} [spread $west [expr {$core_ly + 1.0}] [expr {$band_bottom - $halo - 1.0}]] {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.4 0.024} -force_to_die_boundary
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins missing from the pin order file: $unplaced"
}

# Build the power grid
source flow/pdn.tcl

# Swap flops for scan flops
swap_scan_flops

# Report and save
report_design_area
write_db $::env(FLOW_BUILD)/2_floorplan.odb
write_def $::env(FLOW_BUILD)/2_floorplan.def
