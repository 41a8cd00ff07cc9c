# Radar sensing detector: limits of the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power for static drop
[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram_256x128 = 2.4
macro_mw.fakeram7_64x28 = 0.4

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Register port clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ingress from the digital front end
[[timing.port]]
name = ["ingress_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# Pulse reports to the radio controller
[[timing.port]]
name = ["report_tdata*", "report_tvalid"]
modes = ["func"]
output_ns = [0.0, 0.45]

# Capture readout to the DMA
[[timing.port]]
name = ["capture_tdata*", "capture_tuser*", "capture_tvalid", "capture_tlast"]
modes = ["func"]
output_ns = [0.0, 0.5]

# Register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Sustained workload: 90 us at 61.44 Mbeat/s, with no beat lost
[[goal]]
figure = "bench_ingress_beats"
min = 5529

[[goal]]
figure = "bench_dropped_beats"
max = 0

# Sync array keeps pace: some idle cycle in every batch
[[goal]]
figure = "bench_array_idle_cycles"
min = 1

# Outline at the specified starting utilization of 53%: release 1.5's netlist,
# with 23,682 um2 of cells at the floorplan, gives a die of about 74,000 um2
# at 2:1, and the rest covers the cells of late changes that a report, review
# or failing test calls for.
[[goal]]
figure = "die_area_um2"
max = 77000
