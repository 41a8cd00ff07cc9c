# Connectivity dump for the power split

read_db $::env(POWER_DB)
set out [open $::env(POWER_NETLIST) w]

# Write each instance with the loads of its outputs
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
  puts $out [join [list [$inst getName] [$master getName] [join $loads " "]] "\t"]
}

# Write the loads of the clock ports
foreach port {clk reg_clk} {
  set loads {}
  foreach load [[[ord::get_db_block] findNet $port] getITerms] {
    lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  puts $out [join [list "port:$port" port [join $loads " "]] "\t"]
}
close $out
puts "dump_netlist: wrote $::env(POWER_NETLIST)"
