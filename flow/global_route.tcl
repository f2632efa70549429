# Global route, timing repair on the routes and antenna repair
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/6_repair.odb
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
source $::env(FLOW_DIR)/modes.tcl
file mkdir $::env(LAYOUT_DIR)/reports
set report_file $::env(LAYOUT_DIR)/reports/7_groute.txt
file delete $report_file

# Adds the overflow of the last route to the report, and stops the stage unless
# no gcell edge ended over capacity.
proc require_no_overflow {log report_file} {
  set channel [open $log]
  set text [read $channel]
  close $channel
  set start [string last "Final congestion report" $text]
  if {$start < 0 || ![regexp {\nTotal\s+(\d+)\s+(\d+)\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} \
      [string range $text $start end] -> resource demand worst_horizontal worst_vertical total]} {
    error "no final congestion report in $log"
  }
  set line "global route: demand $demand of $resource tracks, overflow $total,\
    worst edge $worst_horizontal over horizontally and $worst_vertical vertically"
  puts $line
  set report [open $report_file a]
  puts $report $line
  close $report
  if {$total > 0} {
    error "global route ends with $total tracks of overflow, see $::env(LAYOUT_DIR)/reports/7_congestion.rpt"
  }
}

# Signals stay on met1 to met4, met5 carries only the grid. The first routes
# overflowed only where the cells are densest, while the average use was 17%.
# So met3 and met4, which reach no cell pin, keep their full capacity, and met1
# and met2 give up a little of theirs for the way into the pins.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
set route_log $::env(LAYOUT_DIR)/reports/7_global_route.log
set congestion_file $::env(LAYOUT_DIR)/reports/7_congestion.rpt
set route_command [list global_route -congestion_report_file $congestion_file -verbose]
tee -file $route_log $route_command
require_no_overflow $route_log $report_file

estimate_parasitics -global_routing
report_scenes "global route" $report_file

# Slew, load and timing repair on the routed wires. The nets are then routed
# again, in full or only those that the repair changed, which takes seconds and
# gives the final congestion report.
set incremental [expr {$::env(ROUTE_REPAIR_INCREMENTAL) == 1}]
if {$incremental} {
  global_route -start_incremental
}
source $::env(FLOW_DIR)/clock_cells.tcl
set clock_cells [hold_clock_cells]
tighten_slew_limit $::env(ROUTE_MAX_SLEW)
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
release_clock_cells $clock_cells
if {$incremental} {
  tee -file $route_log [list global_route -end_incremental -congestion_report_file $congestion_file -verbose]
} else {
  tee -file $route_log $route_command
}
require_no_overflow $route_log $report_file
estimate_parasitics -global_routing
report_scenes "timing repair" $report_file

# A diode for each antenna violation, with a margin on the ratio, since later
# edits can lengthen the wires again. The SRAM inputs are seen through the
# antenna gate area that their run-time views carry.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $::env(LAYOUT_DIR)/reports/7_antenna.txt
check_placement -verbose

estimate_parasitics -global_routing
report_scenes "antenna repair" $report_file
report_checks -scenes func_ss -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -scenes func_ff -path_delay min -group_path_count 3 -format full_clock_expanded

write_guides $::env(LAYOUT_DIR)/7_groute.guide
write_db $::env(LAYOUT_DIR)/7_groute.odb
write_def $::env(LAYOUT_DIR)/7_groute.def
