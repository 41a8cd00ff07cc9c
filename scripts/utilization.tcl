# Core utilization check

set start_target [expr {[info exists ::env(UTILIZATION_START)] ? $::env(UTILIZATION_START) : 53.0}]
set start_tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 1.0}]
set final_limit [expr {[info exists ::env(UTILIZATION_MAX)] ? $::env(UTILIZATION_MAX) : 70.0}]

# Measure one database
# Taps count as standard cells. Fill and decap cells are left out, because they only fill gaps.
proc utilization {path} {
  if {![file readable $path]} {
    puts "utilization: FAIL can't read $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [set block [$chip getBlock]] eq "NULL"} {
    puts "utilization: FAIL $path has no block"
    exit 1
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      incr fill
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  if {$core_area <= 0 || $cells == 0} {
    puts "utilization: FAIL $path has no core area or no cells"
    exit 1
  }
  set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "utilization: %s: %d cells %.1f um2, %d macros %.1f um2, %d fill and decap left out, core %.1f um2" \
    $path $cells $cell_area $macros $macro_area $fill $core_area]
  odb::dbDatabase_destroy $db
  return $percent
}

set failures 0
set measured 0

# Floorplan against the starting utilization
if {[info exists ::env(FLOORPLAN_DB)] && $::env(FLOORPLAN_DB) ne ""} {
  set figure [utilization $::env(FLOORPLAN_DB)]
  set ok [expr {abs($figure - $start_target) <= $start_tolerance}]
  puts [format "utilization: floorplan %.2f%% (target %.1f%% within %.1f points) %s" \
    $figure $start_target $start_tolerance [expr {$ok ? "ok" : "FAIL"}]]
  incr failures [expr {!$ok}]
  incr measured
}

# Final database against the limit
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set figure [utilization $::env(CHECK_DB)]
  set ok [expr {$figure <= $final_limit}]
  puts [format "utilization: final %.2f%% (at most %.1f%%) %s" $figure $final_limit [expr {$ok ? "ok" : "FAIL"}]]
  incr failures [expr {!$ok}]
  incr measured
}

if {$measured == 0} {
  puts "utilization: FAIL neither FLOORPLAN_DB nor CHECK_DB is set"
  exit 1
}
if {$failures} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
