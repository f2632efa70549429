# Placement regions, global placement, then scan chains stitched by location
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/2_scan.odb
read_sdc $::env(FUNC_SDC)
set_wire_rc -signal -layers {met3 met2}
set_wire_rc -clock -layers {met3 met4}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Each lane's write side stays in its quarter of the west strip, next to its
# pins, so that its clock tree stays there too.
source $::env(FLOW_DIR)/netlist_query.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_east [expr {[$core xMin] + [ord::microns_to_dbu [expr {$::env(WEST_STRIP) - $::env(MACRO_HALO)}]]}]
set quarter [expr {[$core dy] / 4}]
array unset lane_of_root
foreach lane {0 1 2 3} {
  set top [expr {[$core yMax] - $lane * $quarter}]
  set region($lane) [odb::dbRegion_create $block lane_write_$lane]
  $region($lane) setRegionType INCLUSIVE
  odb::dbBox_create $region($lane) [$core xMin] [expr {$top - $quarter}] $strip_east $top
  foreach iterm [[[$block findBTerm lane_clk$lane] getNet] getITerms] {
    set lane_of_root([[$iterm getInst] getName]) $lane
    $region($lane) addInst [$iterm getInst]
  }
}
array unset members
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set root [clock_root [$clock getNet]]
  if {[info exists lane_of_root($root)]} {
    $region($lane_of_root($root)) addInst $inst
    incr members($lane_of_root($root))
  }
}
foreach lane {0 1 2 3} {
  if {![info exists members($lane)]} {
    error "lane $lane: no cells on the tree of lane_clk$lane"
  }
  puts "region lane_write_$lane: $members($lane) clocked cells"
}

# The DAC register and the dac_fclk buffer sit at the east edge, by the pins.
set dac_width [ord::microns_to_dbu 100]
set dac_height [ord::microns_to_dbu 200]
set fclk_pin [lindex [[$block findBTerm dac_fclk] getBPins] 0]
set dac_middle [expr {([[$fclk_pin getBBox] yMin] + [[$fclk_pin getBBox] yMax]) / 2}]
set dac_region [odb::dbRegion_create $block dac_output]
$dac_region setRegionType INCLUSIVE
odb::dbBox_create $dac_region [expr {[$core xMax] - $dac_width}] [expr {$dac_middle - $dac_height / 2}] \
  [$core xMax] [expr {$dac_middle + $dac_height / 2}]
set dac_cells 0
foreach bterm [$block getBTerms] {
  if {![regexp {^dac_(data|fclk)} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "[$bterm getName] has no driver"
    }
    $dac_region addInst $driver
    incr dac_cells
    if {![regexp {__buf_\d+$} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
puts "region dac_output: $dac_cells cells"

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The free area is about six times the logic, so a density well above the
# utilization keeps each unit together along the data flow. Nets are weighted
# by timing, but the netlist is left alone here: buffering and sizing inside
# the placer added 14% of cell area and lost 0.4 ns against repair afterwards.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/scan_stitch.tcl

report_design_area

write_db $::env(LAYOUT_DIR)/3_place.odb
write_def $::env(LAYOUT_DIR)/3_place.def
write_verilog -remove_cells sky130_fd_sc_hd__tapvpwrvgnd_1 $::env(LAYOUT_DIR)/3_place.v
