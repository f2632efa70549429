# Design repair, detailed placement and the placement figures
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/3_place.odb
read_sdc $::env(FUNC_SDC)
set_wire_rc -signal -layers {met3 met2}
set_wire_rc -clock -layers {met3 met4}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# scan_en is held by case analysis in this mode but switches in shift mode,
# so its port net is buffered too
estimate_parasitics -placement
repair_design -case_ports

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# figures, counted as the sign-off report counts them
set block [ord::get_db_block]
set cell_count 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch -glob -- [$master getType] {
    BLOCK* { set macro_area [expr {$macro_area + $area}] }
    CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
    default {
      incr cell_count
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
file mkdir $::env(LAYOUT_DIR)/reports
set report [open $::env(LAYOUT_DIR)/reports/4_detail.txt w]
foreach {label value} [list \
    "placed cells" $cell_count \
    "cell area um2" [format %.0f $cell_area] \
    "tap area um2" [format %.0f $tap_area] \
    "macro area um2" [format %.0f $macro_area] \
    "core area um2" [format %.0f $core_area] \
    "utilization %" [format %.2f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]] {
  puts $report [format "%-16s %s" $label $value]
  puts [format "placement %-16s %s" $label $value]
}

estimate_parasitics -placement
puts $report "func mode, ss_100C_1v60, ideal clocks, placement parasitics"
close $report
set report_file $::env(LAYOUT_DIR)/reports/4_detail.txt
tee -file $report_file -append {report_worst_slack -max -digits 3}
tee -file $report_file -append {report_tns -max -digits 3}
tee -file $report_file -append {report_worst_slack -min -digits 3}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded

write_db $::env(LAYOUT_DIR)/4_detail.odb
write_def $::env(LAYOUT_DIR)/4_detail.def
write_verilog -remove_cells sky130_fd_sc_hd__tapvpwrvgnd_1 $::env(LAYOUT_DIR)/4_detail.v
