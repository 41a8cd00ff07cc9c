# Extracted parasitics of the block

source [file dirname [info script]]/common.tcl
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# Refuse a database without detailed routing
set routed 0
set signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "SPEF: $routed of $signal signal nets have detailed routing"
if {!$routed} {
  fail "$::env(VIEWS_DB) has no detailed routing to extract"
}

# Extract with the platform's rules
# rcx_patterns.rules holds a single model (DensityModel 0), so index 0 is the only process corner
# it supports. The one SPEF serves every timing corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

write_spef $::env(VIEWS_OUT)/$::env(DESIGN_NAME).spef
if {![file exists $::env(VIEWS_OUT)/$::env(DESIGN_NAME).spef]} {
  fail "write_spef left no file"
}
puts [format "SPEF: %s.spef, %.1f MB" $::env(DESIGN_NAME) \
  [expr {[file size $::env(VIEWS_OUT)/$::env(DESIGN_NAME).spef] / 1e6}]]
