# Check of the SPEF view

source [file dirname [info script]]/common.tcl
set design $::env(DESIGN_NAME)
set spef_file $::env(CHECK_SPEF)
if {![file exists $spef_file]} {
  fail "missing SPEF $spef_file"
}

# Check the header
set stream [open $spef_file]
set header [read $stream 4000]
close $stream
if {![regexp {\*DESIGN\s+"([^"]+)"} $header -> spef_design]} {
  fail "$spef_file has no *DESIGN line"
}
if {$spef_design ne $design} {
  fail "$spef_file is for $spef_design, not $design"
}

# Read the SPEF onto the database
read_corner_liberty ss
read_db $::env(CHECK_DB)
puts "Check: reading $spef_file"
if {[catch {read_spef $spef_file} message]} {
  fail "read_spef: $message"
}
puts "Check: SPEF read"

# Find drivers without parasitics
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set section ""
set counts {}
set unannotated {}
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
  } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $section ne ""} {
    dict lappend unannotated $section $pin
  } elseif {[string trim $line] ne ""} {
    fail "can't read the annotation report line '$line'"
  }
}
foreach section {unannotated {partially unannotated}} {
  if {![dict exists $counts $section]} {
    fail "the annotation report has no count of $section drivers"
  }
}

# Allow only drivers that have no load
# Such a net has a single pin and no wire, so nothing is extracted for it.
set loaded {}
foreach name [expr {[dict exists $unannotated unannotated] ? [dict get $unannotated unannotated] : {}}] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name is not in the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  set loads 0
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] in {input inout}} {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] in {output inout}} {
      incr loads
    }
  }
  if {$loads} {
    lappend loaded $name
  }
}
set partial [dict get $counts {partially unannotated}]
puts [format "Check: %d drivers without parasitics (%d of them with loads), %d partially annotated" \
  [dict get $counts unannotated] [llength $loaded] $partial]
if {[llength $loaded]} {
  fail "drivers with loads but no parasitics: [lrange $loaded 0 9]"
}
if {$partial} {
  fail "$partial drivers are partially annotated: [lrange [dict get $unannotated {partially unannotated}] 0 9]"
}
puts "Check: PASS SPEF"
