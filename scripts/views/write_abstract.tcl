# Abstract LEF of the block

source [file dirname [info script]]/common.tcl
read_db $::env(VIEWS_DB)
set design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_layer $::env(POWER_PIN_LAYER)
set lef_file $::env(VIEWS_OUT)/$design.lef
proc um {value} { return [expr {$value / double($::dbu)}] }

# Write the abstract
# Every layer that carries a wire or a strap is obstructed over the whole block, which keeps the
# top level off the routed area without listing the block's own shapes.
write_abstract_lef -bloat_occupied_layers $lef_file.raw

# Collect the supply pin shapes on the pin layer
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $pin_layer} {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {![llength $pin_boxes]} {
  fail "no supply pins on $pin_layer"
}

proc inside_pin {box} {
  lassign $box x0 y0 x1 y1
  foreach pin $::pin_boxes {
    lassign $pin px0 py0 px1 py1
    if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
      return 1
    }
  }
  return 0
}

# Find shapes on the pin layer that are not supply pins
# Straps and the vias below them must lie inside a pin, and no signal wire may reach the layer.
set stray 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          if {[[$via getTopLayer] getName] ne $pin_layer} continue
        } elseif {[[$sbox getTechLayer] getName] ne $pin_layer} {
          continue
        }
        if {![inside_pin [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]} {
          incr stray
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    $decoder begin [$net getWire]
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getName] eq $pin_layer} {
        incr stray
        break
      }
    }
  }
}

# Drop the obstruction on the pin layer
# Only supply pins lie on that layer, and an obstruction over them would stop the top-level grid
# from joining them there.
set stream [open $lef_file.raw]
set text [read $stream]
close $stream
if {$stray} {
  puts "Abstract: $stray shapes on $pin_layer are not supply pins, so its obstruction is kept"
} else {
  set pattern "\n    LAYER $pin_layer ;\n\[^\n\]*RECT\[^\n\]*\n"
  if {[regsub -all $pattern $text "\n" text] != 1} {
    fail "the abstract has no single obstruction on $pin_layer to drop"
  }
  puts "Abstract: obstruction on $pin_layer dropped, its [llength $pin_boxes] shapes are all supply pins"
}
set stream [open $lef_file w]
puts -nonewline $stream $text
close $stream
file delete $lef_file.raw

# Report the outline for the check
set die [$block getDieArea]
set outline [format "%.3f %.3f" [um [$die dx]] [um [$die dy]]]
set stream [open $::env(VIEWS_WORK)/outline.txt w]
puts $stream $outline
close $stream
puts "Abstract: $design [lindex $outline 0] x [lindex $outline 1] um, [llength [$block getBTerms]] pins"
