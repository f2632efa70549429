# Setup and hold repair against the built trees, at ss and ff in every mode
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/5_tree.odb
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_max_transition $::env(ROUTE_MAX_SLEW) [current_design]
source $::env(FLOW_DIR)/wire_rc.tcl
apply_wire_rc ss
estimate_parasitics -placement
source $::env(FLOW_DIR)/scan_enable.tcl

# The modes are read in a session of their own, so that nothing read before the
# tree stays behind in them.
source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement
file mkdir $::env(LAYOUT_DIR)/reports
set report_file $::env(LAYOUT_DIR)/reports/6_repair.txt
file delete $report_file
report_scenes "clock trees" $report_file

# slew and load first, then setup and hold
tighten_slew_limit $::env(ROUTE_MAX_SLEW)
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scenes "repaired" $report_file
report_checks -scenes func_ss -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -scenes func_ff -path_delay min -group_path_count 3 -format full_clock_expanded

write_db $::env(LAYOUT_DIR)/6_repair.odb
write_def $::env(LAYOUT_DIR)/6_repair.def
