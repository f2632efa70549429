# Clock trees: a planned core_clk trunk, the DAC branch and balanced trees
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/4_detail.odb
read_sdc $::env(FUNC_SDC)
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
source $::env(FLOW_DIR)/wire_rc.tcl
apply_wire_rc ss
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
estimate_parasitics -placement

set block [ord::get_db_block]
set core [$block getCoreArea]

# One tie cell fed the reset synchronizers of every lane across the die, which
# left a slew of 1 ns at the far ones, so each load gets a tie cell of its own.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO

# The synchronizers of a Gray-coded bus stand together beside the registers
# that drive them, so that every bit crosses a short wire of about the same
# length. Placement had put some first stages by their readers, up to 1 mm from
# the source, and the PRBS count's bits then spread by 2 ns. Gathered by the
# readers, they still spread by 1.3 ns.
source $::env(FLOW_DIR)/netlist_query.tcl
array unset bus_flops
array unset bus_sources
array unset bus_launch
foreach first [$block getInsts] {
  set name [$first getName]
  if {![string match *.first_stage* $name] || ![regsub {\\?\[[0-9]+\\?\]} $name {[*]} bus]} {
    continue
  }
  set source [net_source [[$first findITerm D] getNet]]
  if {[lindex $source 0] ne "flop"} {
    error "$name: its input comes from no register"
  }
  lappend bus_sources($bus) [[$block findInst [lindex $source 1]] getLocation]
  lappend bus_launch($bus) [$block findInst [lindex $source 1]]
  set second ""
  foreach load [[[$first findITerm Q] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D"} {
      set second [$load getInst]
    }
  }
  lappend bus_flops($bus) $first $second
}
# The PRBS counts' own registers lay up to 250 um apart in their lane, so
# they join their synchronizers. The pointers' registers feed the buffers' own
# logic as well and stay where they are.
foreach bus [lsort [array names bus_flops]] {
  set xs [lsort -integer [lmap place $bus_sources($bus) {lindex $place 0}]]
  set ys [lsort -integer [lmap place $bus_sources($bus) {lindex $place 1}]]
  set middle [expr {[llength $xs] / 2}]
  set gathered $bus_flops($bus)
  if {[string match *prbs_count* $bus]} {
    lappend gathered {*}$bus_launch($bus)
  }
  foreach flop $gathered {
    if {$flop ne ""} {
      $flop setLocation [lindex $xs $middle] [lindex $ys $middle]
      $flop setPlacementStatus PLACED
    }
  }
  puts "synchronizers of $bus: [llength $bus_sources($bus)] bits at\
    [ord::dbu_to_microns [lindex $xs $middle]] [ord::dbu_to_microns [lindex $ys $middle]]"
}

# core_clk trunk, from the south pin straight up to the middle of the core. The
# tree builder puts its own root buffer at the pin, so the trunk's buffers
# stand at even steps above it, the last one in the middle.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set trunk_bottom [ord::dbu_to_microns [$core yMin]]
set trunk_top [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set trunk_stages $::env(CLOCK_TRUNK_STAGES)
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set trunk_net [$block findNet core_clk]
set trunk_buffers {}
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
  set y [expr {$trunk_bottom + ($trunk_top - $trunk_bottom) * $stage / $trunk_stages}]
  set buffer [insert_buffer -net [$trunk_net getName] -buffer_cell $trunk_cell -location [list $trunk_x $y] \
    -buffer_name core_clk_trunk -net_name core_clk_trunk]
  set trunk_net [[$buffer findITerm X] getNet]
  $buffer rename core_clk_trunk_buffer_$stage
  $trunk_net rename core_clk_trunk_$stage
  lappend trunk_buffers $buffer
}

# The DAC register and the dac_fclk buffer share one branch buffer, so that the
# forwarded clock and the data leave the tree at the same point.
set dac_loads {}
set dac_x 0.0
set dac_y 0.0
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal] && [string match u_dac.* [[$iterm getInst] getName]]} {
    lappend dac_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found x y
    set dac_x [expr {$dac_x + [ord::dbu_to_microns $x]}]
    set dac_y [expr {$dac_y + [ord::dbu_to_microns $y]}]
  }
}
if {[llength $dac_loads] == 0} {
  error "no DAC register or dac_fclk buffer on core_clk"
}
set dac_location [list [expr {$dac_x / [llength $dac_loads]}] [expr {$dac_y / [llength $dac_loads]}]]
set dac_branch [insert_buffer -net [$trunk_net getName] -load_pins $dac_loads -buffer_cell $trunk_cell \
  -location $dac_location -buffer_name core_clk_dac -net_name core_clk_dac]
$dac_branch rename core_clk_dac_buffer
[[$dac_branch findITerm X] getNet] rename core_clk_dac
puts "DAC branch: [llength $dac_loads] loads at $dac_location"

# The SRAM clock pins and the core_clk inputs of the lane clock muxes leave
# core_clk until its tree is built. The builder gave the SRAMs a tree of their
# own, 0.45 ns ahead of the registers, and took the lane trees into the core
# tree through the muxes, which drew its root 550 um west of the middle and made
# the lane trees deeper than they need be.
set sram_clocks {}
set mux_clocks {}
foreach iterm [$trunk_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend sram_clocks $iterm
  } elseif {[regexp {__mux2_} [$master getName]] && [[$iterm getMTerm] getName] eq "A1"} {
    lappend mux_clocks $iterm
  }
}
foreach iterm [concat $sram_clocks $mux_clocks] {
  $iterm disconnect
}

