# Last repairs on the routed database, each round judged on freshly extracted
# wires: setup, slews over the limit, the test ports' nets included, clock-pin slews
# and antenna faults
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/9_finish.odb
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set block [ord::get_db_block]
file mkdir $::env(LAYOUT_DIR)/reports
set report_file $::env(LAYOUT_DIR)/reports/10_eco.txt
file delete $report_file
set route_log $::env(LAYOUT_DIR)/reports/10_detail_route.log
file delete $route_log

# scan_en and test_mode are held by case analysis in every mode, yet sign-off
# judges the slew of their nets, so the checks here run with them free. Both
# are 0 in func mode, where setup is judged.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

proc note {line} {
  puts $line
  set report [open $::env(LAYOUT_DIR)/reports/10_eco.txt a]
  puts $report $line
  close $report
}

# Pins over a slew limit, on the slow wires
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

# Clock buffers whose register or SRAM clock pins are over a slew limit. The
# limit is set on the clock paths for the query alone.
proc slow_clock_drivers {limit} {
  set_max_transition $limit -clock_path [all_clocks]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_max_transition $::env(SIGNOFF_MAX_SLEW) -clock_path [all_clocks]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set pin [get_pins -quiet [regsub -all {[][*?]} [lindex $line 0] {\\&}]]
    if {![llength $pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [[$iterm getMTerm] getName] ni {CLK GATE_N clk0 clk1}} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match *__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
  }
  return [dict values $drivers]
}

