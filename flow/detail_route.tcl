# Detailed route on the global routes' guides
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/7_groute.odb
read_guides $::env(LAYOUT_DIR)/7_groute.guide
source $::env(FLOW_DIR)/modes.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
file mkdir $::env(LAYOUT_DIR)/reports
set route_log $::env(LAYOUT_DIR)/reports/8_detail_route.log
tee -file $route_log [list detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $::env(LAYOUT_DIR)/reports/8_route_drc.rpt -verbose 1]

# The router's own antenna cure leaves nets just under the limit, and another
# count of the same rules put two of them 1% to 3% over it. Nets within the
# margin are mended too, and the router joins the mends.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ROUTED_ANTENNA_MARGIN)
tee -append -file $route_log [list detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $::env(LAYOUT_DIR)/reports/8_route_drc.rpt -verbose 1]
set antenna_violations [check_antennas -report_file $::env(LAYOUT_DIR)/reports/8_antenna.txt]

# The router's own count of violations and the antenna count, for the run
# table; sign-off checks the routing afresh.
set channel [open $route_log]
set counts [regexp -all -inline {Number of violations = (\d+)} [read $channel]]
close $channel
if {[llength $counts] == 0} {
  error "no violation count in $route_log"
}
set report [open $::env(LAYOUT_DIR)/reports/8_route.txt w]
puts $report "router violations [lindex $counts end]"
puts $report "antenna violations $antenna_violations"
close $report
puts "detailed route: [lindex $counts end] router violations, $antenna_violations antenna violations"

# Written ahead of extraction, which drops the router's patches.
write_db $::env(LAYOUT_DIR)/8_route.odb
write_def $::env(LAYOUT_DIR)/8_route.def

extract_corners $::env(LAYOUT_DIR)/8_route
report_scenes "routed, extracted" $::env(LAYOUT_DIR)/reports/8_route.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
