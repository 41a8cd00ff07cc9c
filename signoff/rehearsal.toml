# Metal-only change rehearsal
# Run with -D layout=build/rehearsal/final, the database of eco/rehearsal.tcl.
include = "signoff/radar_detector.toml"

[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a change in the metal layers only, on the spare cells of the release database"
