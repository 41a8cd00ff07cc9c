# Timing session at one corner

# Check the settings
foreach name {CHECK_DB CHECK_CORNER TIMING_MODE SDC_FUNC SDC_SHIFT ASAP7_USE_VT MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "read_corner: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(CHECK_CORNER)
set mode $::env(TIMING_MODE)
if {$corner ni {ss ff} || $mode ni {func shift}} {
  puts "read_corner: FAIL corner '$corner' or mode '$mode' unknown (ss or ff, func or shift)"
  exit 1
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_64x28}
if {[info exists ::env(CHECK_THREADS)]} {
  set_thread_count $::env(CHECK_THREADS)
}

# Silence the Liberty warnings that flow/platform.tcl silences
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

# Read Liberty at this corner only
# Two corners in one session can give the fast corner slow values, so every run loads one.
# The fakerams have one typical view, which serves both corners.
puts "read_corner: Liberty at $corner"
define_corners $corner
set tag [string toupper $corner]
foreach vt $::env(ASAP7_USE_VT) {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  puts "read_corner: FAIL the Liberty time unit is not 1 ps"
  exit 1
}

puts "read_corner: database $::env(CHECK_DB)"
read_db $::env(CHECK_DB)

# Find out whether clk has a tree
# Before clock tree synthesis the clk port net drives register clock pins directly.
set clock_port [[ord::get_db_block] findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  puts "read_corner: FAIL the database has no clk port net"
  exit 1
}
set direct_sinks 0
foreach pin [get_pins -quiet -of_objects [get_nets [[$clock_port getNet] getName]]] {
  if {[get_property $pin is_register_clock]} {
    incr direct_sinks
  }
}
set ::clock_tree_built [expr {$direct_sinks == 0}]
puts "read_corner: clock tree [expr {$::clock_tree_built ? {built} : {not built}}] ($direct_sinks register clock pins on the clk port net)"

# Set wire parasitics as flow/platform.tcl does
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

# Read SPEF for this corner, or estimate from the routing guides or the placement
set spef_name SPEF_$tag
set has_guides 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} {
    set has_guides 1
    break
  }
}
if {[info exists ::env($spef_name)] && $::env($spef_name) ne ""} {
  read_spef -corner $corner $::env($spef_name)
  set parasitics "SPEF $::env($spef_name)"
} elseif {$has_guides} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "read_corner: parasitics $parasitics"

# Read the mode's constraints, after the parasitics
# With ::clock_tree_built set, the SDC propagates every clock and takes the port budgets from the tree:
# it picks as reference pin the register nearest the mean clock arrival, so the clock arrivals
# must already be on the parasitics. Read before them, the SDC picked its reference register on
# arrivals without wire parasitics, and a port path on run 014's database read 6.3 ps where the
# sign-off command reads 10.5 (capture_tready to u_capture.holdoff_words[0][13], SS); read after
# them, it reads 10.5.
set sdc_file [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
puts "read_corner: constraints $sdc_file"
read_sdc $sdc_file
