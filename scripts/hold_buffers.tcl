# Hold buffer area check

set limit [expr {[info exists ::env(HOLD_BUFFER_MAX)] ? $::env(HOLD_BUFFER_MAX) : 10.0}]

# Match the names that repair_timing -hold gives its buffers (hold1, hold2, ...)
set pattern [expr {[info exists ::env(HOLD_BUFFER_PATTERN)] ? $::env(HOLD_BUFFER_PATTERN) : {^hold[0-9]+$}}]

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "hold_buffers: FAIL CHECK_DB is not set or can't be read"
  exit 1
}
puts "hold_buffers: database $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sum the standard-cell area and the matched buffers
# Taps count as standard cells, and fill, decap and macros do not.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      lappend strays "[$inst getName] ([$master getName])"
    }
  }
}
if {$cell_area <= 0} {
  puts "hold_buffers: FAIL no standard cells in $::env(CHECK_DB)"
  exit 1
}

# Report by master
puts "hold_buffers: $hold_count instances match '$pattern'"
dict for {name count} $hold_masters {
  puts [format "hold_buffers:   %6d  %s" $count $name]
}
if {[llength $strays]} {
  puts "hold_buffers: FAIL [llength $strays] matched instances are no buffers: [lrange $strays 0 9]"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set ok [expr {$share < $limit}]
puts [format "hold_buffers: %.1f um2 of %.1f um2 standard-cell area, %.2f%% (under %.0f%%) %s" \
  $hold_area $cell_area $share $limit [expr {$ok ? "ok" : "FAIL"}]]
if {!$ok} {
  puts "hold_buffers: FAIL"
  exit 1
}
puts "hold_buffers: PASS"