# Clock gates with few loads (a register group or one SRAM port) leave their
# clock net as well, and are hung on the built tree by hand below. The builder
# gave each a subtree of its own and delayed the rest of the tree to match,
# which took core_clk from 3.0 to 3.85 ns and each lane tree 0.3 ns deeper.
proc gated_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set hand_gates {}
foreach inst [$block getInsts] {
  if {![regexp {__sdlclkp_} [[$inst getMaster] getName]] || [$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  set loads [gated_loads $inst]
  if {[llength $loads] > $::env(CLOCK_GATE_HAND_LOADS)} {
    continue
  }

  # A group spread wider than CLOCK_GATE_HAND_SPAN stays with the builder. On
  # the compact outline a register port group of 14 registers over 587 um,
  # hung by hand, came 0.8 ns after core_clk's other sinks behind its own tree.
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span > $::env(CLOCK_GATE_HAND_SPAN)} {
    puts "[$inst getName]: [llength $loads] loads over $span um, left to the builder"
    continue
  }
  set clock [$inst findITerm CLK]
  lappend hand_gates [list $clock [[$clock getNet] getName]]
  $clock disconnect
}
puts "clock pins off the trees: [llength $sram_clocks] SRAM pins, [llength $hand_gates] small clock gates"

# The placement regions kept each lane's write side in its quarter of the west
# strip. The tree builder keeps its buffers out of them, which put every lane
# tree's buffers on the strip's east edge, so the regions go now.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The trunk is placed by hand, so legalize it and keep it where it is.
detailed_placement
foreach buffer [concat $trunk_buffers [list $dac_branch]] {
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
}

# The clock wrappers' cells keep the kit cells that the RTL names. The repairs
# had resized two of the PRBS clock gates.
foreach inst [$block getInsts] {
  if {[regexp {\.u_(cell|mux)$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# The builder gives a lock-up latch's GATE_N a leaf of its own, with no
# rising-edge flop on it, and that leaf came up to 0.08 ns ahead of the lane's
# other sinks. So the latches leave the trees until they are built, then join
# the leaf of the flop that launches into them.
set lockup_gates {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set gate [$inst findITerm GATE_N]
    set source [net_source [[$inst findITerm D] getNet]]
    if {[lindex $source 0] ne "flop"} {
      error "[$inst getName]: its input comes from no register"
    }
    lappend lockup_gates [list $gate [lindex $source 1]]
    $gate disconnect
  }
}

# A clock stage of one cell ahead of some loads of a net, made by hand, since
# the resizer's insert_buffer refuses the clock wrappers' cells, which are held
# untouched
proc insert_stage {loads cell name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set index 0
  while {[$block findInst ${name}_$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block $master ${name}_$index]
  set net [odb::dbNet_create $block ${name}_net_$index]
  $net setSigType CLOCK
  set driver_net [[lindex $loads 0] getNet]
  foreach iterm $loads {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $load setDoNotTouch $held
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $driver_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Each lane clock mux drives its tree through a buffer of its own. Driven by
# the mux itself, the PRBS clock gate's CLK read 203 to 239 ps at tt.
set lane_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^u_lane([0-3])\.u_clock_mux\.u_mux$} [$inst getName] -> lane]} {
    continue
  }
  lassign [$inst getLocation] mux_x mux_y
  set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  [[$inst findITerm X] getNet] setSigType CLOCK
  set buffer [insert_stage $loads $::env(CLOCK_LANE_BUFFER) lane_clock_buffer $mux_x $mux_y]
  $buffer rename lane_clock_buffer_$lane
  [[$buffer findITerm X] getNet] rename lane_clock_$lane
  lappend lane_buffers $buffer
}
if {[llength $lane_buffers] != 4} {
  error "[llength $lane_buffers] lane clock muxes found, not 4"
}
foreach buffer $lane_buffers {
  set mux_net [[[$buffer findITerm A] getNet] getName]
  set hand_gates [lmap entry $hand_gates {
    lassign $entry clock root
    list $clock [expr {$root eq $mux_net ? [[[$buffer findITerm X] getNet] getName] : $root}]
  }]
}
detailed_placement
foreach buffer $lane_buffers {
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
}

# The sink clustering bounds of this trial, as size:diameter, or the builder's own
set clustering {}
if {$::env(TREE_CLUSTERING) ne "default"} {
  lassign [split $::env(TREE_CLUSTERING) :] cluster_size cluster_diameter
  set clustering [list -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter]
}
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $trunk_cell \
  -max_skew $::env(CLOCK_MAX_SKEW) {*}$::env(CLOCK_TREE_OPTIONS) {*}$clustering
report_cts

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc pin_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
proc pin_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  list [ord::dbu_to_microns [expr {round($x / [llength $iterms])}]] \
    [ord::dbu_to_microns [expr {round($y / [llength $iterms])}]]
}

# Branches that the builder hung on the trunk's end far to one side get a trunk
# buffer of their own on that side. On the compact outline it hung two western
# branches 550 and 800 um away on the trunk's top buffer (231 fF against 60 fF),
# which made the whole of core_clk 0.36 ns later than on the main outline.
set side_loads [dict create west {} east {}]
foreach iterm [$trunk_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set offset [expr {[ord::dbu_to_microns $x] - $trunk_x}]
  if {abs($offset) > $::env(CLOCK_TRUNK_REACH)} {
    dict lappend side_loads [expr {$offset < 0 ? "west" : "east"}] $iterm
  }
}
# With CLOCK_TRUNK_SIDE parallel, a side's buffer stands beside the trunk's top
# buffer and is fed from the same net, for one far branch or more, so that the
# side keeps its depth and the top buffer no longer drives the long wire.
set side_buffers {}
set trunk_top_net [$trunk_net getName]
set trunk_feed [[[lindex $trunk_buffers end] findITerm A] getNet]
dict for {side loads} $side_loads {
  if {$::env(CLOCK_TRUNK_SIDE) eq "parallel"} {
    if {[llength $loads] < 1} {
      continue
    }
    set location [list $trunk_x $trunk_top]
  } else {
    if {[llength $loads] < 2} {
      continue
    }
    lassign [pin_centre $loads] x y
    set location [list [expr {($trunk_x + $x) / 2}] $trunk_top]
  }
  set load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/A}]
  set buffer [insert_buffer -load_pins $load_pins \
    -buffer_cell $trunk_cell -location $location -buffer_name core_clk_$side -net_name core_clk_$side]
  if {$::env(CLOCK_TRUNK_SIDE) eq "parallel"} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $trunk_feed
  }
  $buffer rename core_clk_trunk_${side}_buffer
  [[$buffer findITerm X] getNet] rename core_clk_trunk_$side
  lappend side_buffers $buffer
  puts "trunk buffer of its own for [llength $loads] $side branches, at $location"
}

