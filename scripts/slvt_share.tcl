# SLVT share of the placed cells

# Read the database named by the environment
read_db $::env(CHECK_DB)
set limit 25.0

# Count standard cells by threshold flavour, leaving out macros, taps and fill
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]} {
    continue
  }
  incr total
  if {[string match "*_ASAP7_75t_SL" $name]} {
    incr slvt
  }
}
if {$total == 0} {
  puts "slvt_share: FAIL no standard cells in $::env(CHECK_DB)"
  exit 1
}
set share [expr {100.0 * $slvt / $total}]
puts [format "slvt_share: %d of %d cells are SLVT, %.1f%% (limit %.0f%%)" $slvt $total $share $limit]
if {$share > $limit} {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"