proc route_changes {} {
  tee -append -file $::env(LAYOUT_DIR)/reports/10_detail_route.log [list detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
}

# Only new and resized cells move in legalization; the rest keep their place
# and their wires.
proc place_changes {before} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc masters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

# Extracted slews read about 5% under sign-off's, and rerouting adds more, so a
# round judges against 90% of the limit and repairs to the routing limit.
set check_slew [expr {0.9 * $::env(SIGNOFF_MAX_SLEW)}]
proc extract_slow {} {
  extract_parasitics -ext_model_file $::env(SLOW_RC_RULES)
  write_spef $::env(LAYOUT_DIR)/10_eco_ss.spef
  read_spef $::env(LAYOUT_DIR)/10_eco_ss.spef
}

set last_setup 0.0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  extract_slow
  set pins [slew_violators $check_slew]
  set clock_drivers [slow_clock_drivers $::env(CLOCK_PIN_SLEW)]
  set antenna_count [check_antennas]
  set_case_analysis 0 $test_ports
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  note [format "round %d: %d pins over %s ns, %d clock buffers with pins over %s ns, %d antenna violations,\
    setup slack %.3f ns" $round [llength $pins] $check_slew [llength $clock_drivers] $::env(CLOCK_PIN_SLEW) \
    $antenna_count $setup_slack]
  # Setup is repaired while it is under the floor and the last repair gained.
  set setup_repair [expr {$setup_slack < $::env(ECO_SETUP_FLOOR) && ($round == 1 || $setup_slack > $last_setup + 0.005)}]
  set last_setup $setup_slack
  if {[llength $pins] == 0 && [llength $clock_drivers] == 0 && $antenna_count == 0 && !$setup_repair
      && $setup_slack >= 0} {
    break
  }
  set before [masters]

  # Setup is repaired on the extracted wires, with the test ports held again so
  # that no scan or test-clock path counts. The floor keeps the margin that
  # earlier releases signed off with.
  if {$setup_repair} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    place_changes $before
    route_changes
    unset_case_analysis $test_ports
    continue
  }
  unset_case_analysis $test_ports

  if {[llength $pins]} {
    # The nets at the violating pins alone are repaired, every other net held
    # as it is, since the PRBS counts' spread grew when all nets were open.
    set repair_nets {}
    foreach name $pins {
      set pin [get_pins -quiet [regsub -all {[][*?]} $name {\\&}]]
      if {[llength $pin]} {
        set net [[sta::sta_to_db_pin $pin] getNet]
      } else {
        set net [[$block findBTerm $name] getNet]
      }
      if {$net ne "NULL"} {
        dict set repair_nets [$net getName] $net
      }
    }
    set held {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $repair_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    set_max_transition $::env(ROUTE_MAX_SLEW) [current_design]
    repair_design
    foreach net $held {
      $net setDoNotTouch 0
    }
    place_changes $before
    route_changes
  }

  # Sign-off judges the clock pins' slew at tt against 150 ps, which was about
  # 0.21 ns at ss on this layout. A leaf that the builder drew 400 um long read
  # 228 ps there. The buffers that drive such pins go up a size.
  set sized 0
  foreach inst $clock_drivers {
    if {[regexp {^(.*__clkbuf_)(\d+)$} [[$inst getMaster] getName] -> prefix size] && $size < 16} {
      $inst swapMaster [[ord::get_db] findMaster $prefix[expr {$size == 1 ? 2 : $size * 2}]]
      incr sized
    }
  }
  if {$sized} {
    note "round $round: $sized clock buffers sized up"
    place_changes $before
    route_changes
    set before [masters]
  }

  if {$antenna_count} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ROUTED_ANTENNA_MARGIN)
    route_changes
  }
}
if {$round > $::env(ECO_ROUNDS)} {
  extract_slow
  set pins [slew_violators $check_slew]
  set clock_drivers [slow_clock_drivers $::env(CLOCK_PIN_SLEW)]
  set_case_analysis 0 $test_ports
  note [format "after %d rounds: %d pins over %s ns, %d clock buffers with pins over %s ns, %d antenna violations,\
    setup slack %.3f ns" $::env(ECO_ROUNDS) [llength $pins] $check_slew [llength $clock_drivers] \
    $::env(CLOCK_PIN_SLEW) [check_antennas] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
# Tree nets over the slew limit, which the repairs above leave alone as clock
# nets. On run 17 a clkbuf_8 of the builder's drove two buffers 670 and 920 um
# away, whose inputs read 0.572 ns at sign-off. Such a driver goes up a size.
extract_slow
set before [masters]
set before_tree {}
set sized 0
foreach name [slew_violators $check_slew] {
  set pin [get_pins -quiet [regsub -all {[][*?]} $name {\\&}]]
  if {![llength $pin]} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach driver [$net getITerms] {
    set inst [$driver getInst]
    if {[$driver isOutputSignal] && ![dict exists $before_tree [$inst getName]]
        && [regexp {^(.*__clkbuf_)(\d+)$} [[$inst getMaster] getName] -> prefix size] && $size < 16} {
      $inst swapMaster [[ord::get_db] findMaster $prefix[expr {$size == 1 ? 2 : $size * 2}]]
      dict set before_tree [$inst getName] 1
      incr sized
    }
  }
}
if {$sized} {
  note "tree nets over the slew limit: $sized drivers sized up"
  place_changes $before
  route_changes
}

# Hold at ff on the extracted wires of every mode, which the rounds above do
# not judge. Run 17 read +0.041 ns at ff after routing, with 0.1 ns repaired
# ahead of it.
source $::env(FLOW_DIR)/modes.tcl
extract_corners $::env(LAYOUT_DIR)/10_eco
set hold_slack [worst_slack -min]
note [format "hold slack %.3f ns over every scene" $hold_slack]
if {$hold_slack < $::env(ECO_HOLD_FLOOR)} {
  set before [masters]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  place_changes $before
  route_changes
  extract_corners $::env(LAYOUT_DIR)/10_eco
  note [format "hold slack %.3f ns after hold repair, setup %.3f ns" [worst_slack -min] [worst_slack -max]]
}
check_antennas -report_file $::env(LAYOUT_DIR)/reports/10_antenna.txt
if {[file exists $route_log]} {
  set channel [open $route_log]
  set counts [regexp -all -inline {Number of violations = (\d+)} [read $channel]]
  close $channel
  note "router violations [lindex $counts end]"
}

# Plain fill cells only: decap cells placed after routing can come too close to
# the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

set final $::env(LAYOUT_DIR)/final
write_db $final.odb
write_def $final.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $final.v

extract_corners $final
report_scenes "final, extracted" $report_file
report_checks -scenes func_ss -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -scenes func_ff -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