# Clock gates that the builder hung on a net with other loads get a driver of
# their own at their centre, fed from the same parent net, so that they keep
# their depth. Hung on one clkbuf_16 with 15 other loads, the equalizer's tap
# and stage gates read 242 ps at tt at their CLK.
set gate_nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {[$clock getNet] ne "NULL"} {
    dict lappend gate_nets [[$clock getNet] getName] $clock
  }
}
set gate_drivers {}
dict for {name clocks} $gate_nets {
  set net [$block findNet $name]
  set driver [net_driver $net]
  set others [expr {[llength [$net getITerms]] - 1 - [llength $clocks]}]
  if {$driver eq "" || ![regexp {__clkbuf_} [[$driver getMaster] getName]]} {
    error "clock gates on $name behind no clock buffer"
  }
  if {[$driver isDoNotTouch]} {
    continue
  }
  lassign [pin_centre $clocks] x y
  if {$others == 0} {
    if {![$driver isDoNotTouch]} {
      $driver setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      puts "$name: [llength $clocks] clock gates alone behind [$driver getName], moved to their centre"
    }
    continue
  }
  set parent [[$driver findITerm A] getNet]
  set buffer [insert_stage $clocks $::env(CLOCK_GATE_GROUP_BUFFER) gate_group [ord::microns_to_dbu $x] \
    [ord::microns_to_dbu $y]]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $parent
  lappend gate_drivers $buffer
  puts "$name: [llength $clocks] clock gates from [$driver getName] to [$buffer getName] at $x $y, fed from\
    [$parent getName]"
}

