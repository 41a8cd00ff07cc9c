# Release 1.3: report mask, a metal-only change on release 1.2
# The design is the patched copy that make writes from eco/report_mask, the synthesis netlist is
# that copy's, and the layout is the metal change on the rebuilt release 1.2 database.
include = ["signoff/radar_detector.limits.toml", "signoff/radar_detector.common.toml"]
name = "radar_detector-eco"

[vars]
design = "build/eco/source/design.json"
synth = "build/eco/flow/1_synth.v"
layout = "build/eco/final"

# Base layers, pins and outline of the release 1.2 database
[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.2's base layers are final, so the report mask is made in the metal layers on its spare cells"

# The read data's new sources, in spare flip-flops
# The report mask and the held ID and REPORT_MASK decodes join the read data on its way to the
# register port. Their names follow the spares that the patch takes (eco/report_mask/patch.tcl).
[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["spare_*_flop_*"]
to = ["u_reg_port.reg_rdata"]
reason = "the mask and the held decodes settle in the access cycle and hold until the next request, and the port samples them with the read data after the synchronized acknowledge"

# Spares only: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Macro clock monitor, on the patched bench
[[extra_bench]]
top = "radar_detector_tb"
files = ["build/eco/source/tb/radar_detector_tb.sv", "build/eco/source/tb/macro_clock_monitor.sv"]
inc = ["build/eco/source/tb"]
plusargs = ["+test=resetlength", "+test=scanmode"]
