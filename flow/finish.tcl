# Slew and load repair on the extracted wires, then antenna repair
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/8_route.odb
file mkdir $::env(LAYOUT_DIR)/reports
set report_file $::env(LAYOUT_DIR)/reports/9_finish.txt
file delete $report_file

# A few slews came out just over the limit once extracted. The cells that
# drive them are sized or buffered, and the router joins what changed. The
# nets of scan_en, which func holds constant, go first with scan_en free.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(LAYOUT_DIR)/8_route_ss.spef

# Repaired to the limit itself, the scan_en branches read up to 0.7 ns once
# rerouted and extracted, so they are held to the tighter routing limit.
set_max_transition $::env(ROUTE_MAX_SLEW) [current_design]
source $::env(FLOW_DIR)/scan_enable.tcl
source $::env(FLOW_DIR)/modes.tcl
read_corner_parasitics $::env(LAYOUT_DIR)/8_route
repair_design -case_ports
detailed_placement
set route_log $::env(LAYOUT_DIR)/reports/9_detail_route.log
tee -file $route_log [list detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]

# The nets rerouted here lose the antenna cure of the routing stage, so they
# are mended again and the router joins the mends.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ROUTED_ANTENNA_MARGIN)
tee -append -file $route_log [list detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
set channel [open $route_log]
set counts [regexp -all -inline {Number of violations = (\d+)} [read $channel]]
close $channel
set antenna_violations [check_antennas -report_file $::env(LAYOUT_DIR)/reports/9_antenna.txt]
set report [open $report_file w]
puts $report "router violations [lindex $counts end]"
puts $report "antenna violations $antenna_violations"
close $report

set finish $::env(LAYOUT_DIR)/9_finish
write_db $finish.odb
write_def $finish.def

extract_corners $finish
report_scenes "finished, extracted" $report_file
report_checks -scenes func_ss -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -scenes func_ff -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