# The builder's clustering can leave a leaf whose registers lie far apart. A
# register that lies nearer a sibling leaf (a buffer on the same parent net that
# clocks registers alone) than the middle of its own leaf's loads goes over to
# that sibling, and a leaf wider than the bound then moves to the middle of
# what it keeps. Left to the ECO stage, one leaf of 513 um read 166 ps at tt.
proc register_leaf {inst} {
  if {![regexp {__clkbuf_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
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
proc leaf_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
proc leaf_span {net} {
  lassign [leaf_box $net] x0 y0 x1 y1
  ord::dbu_to_microns [expr {$x1 - $x0 + $y1 - $y0}]
}
set span_limit $::env(CLOCK_LEAF_SPAN)
set wide_leaves 0
set handed 0
foreach driver [$block getInsts] {
  if {![register_leaf $driver]} {
    continue
  }
  set net [[$driver findITerm X] getNet]
  if {[leaf_span $net] <= $span_limit} {
    continue
  }
  incr wide_leaves
  set span [leaf_span $net]
  set siblings {}
  foreach iterm [[[$driver findITerm A] getNet] getITerms] {
    set other [$iterm getInst]
    if {[$iterm isInputSignal] && $other ne $driver && [register_leaf $other]} {
      lappend siblings $other
    }
  }
  lassign [leaf_box $net] x0 y0 x1 y1
  set middle_x [expr {($x0 + $x1) / 2}]
  set middle_y [expr {($y0 + $y1) / 2}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [llength [$net getITerms]] <= 3} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set own [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    set best ""
    foreach sibling $siblings {
      lassign [leaf_box [[$sibling findITerm X] getNet]] sx0 sy0 sx1 sy1
      set distance [expr {abs($x - ($sx0 + $sx1) / 2) + abs($y - ($sy0 + $sy1) / 2)}]
      if {$distance < $own} {
        set own $distance
        set best $sibling
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect [[$best findITerm X] getNet]
      incr handed
    }
  }
  lassign [leaf_box $net] x0 y0 x1 y1
  $driver setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  puts [format "%s: leaf of %.0f um, now %.0f um with %d loads" [$driver getName] $span [leaf_span $net] \
    [expr {[llength [$net getITerms]] - 1}]]
}
puts "leaves over $span_limit um: $wide_leaves, $handed registers handed to sibling leaves"
detailed_placement
foreach buffer [concat $side_buffers $gate_drivers] {
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
}

foreach entry $lockup_gates {
  lassign $entry gate flop
  set leaf [[[$block findInst $flop] findITerm CLK] getNet]
  $gate connect $leaf
  puts "[[$gate getInst] getName]: on [$leaf getName] with its launching flop $flop"
}

# Each SRAM clock pin gets a buffer of its own beside the nearest leaf of
# core_clk that no gate stops and that is not on the DAC branch, fed from the
# net ahead of that leaf, so that it matches the leaf's delay. Hung on the leaf
# itself, a far pin slowed the leaf's registers.
proc ungated_core_clock {inst} {
  while {[regexp {__clkbuf_} [[$inst getMaster] getName]] && [$inst getName] ne "core_clk_dac_buffer"} {
    set net [[$inst findITerm A] getNet]
    if {[$net getName] eq "core_clk"} {
      return 1
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      return 0
    }
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || ![ungated_core_clock $inst]} {
    continue
  }
  foreach load [[$output getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK"} {
      lappend leaves $inst
      break
    }
  }
}
# Each SRAM clock pin is driven alone by an inverter pair: a feed in the tree
# and a stage just outside the halo facing the pin. No buffer of the kit comes
# within the views' 0.04 ns at tt into the pin (buf_12 about 0.057 ns, clkinv_8
# about 0.037 ns by the cells' tables), and the address pins reach 0.03 ns so.
proc beside_pin {iterm master} {
  set macro_box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gap [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 1}]]
  set width [$master getWidth]
  set edges [list [expr {$pin_x - [$macro_box xMin]}] west [expr {[$macro_box xMax] - $pin_x}] east \
    [expr {$pin_y - [$macro_box yMin]}] south [expr {[$macro_box yMax] - $pin_y}] north]
  set x [expr {$pin_x - $width / 2}]
  set y [expr {$pin_y - [$master getHeight] / 2}]
  switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
    west { set x [expr {[$macro_box xMin] - $gap - $width}] }
    east { set x [expr {[$macro_box xMax] + $gap}] }
    south { set y [expr {[$macro_box yMin] - $gap - [$master getHeight]}] }
    north { set y [expr {[$macro_box yMax] + $gap}] }
  }
  list $x $y
}
proc pin_pair {iterm feed_location} {
  set stage_master [[ord::get_db] findMaster $::env(CLOCK_SRAM_STAGE)]
  lassign [beside_pin $iterm $stage_master] stage_x stage_y
  set stage [insert_stage [list $iterm] $::env(CLOCK_SRAM_STAGE) clock_pin_stage $stage_x $stage_y]
  lassign $feed_location feed_x feed_y
  insert_stage [list [$stage findITerm A]] [lindex $::env(CLOCK_SRAM_FEED) 0] clock_pin_feed $feed_x $feed_y
}
set pin_buffers {}
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  $iterm connect [[$nearest findITerm A] getNet]
  set feed [pin_pair $iterm [$nearest getLocation]]
  lappend pin_buffers [list $feed $nearest]
  puts "$pin_name: inverter pair fed beside [$nearest getName],\
    [format %.0f [ord::dbu_to_microns $nearest_distance]] um away"
}

# Each small gate is hung two levels above the registers, on the input net of
# the driver of the leaf nearest its loads. The gate and one buffer of its own
# stand at its loads, or beside that driver for one far SRAM pin. Its loads
# then see the gate and the buffer where the others see two tree buffers.
proc on_tree {inst root} {
  while {[regexp {__clkbuf_} [[$inst getMaster] getName]]} {
    if {[regexp {^core_clk_(dac|west)_buffer} [$inst getName]]} {
      return 0
    }
    # a side buffer beside the trunk's top stands for the top itself
    if {[regexp {^core_clk_trunk_(west|east)_buffer$} [$inst getName]]} {
      return [expr {$root eq $::trunk_top_net}]
    }
    set net [[$inst findITerm A] getNet]
    if {[$net getName] eq $root} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst $driver
  }
  return 0
}
proc input_driver {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set register_leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || ![regexp {__clkbuf_} [[$inst getMaster] getName]]
      || [string match core_clk_dac* [$inst getName]]} {
    continue
  }
  foreach load [[$output getNet] getITerms] {
    set master [[$load getInst] getMaster]
    if {[[$load getMTerm] getName] eq "CLK" && [$master getType] ne "BLOCK" && ![regexp {__sdlclkp_} [$master getName]]} {
      lappend register_leaves $inst
      break
    }
  }
}
set gated_nets {}
set hung_gates {}
foreach entry $hand_gates {
  lassign $entry clock root
  set gate [$clock getInst]
  set loads [gated_loads $gate]
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set x [expr {round($x / [llength $loads])}]
  set y [expr {round($y / [llength $loads])}]
  set nearest ""
  foreach leaf $register_leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {($nearest eq "" || $distance < $nearest_distance) && [on_tree $leaf $root]} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "[$gate getName]: no register leaf on the tree of $root"
  }
  set feeder [input_driver $nearest]
  if {$feeder eq "" || ![regexp {__clkbuf_} [[$feeder getMaster] getName]]} {
    set feeder $nearest
  }
  for {set level 2} {$level < $::env(CLOCK_GATE_LEVELS)} {incr level} {
    set upper [input_driver $feeder]
    if {$upper eq "" || ![regexp {__clkbuf_} [[$upper getMaster] getName]]} {
      break
    }
    set feeder $upper
  }
  $gate setDoNotTouch 0
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $clock connect [[$feeder findITerm A] getNet]
  lassign [$feeder getLocation] feeder_x feeder_y
  set feed [insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell [lindex $::env(CLOCK_GATE_FEED) 0] \
    -location [list [ord::dbu_to_microns $feeder_x] [ord::dbu_to_microns $feeder_y]] \
    -buffer_name gate_feed -net_name gate_feed]
  set output [[$gate findITerm GCLK] getNet]
  lappend hung_gates [list $feed $gate $nearest]
  $output setSigType CLOCK
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getType] eq "BLOCK"} {
    pin_pair [lindex $loads 0] [list $x $y]
  } else {
    lappend gated_nets [$output getName]
  }
  $gate setDoNotTouch 1
  puts "[$gate getName]: [llength $loads] loads, fed beside [$feeder getName] of $root,\
    [format %.0f [ord::dbu_to_microns $nearest_distance]] um from its loads to [$nearest getName]"
}

