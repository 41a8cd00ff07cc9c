# radar_detector scan shift mode
# Times in ps, capacitances in fF.

# Shift clock
# The scan clock mux u_reg_clock_mux passes clk to the register port side, so clk reaches every flop.
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan mode on. scan_enable stays free, so both shift and capture paths are timed.
set_case_analysis 1 [get_ports scan_mode]

# Cut reg_clk out of the scan clock mux
# reg_clk is not a clock in this mode, and its path through the mux would reach clock pins.
set_disable_timing -from B1 -to Y [get_cells {u_reg_clock_mux.u_select}]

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
set scan_clock [at_mean_arrival clk]

# Scan ports
set_input_delay {*}$scan_clock -max 2000 [get_ports {scan_enable scan_in[*]}]
set_input_delay {*}$scan_clock -min 0 [get_ports {scan_enable scan_in[*]}]
set_output_delay {*}$scan_clock -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0 [get_ports {scan_out[*]}]

# Functional ports, timed against the shift clock
set data_inputs [get_ports {ingress_tdata[*] ingress_tuser ingress_tvalid report_tready capture_tready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set data_outputs [get_ports {report_tdata[*] report_tvalid capture_tdata[*] capture_tuser[*] capture_tvalid capture_tlast reg_ack reg_rdata[*]}]
set_input_delay {*}$scan_clock -max 2000 $data_inputs
set_input_delay {*}$scan_clock -min 0 $data_inputs
set_output_delay {*}$scan_clock -max 2000 $data_outputs
set_output_delay {*}$scan_clock -min 0 $data_outputs

# reg_clk stops at the scan clock mux in this mode, and is budgeted like the data inputs.
set_input_delay {*}$scan_clock -max 2000 [get_ports reg_clk]
set_input_delay {*}$scan_clock -min 0 [get_ports reg_clk]

# Resets
# Both resets are asserted asynchronously and released through a reset synchronizer,
# so the ports carry a bound instead of a budget and no hold check.
set_input_delay {*}$scan_clock 0 [get_ports {rst_n reg_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
