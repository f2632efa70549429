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

# The logic around each lane's write side joins its region too: a cell whose
# loads all lie in one lane's region, or at least half of whose inputs come
# from it. Left outside, it piled up at the strip's edge, where hundreds of wires
# cross into the region and global routing overflowed.
array unset region_of
foreach lane {0 1 2 3} {
  foreach inst [$region($lane) getRegionInsts] {
    set region_of([$inst getName]) $lane
  }
}
for {set pass 0} {$pass < 6} {incr pass} {
  set added 0
  foreach inst [$block getInsts] {
    if {[info exists region_of([$inst getName])] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }

    # fan-out rule
    set load_lanes {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} {
          continue
        }
        set name [[$load getInst] getName]
        if {[info exists region_of($name)]} {
          lappend load_lanes $region_of($name)
        } else {
          lappend load_lanes none
        }
      }
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        lappend load_lanes none
      }
    }
    set load_lanes [lsort -unique $load_lanes]
    set lane none
    if {[llength $load_lanes] == 1} {
      set lane $load_lanes
    }

    # fan-in rule
    if {$lane eq "none"} {
      set sources {}
      set inputs 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        incr inputs
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && [info exists region_of([[$driver getInst] getName])]} {
            lappend sources $region_of([[$driver getInst] getName])
          }
        }
      }
      foreach candidate {0 1 2 3} {
        set count [llength [lsearch -all -exact $sources $candidate]]
        if {$inputs > 0 && 2 * $count >= $inputs} {
          set lane $candidate
        }
      }
    }

    if {$lane ne "none"} {
      $region($lane) addInst $inst
      set region_of([$inst getName]) $lane
      incr added
    }
  }
  puts "lane regions, pass $pass: $added cells joined"
  if {$added == 0} {
    break
  }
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

# conb_1 and and2_0 beside some cells break npc.2 (seen at sign-off DRC)
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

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
