# radar_detector mission mode
# Times in ps, capacitances in fF.

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Register port clock, asynchronous to clk
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan off. The scan clock mux u_reg_clock_mux then passes reg_clk to the register port side,
# and the clock gates' test enable stays low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# Cut clk out of the scan clock mux
# Case analysis on scan_mode leaves clk on the register-port flip-flops as a second clock, so the
# mux's scan arc is disabled by name as well.
set_disable_timing -from A1 -to Y [get_cells {u_reg_clock_mux.u_select}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram Liberty has a typical view only, so its arcs take 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Ingress from the digital front end
set ingress [get_ports {ingress_tdata[*] ingress_tuser ingress_tvalid}]
set_input_delay {*}$core_clock -max 400 $ingress
set_input_delay {*}$core_clock -min 0 $ingress

# Pulse reports to the radio controller
set report [get_ports {report_tdata[*] report_tvalid}]
set_output_delay {*}$core_clock -max 450 $report
set_output_delay {*}$core_clock -min 0 $report
set_input_delay {*}$core_clock -max 400 [get_ports report_tready]
set_input_delay {*}$core_clock -min 0 [get_ports report_tready]

# Capture readout to the DMA
set capture [get_ports {capture_tdata[*] capture_tuser[*] capture_tvalid capture_tlast}]
set_output_delay {*}$core_clock -max 500 $capture
set_output_delay {*}$core_clock -min 0 $capture
set_input_delay {*}$core_clock -max 400 [get_ports capture_tready]
set_input_delay {*}$core_clock -min 0 [get_ports capture_tready]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 2500 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2500 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Scan ports, idle in this mode but timed against clk
set_input_delay {*}$core_clock -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Resets
# Both resets are asserted asynchronously and released through a reset synchronizer,
# so the ports carry a bound instead of a budget and no hold check.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$register_clock 0 [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port crossings
# reg_req and the acknowledge cross through two-flop synchronizers, and address, write data
# and read data are held by the four-phase handshake until the far side has sampled them.
# Each direction is bounded to one period of the receiving clock, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
