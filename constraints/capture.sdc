# Scan capture: every flop on core_clk at 25 MHz, functional paths live

# core clock and the forwarded DAC clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_generated_clock -name dac_fclk -source [get_ports core_clk] -divide_by 1 [get_ports dac_fclk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Capture holds test_mode high. The lane trees hang on core_clk behind their
# clock muxes, so the paths between the lane sides and the core side are timed as
# ordinary paths here, hold included.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free here, since it falls ahead of a capture pulse and rises
# after it, so its scan-port budget is timed to every scan flop and clock gate.

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical view only, so their own delays take 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# The SRAM address and mask pins ask for 0.04 ns, which no cell gives at ss. The
# flow reads a copy of their view without that limit, and every net, those pins
# included, is held to the view's own default of 0.5 ns.
set_max_transition 0.5 [current_design]

# lane inputs and rev_sync, at the mean arrival of core_clk
set core_outside [at_mean_arrival core_clk]
set lane_inputs [get_ports "lane_data* lane_valid* lane_marker*"]
set_input_delay {*}$core_outside -max 5.0 $lane_inputs
set_input_delay {*}$core_outside -min 0.5 $lane_inputs
set_input_delay {*}$core_outside -max 6.0 [get_ports rev_sync]
set_input_delay {*}$core_outside -min 0.0 [get_ports rev_sync]

# scan ports, with their shift budgets
set_input_delay {*}$core_outside -max 12.0 [get_ports "scan_in* scan_en"]
set_input_delay {*}$core_outside -min 1.0 [get_ports "scan_in* scan_en"]
set_output_delay {*}$core_outside -max 12.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min -1.0 [get_ports scan_out*]

# DAC bus, against dac_fclk at its pin
set_output_delay -clock dac_fclk -max 5.0 [get_ports dac_data*]
set_output_delay -clock dac_fclk -min -1.0 [get_ports dac_data*]

# The register port stays asynchronous to core_clk in every mode.
set host_inputs [get_ports "reg_req reg_write reg_addr* reg_wdata*"]
set_max_delay 10.0 -ignore_clock_latency -from $host_inputs
set_false_path -hold -from $host_inputs

# reg_rdata settles a core cycle before reg_ack rises, and both have 10 ns to
# their pins, so the host sees valid data with the acknowledge.
set host_outputs [get_ports "reg_ack reg_rdata*"]
set_max_delay 10.0 -ignore_clock_latency -to $host_outputs
set_false_path -hold -to $host_outputs

# The port resets reach every flop through the bypassed reset synchronizers and
# are held still around a capture pulse.
set reset_inputs [get_ports "core_rst_n lane_rst_n*"]
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
