# Design repair, detailed placement and the placement figures
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/3_place.odb
set block [ord::get_db_block]
read_sdc $::env(FUNC_SDC)
set_wire_rc -signal -layers {met3 met2}
set_wire_rc -clock -layers {met3 met4}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The SRAMs' address and mask pins carry a 0.04 ns transition limit (10-90%),
# about 0.030 ns in the cells' 20-80% terms, which we judge at tt. A buf_12 14 um
# out gave 0.0416 ns, its own edge into 11 fF. Each switching pin is now driven
# by a clkinv_8 just outside the halo, whose edge is 0.028 ns into the same load
# with a sharp input, fed by a bufinv_16 that keeps that input sharp whatever
# the slew of the net behind it. The pair keeps the pin's polarity.
set pin_stage_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
set pin_feed_master [[ord::get_db] findMaster sky130_fd_sc_hd__bufinv_16]
set row_height [$pin_stage_master getHeight]
set gap [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 1}]]

proc place_in_region {block inst x y} {
  # The trims' write pins face the lane regions, which hold out other cells,
  # so a cell that lands in one joins it rather than being pushed away.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        $region addInst $inst
      }
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set pin_buffer_count 0
foreach inst [$block getInsts] {
  if {![string match "*u_ram" [$inst getName]]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^(addr[01]|wmask0)\[} $pin_name]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver_master ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set driver_master [[[$driver getInst] getMaster] getName]
      }
    }
    if {[string match "*__conb_*" $driver_master]} {
      continue
    }

    # the pin stage at the halo's edge facing the pin, its feed one cell further out
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set stage_width [$pin_stage_master getWidth]
    set feed_width [$pin_feed_master getWidth]
    set to_west [expr {$pin_x - [$macro_box xMin]}]
    set to_east [expr {[$macro_box xMax] - $pin_x}]
    set to_south [expr {$pin_y - [$macro_box yMin]}]
    set to_north [expr {[$macro_box yMax] - $pin_y}]
    set nearest [lindex [lsort -integer [list $to_west $to_east $to_south $to_north]] 0]
    set stage_y [expr {$pin_y - $row_height / 2}]
    set feed_y $stage_y
    set stage_x [expr {$pin_x - $stage_width / 2}]
    set feed_x [expr {$pin_x - $feed_width / 2}]
    if {$nearest == $to_west} {
      set stage_x [expr {[$macro_box xMin] - $gap - $stage_width}]
      set feed_x [expr {$stage_x - $feed_width}]
    } elseif {$nearest == $to_east} {
      set stage_x [expr {[$macro_box xMax] + $gap}]
      set feed_x [expr {$stage_x + $stage_width}]
    } elseif {$nearest == $to_south} {
      set stage_y [expr {[$macro_box yMin] - $gap - $row_height}]
      set feed_y [expr {$stage_y - $row_height}]
    } else {
      set stage_y [expr {[$macro_box yMax] + $gap}]
      set feed_y [expr {$stage_y + $row_height}]
    }

    regsub -all {[^A-Za-z0-9]+} "[$inst getName]_$pin_name" "_" name
    set stage [odb::dbInst_create $block $pin_stage_master sram_pin_$name]
    set feed [odb::dbInst_create $block $pin_feed_master sram_pin_${name}_feed]
    # Nets named as their cells would make the parasitics' nodes (net:1) read
    # as cell pins, and their wires would be dropped.
    set stage_net [odb::dbNet_create $block sram_pin_net_$name]
    set feed_net [odb::dbNet_create $block sram_pin_net_${name}_feed]
    $iterm disconnect
    $iterm connect $stage_net
    [$feed findITerm A] connect $net
    [$feed findITerm Y] connect $feed_net
    [$stage findITerm A] connect $feed_net
    [$stage findITerm Y] connect $stage_net
    # Hold repair after the tree had put delay buffers between feed, stage and
    # pin, so both nets are held from here on and any hold delay goes ahead of
    # the feed.
    $stage_net setDoNotTouch 1
    $feed_net setDoNotTouch 1
    place_in_region $block $stage $stage_x $stage_y
    place_in_region $block $feed $feed_x $feed_y
    incr pin_buffer_count
  }
}
puts "SRAM pin buffers: $pin_buffer_count"

# a buffer between every signal port and the logic behind it
buffer_ports -inputs -outputs

# The forwarded clock's port gets a buf_1 like any output, and the repairs pass
# over clock nets, so its buffer is sized here (0.70 ns at the pin with buf_1).
set fclk_buffer ""
foreach iterm [[[$block findBTerm dac_fclk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set fclk_buffer [$iterm getInst]
  }
}
if {$fclk_buffer eq ""} {
  error "no buffer drives dac_fclk"
}
$fclk_buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
$fclk_buffer setDoNotTouch 1

# scan_en is held by case analysis in this mode but switches around capture
# pulses, so its port net is buffered too
estimate_parasitics -placement
repair_design -case_ports

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Later repairs had sized some pin buffers down to clkbuf_1 and moved others up
# to 80 um from their pins, and the pins' slew on the routed layout rose to five
# times that of placement. The buffers keep their size and place from here on.
foreach inst [$block getInsts] {
  if {[string match sram_pin_* [$inst getName]]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
  }
}

source $::env(FLOW_DIR)/spares.tcl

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
