# Radar sensing detector, checks of every release
# The including configuration sets the design, the synthesis netlist and the layout in [vars].
design = "$design"

# 150,000 cells take longer than the default time-outs allow
patience = 3

[files]
synth = "$synth"
odb = "$layout.odb"
gds = "$layout.gds"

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

# Ports that the locked limits leave out, as the specification sets them
[[timing.port]]
name = ["report_tready", "capture_tready", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4]

# Scan shift at 10 ns: every port has 2 ns each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Scan chains can end on register-port flops, which reg_clk clocks in mode func. The chains are
# stitched by location in the placement stage, so which flops end them follows the placement (run
# 010: chains 1 to 4, one of them on reg_reset_pipeline[0]; run 011: chain 4 on u_reg_port.reg_ack),
# and the entry names them by pattern. Every name must match a crossing, so a chain that ends on
# the reset pipeline again needs it added. The entry stands ahead of the register-port entries,
# because an entry takes only crossings that no earlier entry has taken.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_reg_port.*"]
to = ["scan_out"]
reason = "scan_out is read only in mode shift, where the scan clock mux clocks the register-port flops from clk; in mode func the ports are idle"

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
reason = "the port loads address, write bit and write data only with a new request and no reset clears them, so they hold while the bank can take them through its synchronized request; the bank's read data register has no reset and loads only while the bank serves the access, so it holds until the port has sampled it after the synchronized acknowledge"

# Power is taken over the measured window of the workload
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"


# Release 1.1: a tenth below release 1.0's 157.3 mW (run 010), on the same workload window and corner
[[goal]]
figure = "power_mw"
max = 141.5
