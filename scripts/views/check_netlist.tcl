# Check of the logical netlist

source [file dirname [info script]]/common.tcl
set design $::env(DESIGN_NAME)
set netlist $::env(CHECK_NETLIST)
if {![file exists $netlist]} {
  fail "missing netlist $netlist"
}

# Link the netlist against one corner's Liberty
# Every cell must have a timing view, so a link warning is a failure.
read_corner_liberty ss
puts "Check: reading $netlist"
if {[catch {read_verilog $netlist} message]} {
  fail "read_verilog: $message"
}
if {[catch {link_design $design} message]} {
  fail "link_design: $message"
}
puts "Check: netlist read"

# Count what was linked
set cells [get_cells *]
set macros 0
set unlinked {}
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {[sta::find_liberty_cell $master] eq "NULL"} {
    lappend unlinked $master
  } elseif {[string match fakeram* $master]} {
    incr macros
  }
}
set ports [llength [get_ports *]]
puts "Check: $design has [llength $cells] cells, $macros of them macros, $ports ports"
if {[llength $unlinked]} {
  fail "[llength $unlinked] cells have no Liberty view: [lsort -unique $unlinked]"
}
if {$macros != $::env(CHECK_MACROS)} {
  fail "expected $::env(CHECK_MACROS) macros"
}
puts "Check: PASS netlist"