# Each gate of a register group drives its registers through buffers of its
# own, one for each cluster of them (CLOCK_GATE_CLUSTER: at most so many
# registers, spanning at most so many um). The builder's branches took three
# or four buffers up to 270 um apart straight from the gate, whose output then
# read up to 0.23 ns at tt at their inputs. A buffer at the gate's output ahead
# of them made every group a level deeper and hung the gates higher in the
# trees, and one buffer for a whole group left its registers at up to 0.24 ns.
# The buffers stand a share CLOCK_GATE_REACH of the way from the middle of the
# group to their clusters, since at the clusters' middles the gate's output
# read 0.37 ns.
proc clusters {iterms size span} {
  set points [lmap iterm $iterms {concat $iterm [lrange [$iterm getAvgXY] 1 2]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] == 1 || ([llength $iterms] <= $size && [ord::dbu_to_microns [expr {$width + $height}]] <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] [clusters [lrange $sorted $half end] $size $span]
}
proc fan_out {inputs limit} {
  lassign [pin_box $inputs] x0 y0 x1 y1
  if {[llength $inputs] == 1 || [ord::dbu_to_microns [expr {$x1 - $x0 + $y1 - $y0}]] <= $limit} {
    return $inputs
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis [lmap iterm $inputs {concat $iterm [lrange [$iterm getAvgXY] 1 2]}]] {
    lindex $point 0
  }]
  set half [expr {[llength $sorted] / 2}]
  set tops {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set loads [fan_out $part $limit]
    lassign [pin_centre $loads] x y
    set driver [insert_stage $loads $::env(CLOCK_GATE_BUFFER) gated_clock [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    lappend tops [$driver findITerm A]
  }
  return $tops
}
foreach name $gated_nets {
  set net [$block findNet $name]
  $net setSigType CLOCK
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [pin_centre $loads] gate_x gate_y
  set buffers {}
  foreach cluster [clusters $loads {*}$::env(CLOCK_GATE_CLUSTER)] {
    lassign [pin_centre $cluster] x y
    set x [expr {$gate_x + $::env(CLOCK_GATE_REACH) * ($x - $gate_x)}]
    set y [expr {$gate_y + $::env(CLOCK_GATE_REACH) * ($y - $gate_y)}]
    lappend buffers [insert_stage $cluster $::env(CLOCK_GATE_BUFFER) gated_clock [ord::microns_to_dbu $x] \
      [ord::microns_to_dbu $y]]
  }

  # A group spread over the die reaches its buffers through a tree of its own,
  # halved until each part spans at most CLOCK_GATE_SPREAD. On the compact
  # outline a register port group of 14 registers spans 587 um, and one buffer
  # beside its gate for them all left a cluster buffer's input at 0.49 ns at tt.
  set tops [fan_out [lmap buffer $buffers {$buffer findITerm A}] $::env(CLOCK_GATE_SPREAD)]
  set through [expr {[llength $tops] < [llength $buffers] ? ", reached by a tree of halves" : ""}]
  puts "$name: [llength $loads] registers behind [llength $buffers] buffers$through"
}

# With its branch built, each gate moves up or down its tree to the net whose
# arrival plus the gate's own branch delay comes nearest the arrival at the
# registers of the leaf beside it. Hung at a fixed level, the register groups
# came 0.3 ns late at the second level above their leaf and 0.5 ns early at the
# third.
proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $total / $count : ""}]
}
proc branch_sinks {net_name} {
  set sinks {}
  set pending [list $net_name]
  while {[llength $pending] > 0} {
    set net [get_nets [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {__clk(buf|inv)_} [get_property $cell ref_name]]} {
        lappend pending [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}
proc earliest_arrival {pins} {
  set earliest ""
  foreach pin $pins {
    set arrival [midway_arrival $pin]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  return $earliest
}
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc midway_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  return [expr {([$late arrival] + [$early arrival]) / 2 * 1e9}]
}
proc sink_clock {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {\^max (\S+) \^} [$path tag] -> clock]} {
    return ""
  }
  return $clock
}
# the latest midway arrival at a register or SRAM clock pin, by clock, with
# the pins of a dict left out
proc latest_sinks {left_out} {
  set latest {}
  foreach pin [get_pins -hierarchical *] {
    set port [$pin liberty_port]
    if {$port eq "NULL" || [get_property $port direction] ne "input" || ![get_property $port is_register_clock]
        || [regexp {__sdlclkp_} [get_property [get_cells -of_objects $pin] ref_name]]
        || [dict exists $left_out [get_full_name $pin]]} {
      continue
    }
    set clock [sink_clock $pin]
    set arrival [midway_arrival $pin]
    if {$clock ne "" && $arrival ne "" && (![dict exists $latest $clock] || $arrival > [dict get $latest $clock])} {
      dict set latest $clock $arrival
      dict set latest_pin $clock [get_full_name $pin]
    }
  }
  foreach {clock arrival} $latest {
    puts [format "latest sink of %s: %.3f ns midway at %s" $clock $arrival [dict get $latest_pin $clock]]
  }
  return $latest
}
proc leaf_target {leaf} {
  set pins {}
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return [mean_arrival $pins]
}
# From here on the wires are forecast from the extraction rules at ss, as the
# routed layout is extracted. On the fitted values per um the hang points came
# 0.14 to 0.20 ns later than routed and the feeds of 900 to 1100 um up to
# 0.11 ns later, since those long nets run on met3 and met4, so the groups hung
# on them came 0.15 to 0.33 ns early once routed. On the rules they fell within
# 0.06 ns of the routed wires.
set_extraction_rules_file $::env(SLOW_RC_RULES)
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set balanced {}
# The ECO stage sizes up any buffer whose clock pins are over the clock pin
# slew once routed. It took seven feeds of 900 to 1100 um to clkbuf_16 after
# the groups had been balanced, which brought those groups 0.1 to 0.2 ns
# earlier. So each feed is sized here, and one that the largest cell cannot
# carry gets a second feed midway to its gate. The level is then chosen again
# with the feed as it stands, until it stays. The forecast misses wires that
# detour round the macros, which the ECO stage mends with a second feed.
set gate_clock_slew [expr {0.9 * $::env(CLOCK_PIN_SLEW)}]
set feed_cells $::env(CLOCK_GATE_FEED)

foreach entry $hung_gates {
  lassign $entry feed gate leaf
  set name [$gate getName]
  set output [[[$gate findITerm GCLK] getNet] getName]
  set clock_pin [get_pins $name/CLK]
  set target [leaf_target $leaf]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set feed_arrival [rise_arrival [get_pins [$feed getName]/A]]
    set branch_arrival [mean_arrival [branch_sinks $output]]
    if {$feed_arrival eq "" || $branch_arrival eq "" || $target eq ""} {
      error "$name: no clock arrival to balance it by"
    }
    set branch [expr {$branch_arrival - $feed_arrival}]

    # the latest level that does not make its registers late
    set best ""
    set inst $leaf
    for {set level 1} {$level <= 6 && [regexp {__clkbuf_} [[$inst getMaster] getName]]} {incr level} {
      if {[regexp {^(core_clk_(dac|west|trunk)|lane_clock)_buffer} [$inst getName]]} {
        break
      }
      set arrival [rise_arrival [get_pins [$inst getName]/A]]
      if {$best eq "" || [lindex $best 1] + $branch > $target - $::env(CLOCK_GATE_AIM)} {
        set best [list $inst $arrival]
      }
      set upper [input_driver $inst]
      if {$upper eq ""} {
        break
      }
      set inst $upper
    }
    set feeder [lindex $best 0]
    set feed_input [$feed findITerm A]
    set moved [expr {[$feed_input getNet] ne [[$feeder findITerm A] getNet]}]
    if {$moved} {
      $feed_input disconnect
      $feed_input connect [[$feeder findITerm A] getNet]
      $feed setLocation {*}[$feeder getLocation]
    }

    # feed size, then a second feed
    set size [lsearch -exact $feed_cells [[$feed getMaster] getName]]
    set sized 0
    while {[pin_slew $clock_pin] > $gate_clock_slew && $size < [llength $feed_cells] - 1} {
      incr size
      $feed swapMaster [[ord::get_db] findMaster [lindex $feed_cells $size]]
      set sized 1
    }
    set repeated [expr {[$feed getName] ni [lmap iterm [[[$gate findITerm CLK] getNet] getITerms] {[$iterm getInst] getName}]}]
    if {[pin_slew $clock_pin] > $gate_clock_slew && !$repeated} {
      lassign [$feed getLocation] feed_x feed_y
      lassign [$gate getLocation] gate_x gate_y
      $gate setDoNotTouch 0
      set repeater [insert_buffer -load_pins $clock_pin -buffer_cell [lindex $feed_cells 0] \
        -location [list [ord::dbu_to_microns [expr {($feed_x + $gate_x) / 2}]] \
          [ord::dbu_to_microns [expr {($feed_y + $gate_y) / 2}]]] \
        -buffer_name gate_feed -net_name gate_feed]
      $gate setDoNotTouch 1
      for {set size 1} {[pin_slew $clock_pin] > $gate_clock_slew && $size < [llength $feed_cells]} {incr size} {
        $repeater swapMaster [[ord::get_db] findMaster [lindex $feed_cells $size]]
      }
      set sized 1
    }
    if {!$sized} {
      break
    }
  }
  lappend balanced [list $feed $output $target [$feeder getName] $name $::env(CLOCK_GATE_AIM) \
    $::env(CLOCK_GATE_TOLERANCE)]
}

