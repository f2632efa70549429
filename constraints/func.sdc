# Functional mode: core_clk and the four lane clocks at 80 MHz

# core clock and the forwarded DAC clock
create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_generated_clock -name dac_fclk -source [get_ports core_clk] -divide_by 1 [get_ports dac_fclk]

# lane clocks
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 12.5 [get_ports lane_clk$lane]
}

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Functional mode holds the test controls low, which selects the lane clocks at
# the clock muxes and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# lane inputs, each against its own clock at the pin
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane_data${lane}* lane_valid$lane lane_marker$lane"]
  set_input_delay -clock lane_clk$lane -max 5.0 $lane_inputs
  set_input_delay -clock lane_clk$lane -min 0.5 $lane_inputs
}

# revolution sync, at the mean arrival of core_clk
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 6.0 [get_ports rev_sync]
set_input_delay {*}$core_outside -min 0.0 [get_ports rev_sync]

# DAC bus, against dac_fclk at its pin
set_output_delay -clock dac_fclk -max 5.0 [get_ports dac_data*]
set_output_delay -clock dac_fclk -min -1.0 [get_ports dac_data*]

# Gray pointers, handshake bits and the overflow and range toggles of the elastic buffers,
# each into its own synchronizer: bounded to 10 ns, and no hold check.
set elastic_sync [get_pins u_lane*.u_elastic.*_sync.first_stage*/D]
set_max_delay 10.0 -ignore_clock_latency -to $elastic_sync
set_false_path -hold -to $elastic_sync

# Elastic-buffer words and markers: the core reads an entry only after the lane's
# acknowledgement has passed its synchronizer, two lane cycles after the write.
set elastic_words [get_pins "u_lane*.u_elastic.read_pair*/D u_lane*.u_elastic.read_marker*/D"]
set_max_delay 10.0 -ignore_clock_latency -from [get_pins u_lane*.u_elastic.entry*/CLK] -to $elastic_words
set_false_path -hold -from [get_pins u_lane*.u_elastic.entry*/CLK] -to $elastic_words

# PRBS enable into the lane side, and its echo, the lock flag and the Gray-coded
# error count back to core_clk, each bit through its own synchronizer.
set prbs_sync [get_pins "u_lane*.u_prbs_enable_sync.first_stage*/D u_lane*.u_prbs_echo_sync.first_stage*/D \
  u_lane*.u_prbs_locked_sync.first_stage*/D"]
set_max_delay 10.0 -ignore_clock_latency -to $prbs_sync
set_false_path -hold -to $prbs_sync

# The count's sixteen bits may arrive at most 1.0 ns apart. The bound of 2.0 ns
# includes the first stage's setup time of about 0.6 ns at ss, so each bit
# reaches its synchronizer within about 1.4 ns of its launching clock pin, and
# none can arrive sooner than a clock-to-output of about 0.5 ns.
set prbs_count_sync [get_pins u_lane*.gen_prbs_count_sync*.u_sync.first_stage*/D]
set_max_delay 2.0 -ignore_clock_latency -to $prbs_count_sync
set_false_path -hold -to $prbs_count_sync

# Register port: reg_req goes through a synchronizer, and the command is taken only
# once the synchronized request is high, so it has been stable for two cycles.
set host_inputs [get_ports "reg_req reg_write reg_addr* reg_wdata*"]
set_max_delay 10.0 -ignore_clock_latency -from $host_inputs
set_false_path -hold -from $host_inputs

# reg_rdata settles a core cycle before reg_ack rises, and both have 10 ns to
# their pins, so the host sees valid data with the acknowledge.
set host_outputs [get_ports "reg_ack reg_rdata*"]
set_max_delay 10.0 -ignore_clock_latency -to $host_outputs
set_false_path -hold -to $host_outputs

# Resets are asserted asynchronously and released through a reset synchronizer in
# each domain.
set reset_inputs [get_ports "core_rst_n lane_rst_n*"]
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The chains carry nothing outside shift mode, since scan_en low deselects every
# scan input. Their ports reach flops of every clock tree, so here they are
# bounded like the other asynchronous ports and get no hold check.
set scan_inputs [get_ports scan_in*]
set_max_delay 10.0 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs

# the chain ends to scan_out likewise
set scan_outputs [get_ports scan_out*]
set_max_delay 10.0 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs
