# Radar sensing detector
include = ["signoff/radar_detector.limits.toml", "signoff/radar_detector.common.toml"]

[vars]
design = "design.json"
synth = "build/flow/1_synth.v"
layout = "build/flow/final"

# Macro clock monitor, and the held access monitor bound into the register bank
[[extra_bench]]
top = "radar_detector_tb"
files = ["tb/radar_detector_tb.sv", "tb/macro_clock_monitor.sv", "tb/held_access_monitor.sv"]
inc = ["tb"]
plusargs = ["+test=resetlength", "+test=scanmode"]