# Then delay buffers go ahead of each gate, and of each SRAM pin's buffer,
# while the registers or the pin behind it come early by more than the
# tolerance, on the arrivals with every gate in its place. The SRAM pin buffers
# came up to 0.4 ns ahead of the registers beside them.
set feed_cells $::env(CLOCK_SRAM_FEED)
foreach entry $pin_buffers {
  lassign $entry buffer leaf
  set output [[$buffer findITerm Y] getNet]
  set stage_input [get_pins -of_objects [get_nets [$output getName]] -filter "direction == input"]

  # A pin whose pair makes it later than its leaf's registers hangs a level
  # higher. Beside the leaf, the pair's two stages put the trims' pins 0.2 ns
  # after the registers and made them core_clk's latest sinks.
  set target [leaf_target $leaf]
  set upper [input_driver $leaf]
  set pin [branch_sinks [$output getName]]
  if {$upper ne "" && [regexp {__clkbuf_} [[$upper getMaster] getName]] && ![$upper isDoNotTouch]
      && [mean_arrival $pin] > $target + $::env(CLOCK_GATE_AIM)} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$upper findITerm A] getNet]
    $buffer setLocation {*}[$upper getLocation]
    puts [format "%s: pin pair a level higher, beside %s" [get_full_name $pin] [$upper getName]]
  }
  for {set size 1} {[pin_slew $stage_input] > $gate_clock_slew && $size < [llength $feed_cells]} {incr size} {
    $buffer swapMaster [[ord::get_db] findMaster [lindex $feed_cells $size]]
  }
  lappend balanced [list $buffer [$output getName] $target "its leaf" [$buffer getName] 0.0 $::env(CLOCK_SRAM_TOLERANCE)]
}
# A gate's earliest register must also come within the ECO stage's gap of the
# latest sink of its clock, since that stage judges the groups so on the
# routed wires. Aimed at their leaves alone, two register groups on leaves
# 0.41 ns ahead of the latest sink came 0.51 ns ahead of it. The groups' own
# registers are left out of the latest sinks, so that one group hung late does
# not pull the others after it. A floor 0.05 ns higher, for the forecast's
# error, added four delay buffers, and that layout overflowed one gcell by
# the notch cache in global route.
set group_sinks {}
foreach entry $hung_gates {
  foreach pin [branch_sinks [[[[lindex $entry 1] findITerm GCLK] getNet] getName]] {
    dict set group_sinks [get_full_name $pin] 1
  }
}
set latest [latest_sinks $group_sinks]
foreach entry $balanced {
  lassign $entry driver output target feeder name aim tolerance
  set sinks [branch_sinks $output]
  set clock [sink_clock [lindex $sinks 0]]
  set floor 0.0
  if {[llength [get_pins -quiet $name/CLK]] && [dict exists $::env(ECO_GROUP_AIM) $clock] && [dict exists $latest $clock]} {
    set floor [expr {[dict get $latest $clock] - [dict get $::env(ECO_GROUP_AIM) $clock]}]
  }
  set delays 0
  while {$delays < 4 && ([mean_arrival $sinks] < $target - $aim - $tolerance
      || [earliest_arrival $sinks] < $floor)} {
    lassign [$driver getLocation] driver_x driver_y
    insert_buffer -load_pins [get_pins [$driver getName]/A] -buffer_cell $::env(CLOCK_GATE_DELAY) \
      -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
      -buffer_name gate_delay -net_name gate_delay
    incr delays
  }
  set slew_pins [get_pins -quiet $name/CLK]
  if {![llength $slew_pins]} {
    set slew_pins $sinks
  }
  puts [format "%s: fed beside %s with %d delay buffers, its sinks at %.3f ns for %.3f ns at its leaf,\
    earliest %.3f ns midway for %.3f, clock pin slew %.3f ns" $name $feeder $delays [mean_arrival $sinks] $target \
    [earliest_arrival $sinks] $floor [tcl::mathfunc::max {*}[lmap pin $slew_pins {pin_slew $pin}]]]
}

# The lane clock muxes take core_clk from the trunk's end through a west branch,
# a chain of buffers in the middle and one at the west strip. In shift and
# capture mode the lane registers then see core_clk at about the core registers'
# time. Hung on leaves of the core tree, they came 2 ns after them, and hold
# repair put that much delay on the crossings from the core side. With one
# buffer in the middle they came 0.43 ns before them at ff, more than the PRBS
# counts' bound leaves for hold buffers. The trims' channel lies between, so
# the chain stays in the middle.
set mux_pins {}
foreach iterm $mux_clocks {
  [$iterm getInst] setDoNotTouch 0
  $iterm connect $trunk_net
  lappend mux_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
# The chain's stages stand at even steps from the trunk to the strip, and its
# last stage is two buffers, one for the northern and one for the southern pair
# of lanes. With the last stage alone at the strip, its input read 0.17 ns at
# tt at the end of 1.26 mm of wire, and the mux inputs 1.27 mm apart as much.
set strip_x [expr {[ord::dbu_to_microns [$core xMin]] + $::env(WEST_STRIP) - $::env(MACRO_HALO)}]
set west_stages $::env(CLOCK_WEST_STAGES)
set west_buffers {}
set by_height [lsort -real -index 1 [lmap pin $mux_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  list $pin [ord::dbu_to_microns $y]
}]]
set pairs [list south [lrange $by_height 0 1] north [lrange $by_height 2 3]]
set loads {}
foreach {side pair} $pairs {
  set y [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2}]
  set buffer [insert_buffer -load_pins [lmap entry $pair {lindex $entry 0}] -buffer_cell $trunk_cell \
    -location [list $strip_x $y] -buffer_name core_clk_west -net_name core_clk_west]
  $buffer rename core_clk_west_buffer_${west_stages}_$side
  [[$buffer findITerm X] getNet] rename core_clk_west_${west_stages}_$side
  lappend west_buffers $buffer
  lappend loads [get_pins [$buffer getName]/A]
}
for {set stage [expr {$west_stages - 1}]} {$stage >= 1} {incr stage -1} {
  set x [expr {$trunk_x - ($trunk_x - $strip_x) * ($stage - 1) / ($west_stages - 1) - 10}]
  set buffer [insert_buffer -load_pins $loads -buffer_cell $trunk_cell -location [list $x $trunk_top] \
    -buffer_name core_clk_west -net_name core_clk_west]
  $buffer rename core_clk_west_buffer_$stage
  [[$buffer findITerm X] getNet] rename core_clk_west_$stage
  lappend west_buffers $buffer
  set loads [get_pins core_clk_west_buffer_$stage/A]
}
foreach inst [list {*}$west_buffers {*}[lmap iterm $mux_clocks {$iterm getInst}]] {
  $inst setDoNotTouch 1
}

# Tree buffers whose loads the forecast wires put over the aim go up a size.
# The aim at ss stands for 150 ps at tt at every pin of the tree. Delay
# buffers keep their size.
estimate_parasitics -placement
set sized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [$driver isDoNotTouch] || [string match gate_delay* [$driver getName]]
      || ![regexp {^(.*__clk(buf|inv)_)(\d+)$} [[$driver getMaster] getName] -> prefix - size] || $size >= 16} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [pin_slew $pin])}]
  }
  if {$worst > $::env(CLOCK_NET_SLEW)} {
    $driver swapMaster [[ord::get_db] findMaster $prefix[expr {$size < 8 ? 8 : 16}]]
    incr sized
  }
}
puts "tree buffers sized up for a pin over $::env(CLOCK_NET_SLEW) ns: $sized"

# A builder's buffer already at clkbuf_16 whose loads the forecast wires put
# over CLOCK_TWIN_SLEW gets a twin on its own input net, which takes the half of
# its loads farther from it. On the main outline with the RTL after release 1.5
# one drove twelve leaves and four SRAM pin feeds over 580 um (0.30 pF), and
# their inputs read 0.303 ns at tt once routed. The twin stands beside it
# (CLOCK_TWIN_PLACE beside) or at the far loads' middle (far): on the main
# outline a twin at the far loads' middle moved the long wire onto the parent's
# net, whose loads then read 0.288 ns.
estimate_parasitics -placement
set twin_drivers {}
set twins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [$driver isDoNotTouch] || ![string match clkbuf_* [$driver getName]]
      || [[$driver getMaster] getName] ne $::env(CLOCK_TRUNK_CELL)} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [pin_slew $pin])}]
  }
  if {$worst > $::env(CLOCK_TWIN_SLEW)} {
    lappend twin_drivers [list $driver $worst]
  }
}
foreach entry $twin_drivers {
  lassign $entry driver worst
  set net [[$driver findITerm X] getNet]
  lassign [$driver getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
  }
  if {[llength $loads] < 4} {
    continue
  }
  set far [lmap entry [lrange [lsort -integer -index 1 $loads] [expr {[llength $loads] / 2}] end] {lindex $entry 0}]
  if {$::env(CLOCK_TWIN_PLACE) eq "far"} {
    lassign [pin_centre $far] x y
    set twin [insert_stage $far $::env(CLOCK_TRUNK_CELL) clock_twin [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  } else {
    set twin [insert_stage $far $::env(CLOCK_TRUNK_CELL) clock_twin $driver_x $driver_y]
  }
  set input [$twin findITerm A]
  $input disconnect
  $input connect [[$driver findITerm A] getNet]
  incr twins
  puts [format "%s: %d loads, %.3f ns forecast, the farther %d on a twin beside it" [$driver getName] \
    [llength $loads] $worst [llength $far]]
}
puts "tree buffers given a twin: $twins"
detailed_placement

# core_clk's latest rising arrival at a register or SRAM clock pin, on wires
# estimated from placement, by which the trials are compared. That stays on
# the fitted values. On the forecast the trials' order changed, and the
# 50:200 tree that it chose overflowed one gcell in global route.
apply_wire_rc ss
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set latest 0.0
foreach pin [get_pins -hierarchical *] {
  set port [$pin liberty_port]
  if {$port eq "NULL" || [get_property $port direction] ne "input" || ![get_property $port is_register_clock]} {
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path ne "NULL" && [regexp {\^max core_clk \^} [$path tag]]} {
    set latest [expr {max($latest, [$path arrival])}]
  }
}
set report [open $::env(TREE_OUTPUT).txt w]
puts $report [format "%s %.3f" $::env(TREE_CLUSTERING) [expr {$latest * 1e9}]]
close $report

write_db $::env(TREE_OUTPUT).odb
write_def $::env(TREE_OUTPUT).def
