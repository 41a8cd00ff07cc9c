# Radar sensing detector
include = "signoff/radar_detector.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# SRAM macros, simulated with the project's models because the kit's OR each write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/radar_detector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/radar_detector.shift.sdc"]

# Scan chains are stitched in the layout flow
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the eight chains are inserted by the layout flow"

# Register port crossings between reg_clk and clk
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "both resets assert asynchronously and release through a two-stage reset synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_reg_port.core_request", "u_reg_bank.core_acknowledge"]
reason = "the request and acknowledge levels of the four-phase handshake each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_reg_port.core_write", "u_reg_port.core_address", "u_reg_port.core_write_data", "u_reg_bank.core_read_data"]
reason = "address, write data and read data are held by the handshake until the synchronized request or acknowledge has been seen"

# Power is taken over the measured window of the workload
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
