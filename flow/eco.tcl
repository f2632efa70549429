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

# scan_en and test_mode are held by case analysis in func mode, yet sign-off
# judges the slew of their nets, so the checks here run with them free. Both
# are 0 in func mode, where setup is judged.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

source $::env(FLOW_DIR)/clock_cells.tcl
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
  # Setup is repaired in every round while it is under the floor. Stopped once
  # a repair had not gained, the main outline with the RTL after release 1.5
  # kept +0.167 ns, where the reroute after the third repair had lost 0.1 ns.
  set setup_repair [expr {$setup_slack < $::env(ECO_SETUP_FLOOR)}]
  if {[llength $pins] == 0 && [llength $clock_drivers] == 0 && $antenna_count == 0 && !$setup_repair
      && $setup_slack >= 0} {
    break
  }
  set before [masters]

  # Setup is repaired on the extracted wires, with the test ports held again so
  # that no scan or test-clock path counts. The floor keeps the margin that
  # earlier releases signed off with.
  if {$setup_repair} {
    set clock_cells [hold_clock_cells]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    release_clock_cells $clock_cells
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

# Edits by hand are routed as the notes on ECOs ask: an incremental global route
# around them, and the wires of every net whose pins change taken off.
proc drop_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A leaf buffer already at clkbuf_16 can still leave its far clock pins over
# the limit. On the main layout of release 1.2 one drove seven registers along
# the trims' central channel, 513 um wide, from its east end, and they read
# 166.6 ps at tt at sign-off. Such a buffer moves to the middle of its loads.
# Given the far half of the loads as a second clkbuf_16 on the same input, the
# parent slowed and core_clk's latest sink came 0.13 ns later. Moved to the
# middle alone (run 30), the same leaf still read 160.2 ps: four of its
# registers lay beside the parent's other leaves, 260 um east of the middle.
# So a register that lies nearer a sibling leaf (a buffer on the same parent
# net that clocks registers alone) than the middle of its own leaf's loads goes
# over to that sibling first, until none does, and the leaf then moves to the
# middle of what it keeps.
proc register_leaf {inst} {
  if {![string match *__clkbuf_* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] ne "CLK"
        || ![regexp {__e?s?df} [[[$iterm getInst] getMaster] getName]])} {
      return 0
    }
  }
  return 1
}
proc load_middle {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
proc distance {iterm x y} {
  lassign [$iterm getAvgXY] found px py
  return [expr {abs($px - $x) + abs($py - $y)}]
}
extract_slow
set before [masters]
set moved_nets {}
set moved_leaves {}
set feed_repeaters 0
global_route -start_incremental
foreach driver [slow_clock_drivers $::env(CLOCK_PIN_SLEW)] {
  if {[[$driver getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
    continue
  }
  set net [[$driver findITerm X] getNet]

  # A gate's feed at clkbuf_16 whose gate's clock pin is still over the limit
  # gets a repeater of the same cell midway to the gate. On the compact outline
  # with the RTL after release 1.5 a register port gate's feed, beside a tree
  # buffer 820 um away, read 0.265 ns at ss at the gate once routed round the
  # trims' block. The delay it adds is judged with the groups below.
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[string match gate_feed* [$driver getName]] && [llength $loads] == 1
      && [regexp {__sdlclkp_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set gate [[lindex $loads 0] getInst]
    lassign [$driver getLocation] feed_x feed_y
    lassign [$gate getLocation] gate_x gate_y
    set held [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    set repeater [insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
      -location [list [ord::dbu_to_microns [expr {($feed_x + $gate_x) / 2}]] [ord::dbu_to_microns [expr {($feed_y + $gate_y) / 2}]]] \
      -buffer_name gate_feed -net_name gate_feed]
    $gate setDoNotTouch $held
    lappend moved_nets $net [[$repeater findITerm X] getNet]
    incr feed_repeaters
    note "[$gate getName]/CLK: a repeater midway from [$driver getName]"
    continue
  }
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] ni {CLK GATE_N clk0 clk1}} {
        set leaf 0
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {!$leaf || [llength $xs] < 2} {
    continue
  }
  set parent [[$driver findITerm A] getNet]
  set siblings {}
  foreach iterm [$parent getITerms] {
    set other [$iterm getInst]
    if {[$iterm isInputSignal] && [$other getName] ne [$driver getName] && [register_leaf $other]} {
      lappend siblings [$other findITerm X]
    }
  }
  set handed 0
  while {[llength $siblings]} {
    lassign [load_middle $net] x y
    set move {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set own [distance $iterm $x $y]
      set best {}
      foreach sibling $siblings {
        lassign [$sibling getAvgXY] found sx sy
        set d [distance $iterm $sx $sy]
        if {$d < $own} {
          set own $d
          set best $sibling
        }
      }
      if {$best ne {}} {
        lappend move $iterm $best
      }
    }
    if {![llength $move] || [llength $move] / 2 >= [llength [$net getITerms]] - 2} {
      break
    }
    foreach {iterm sibling} $move {
      $iterm disconnect
      $iterm connect [$sibling getNet]
      lappend moved_nets [$sibling getNet]
      note "[[$iterm getInst] getName]/CLK: from [$driver getName] to the sibling leaf [[$sibling getInst] getName]"
      incr handed
    }
  }
  lassign [load_middle $net] x y
  $driver setLocation $x $y
  dict unset before [$driver getName]
  lappend moved_nets $net $parent
  lappend moved_leaves [$driver getName]
}
note "leaves at clkbuf_16 with pins over $::env(CLOCK_PIN_SLEW) ns: [llength $moved_leaves] moved to the middle of their loads,\
  $feed_repeaters gate feeds repeated"
if {[llength $moved_nets]} {
  place_changes $before
  drop_wires $moved_nets
}
global_route -end_incremental
if {[llength $moved_nets]} {
  route_changes
  extract_slow
  note "after the leaf step: [llength [slow_clock_drivers $::env(CLOCK_PIN_SLEW)]] clock buffers with pins over $::env(CLOCK_PIN_SLEW) ns"
}

# The PRBS error counts' synchronizers are held to 2.0 ns from the launching
# clock pin, the constraints' bound for a spread of 1.0 ns. The repairs put some
# first stages behind a buffer that also drives the scan chain's next flop, and
# on run 19 that buffer took 0.27 ns of the bound (+0.297 ns at sign-off, at
# u_lane2's bit 0, the worst setup slack of the block). Such a first stage goes
# back onto its source register's net, and the buffer keeps its other loads.
set gray_moves {}
foreach inst [$block getInsts] {
  if {![string match *gen_prbs_count_sync*.first_stage* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm D]
  set net [$input getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![regexp {__(clk)?buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  set source_net [[$buffer findITerm A] getNet]
  set source [net_driver $source_net]
  if {$source eq "NULL" || [[$source getMTerm] getName] ne "Q"} {
    continue
  }
  lappend gray_moves [list $input $net $source_net $buffer]
}
if {[llength $gray_moves]} {
  global_route -start_incremental
  foreach move $gray_moves {
    lassign $move input net source_net buffer
    $input disconnect
    $input connect $source_net
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    drop_wires [list $net $source_net]
    if {$loads == 0} {
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    note "[[$input getInst] getName]: D from [[[net_driver $source_net] getInst] getName] directly,\
      no longer behind [expr {$loads ? [$buffer getName] : {a buffer, now removed}}]"
  }
  global_route -end_incremental
  route_changes
}
note "PRBS count synchronizers: [llength $gray_moves] first stages moved"

# The SRAM address and mask pins each have a pin stage beside the pin and a feed
# one cell further out (the detail stage), so that the pin sees one short wire
# from a strong driver. The hold repair after the tree put buffers between feed,
# stage and pin on run 19's layout, and three address pins read up to 0.104 ns
# at tt behind a clkbuf_2 (hold74202 at u_lane0.u_trim.u_ram/addr1[5]). Such
# buffers come out here; the hold repair below, which leaves the pin stages'
# nets alone, puts any delay that hold then needs ahead of the feed.
proc is_plain_buffer {inst} {
  return [regexp {__(clkbuf|buf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]]
}
# removes buffers that no longer drive anything, from a net upwards
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [net_driver $net]
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL" || ![is_plain_buffer [$driver getInst]]} {
      return
    }
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    lappend ::removed_pin_buffers [$buffer getName]
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upper
  }
}
# reconnects a load pin to the nearest driver up its chain whose name matches,
# past plain buffers; returns the nets whose pins changed
proc skip_buffers {iterm pattern} {
  set net [$iterm getNet]
  set driver [net_driver $net]
  set passed 0
  while {$driver ne "NULL" && ![string match $pattern [[$driver getInst] getName]] && [is_plain_buffer [$driver getInst]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    incr passed
  }
  if {$driver eq "NULL" || ![string match $pattern [[$driver getInst] getName]] || $passed == 0} {
    return {}
  }
  set target [$driver getNet]
  $iterm disconnect
  $iterm connect $target
  remove_unloaded $net
  return [list $target]
}
set ::removed_pin_buffers {}
set pin_touched {}
global_route -start_incremental
set pin_stages {}
foreach inst [$block getInsts] {
  if {[string match sram_pin_* [$inst getName]] && ![string match *_feed [$inst getName]]} {
    lappend pin_stages $inst
  }
}
foreach stage $pin_stages {
  set name [$stage getName]
  set output [$stage findITerm Y]
  # the pin, from behind the buffers after the stage
  set pins {}
  set pending [list [$output getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        lappend pins $iterm
      } elseif {[is_plain_buffer [$iterm getInst]]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  foreach pin $pins {
    lappend pin_touched {*}[skip_buffers $pin $name]
  }
  # the stage, from behind the buffers after its feed; the stages are held
  # with dont_touch since the detail stage
  $stage setDoNotTouch 0
  lappend pin_touched {*}[skip_buffers [$stage findITerm A] ${name}_feed]
  $stage setDoNotTouch 1
}
drop_wires [lsort -unique $pin_touched]
global_route -end_incremental
set removed_count [llength $::removed_pin_buffers]
set removed_names [join [lrange $::removed_pin_buffers 0 5] {, }][expr {$removed_count > 6 ? {, ...} : {}}]
note "SRAM pin stages: $removed_count buffers between feed, stage and pin removed[expr {$removed_count ? " ($removed_names)" : ""}]"
if {$removed_count} {
  route_changes
}

# Clock gates hung on the tree by hand were balanced on placement estimates. On
# run 19's routed wires the register port's command register came 0.54 ns ahead
# of its neighbours, and core_clk's skew was 0.774 ns against the specification's
# 0.6. A gate whose earliest sink comes more than its clock's ECO_GROUP_AIM ahead
# of that clock's latest sink gets delay buffers ahead of its feed, one for each
# ECO_GROUP_STEP of the gap, and the arrivals are read again on the new wires.
# Arrivals are taken midway between the early and the late one, as the clock-tree
# script takes them.
proc midway_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  return [expr {([$late arrival] + [$early arrival]) / 2 * 1e9}]
}
# the latest midway arrival at a register or SRAM clock pin, by clock, or the
# earliest with the argument early
proc latest_sinks {{side late}} {
  set latest {}
  foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} {
      continue
    }
    set drives_clock 0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set port [$pin liberty_port]
      if {$port eq "NULL" || ![get_property $port is_register_clock]} {
        continue
      }
      set clock [sink_clock $pin]
      if {$clock ne ""} {
        set arrival [midway_arrival $pin]
        if {![dict exists $latest $clock] || ($side eq "late" ? $arrival > [dict get $latest $clock]
            : $arrival < [dict get $latest $clock])} {
          dict set latest $clock $arrival
        }
      }
    }
  }
  return $latest
}
proc sink_clock {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {\^max (\S+) \^} [$path tag] -> clock]} {
    return ""
  }
  return $clock
}
proc gated_sinks {gate} {
  set sinks {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__clkbuf_} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[regexp {__clkinv_} [[$inst getMaster] getName]]} {
        # the router's antenna loads are inverters with no output net
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      } else {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}
# the first cell of the chain that feeds a hand-hung gate or an SRAM clock pin's
# inverter pair, from the net that the chain drives
# the delay buffers of that chain
proc feed_delays {net} {
  set delays {}
  set driver [net_driver $net]
  while {$driver ne "NULL" && [regexp {^(gate_(feed|delay)|clock_pin_feed)} [[$driver getInst] getName]]} {
    if {[string match gate_delay* [[$driver getInst] getName]]} {
      lappend delays [$driver getInst]
    }
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  return $delays
}
proc feed_head {net} {
  set head NULL
  set driver [net_driver $net]
  while {$driver ne "NULL" && [regexp {^(gate_(feed|delay)|clock_pin_feed)} [[$driver getInst] getName]]} {
    set head [$driver getInst]
    set driver [net_driver [[$head findITerm A] getNet]]
  }
  return $head
}
set group_delays 0
for {set group_round 1} {$group_round <= $::env(ECO_GROUP_ROUNDS)} {incr group_round} {
  extract_slow
  set_case_analysis 0 $test_ports
  set latest [latest_sinks]
  set earliest [latest_sinks early]
  set early {}
  set late {}
  # The SRAM clock pins' pairs were balanced against their leaves alone, and on
  # run 36's main layout lane 3's trim clk0 came 0.728 ns ahead of core_clk's
  # latest register, so they are judged here as the gated groups are.
  foreach gate [$block getInsts] {
    if {[regexp {__sdlclkp_} [[$gate getMaster] getName]]} {
      set chain [[$gate findITerm CLK] getNet]
      set sinks [gated_sinks $gate]
    } elseif {[string match clock_pin_stage_* [$gate getName]]} {
      set chain [[$gate findITerm A] getNet]
      set sinks [get_pins -of_objects [get_nets [[[$gate findITerm Y] getNet] getName]] -filter "direction == input"]
    } else {
      continue
    }
    set head [feed_head $chain]
    if {$head eq "NULL"} {
      continue
    }
    set times {}
    set clocks {}
    foreach pin $sinks {
      set arrival [midway_arrival $pin]
      if {$arrival ne ""} {
        lappend times $arrival
        lappend clocks [sink_clock $pin]
      }
    }
    set clocks [lsort -unique $clocks]
    if {![llength $times] || [llength $clocks] != 1 || ![dict exists $::env(ECO_GROUP_AIM) $clocks]} {
      continue
    }
    set clock_latest [dict get $latest $clocks]
    set floor [expr {$clock_latest - [dict get $::env(ECO_GROUP_AIM) $clocks]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$low < $floor} {
      set count [expr {max(1, round(($floor - $low) / $::env(ECO_GROUP_STEP)))}]
      set room [expr {int(($clock_latest - $high) / $::env(ECO_GROUP_STEP))}]
      set count [expr {min($count, max(1, $room), 3)}]
      lappend early [list $gate $head $count $low $high $clocks $floor]
      continue
    }
    # A group that comes later than the aim after its clock's earliest sink
    # loses one of the delay buffers that the tree stage put ahead of its feed,
    # while its earliest sink stays a step clear of the clock's earliest. With the
    # RTL after release 1.5 the main outline's register port groups came 0.3 ns
    # after core_clk's other registers and made its skew 0.611 ns.
    set clock_earliest [dict get $earliest $clocks]
    set delays [feed_delays $chain]
    if {$high > $clock_earliest + [dict get $::env(ECO_GROUP_AIM) $clocks] && [llength $delays]
        && $low - $::env(ECO_GROUP_STEP) > $clock_earliest} {
      lappend late [list $gate [lindex $delays 0] $low $high $clocks $clock_earliest]
    }
  }
  unset_case_analysis $test_ports
  note "group round $group_round: sinks from [lmap {clock time} $earliest {format {%s %.3f} $clock $time}] ns\
    to [lmap {clock time} $latest {format {%s %.3f} $clock $time}] ns, [llength $early] gated groups or SRAM\
    pins early, [llength $late] gated groups late"
  if {![llength $early] && ![llength $late]} {
    break
  }
  set before [masters]
  global_route -start_incremental
  foreach entry $late {
    lassign $entry gate delay low high clock clock_earliest
    set input_net [[$delay findITerm A] getNet]
    set output_net [[$delay findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input_net
        $load setDoNotTouch $held
      }
    }
    set name [$delay getName]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output_net
    drop_wires [list $input_net]
    incr group_delays -1
    note [format "  %s: %s sinks at %.3f to %.3f ns against %.3f, delay buffer %s taken out of its feed" \
      [$gate getName] $clock $low $high $clock_earliest $name]
  }
  foreach entry $early {
    lassign $entry gate head count low high clock floor
    set touched [list [[$head findITerm A] getNet]]
    lassign [$head getLocation] head_x head_y
    for {set i 0} {$i < $count} {incr i} {
      set head_pin [get_pins [$head getName]/A]
      set head [insert_buffer -load_pins $head_pin -buffer_cell $::env(CLOCK_GATE_DELAY) \
        -location [list [ord::dbu_to_microns $head_x] [ord::dbu_to_microns $head_y]] \
        -buffer_name gate_delay -net_name gate_delay]
      lappend touched [[$head findITerm A] getNet] [[$head findITerm X] getNet]
    }
    drop_wires [lsort -unique $touched]
    incr group_delays $count
    note [format "  %s: %s sinks at %.3f to %.3f ns against %.3f, %d delay buffers ahead of its feed" [$gate getName] \
      $clock $low $high $floor $count]
  }
  place_changes $before
  global_route -end_incremental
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
  # The SRAM pin stages and their nets stand as placed before routing (the
  # detail stage): hold buffers go ahead of the pin stages. On run 19 they stood
  # between the stage and the pin, and three address pins read 0.104 ns at tt.
  set pin_nets {}
  foreach net [$block getNets] {
    if {[string match sram_pin_net_* [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend pin_nets $net
    }
  }
  set clock_cells [hold_clock_cells]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  release_clock_cells $clock_cells
  foreach net $pin_nets {
    $net setDoNotTouch 0
  }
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

# nominal wires for the clock-tree slew figures at tt
extract_parasitics -ext_model_file $::env(NOMINAL_RC_RULES)
write_spef ${final}_tt.spef
read_corner_parasitics $final
report_checks -scenes func_ss -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -scenes func_ff -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
