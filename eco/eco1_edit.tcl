# Functional change 1 on the released database of aldan_scp: the planned cells
# in free sites beside their loads, DAC bits 13 and 27 set by reset, three new
# scan flops stitched into the nearest chains, and the changed nets routed
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RELEASED_DB)
source $::env(ECO_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out $::env(ECO_DIR)
file mkdir $out/reports
set report_file $out/reports/edit.txt
file delete $report_file

proc note {line} {
  puts $line
  set report [open $::report_file a]
  puts $report $line
  close $report
}

proc must {object what} {
  if {$object eq "NULL" || $object eq ""} {
    error "eco: no $what"
  }
  return $object
}

proc pin_net {inst_name pin} {
  set iterm [must [[inst_named $inst_name] findITerm $pin] "pin $inst_name/$pin"]
  return [must [$iterm getNet] "net on $inst_name/$pin"]
}

# Released nets go by their names in the netlist, with brackets escaped in the
# database; only the plan's own nets and the new registers' outputs are made.
proc net_named {name new_names} {
  foreach candidate [list [regsub -all {[][]} $name {\\&}] $name] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {$name ni $new_names} {
    error "eco: no released net $name"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $net
  return $net
}

proc inst_named {name} {
  foreach candidate [list [regsub -all {[][]} $name {\\&}] $name] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name"
}

proc is_filler {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sky130_fd_sc_hd__fill_*} $master] || [string match {sky130_fd_sc_hd__decap_*} $master]}]
}

proc supply_pin {iterm} {
  return [expr {[$iterm getSigType] in {POWER GROUND}}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc xy {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::units)}] [expr {$y / double($::units)}]]
}

set new_nets {}
set new_cells {}
set shut_sites {}
set changed_nets {}
set removed_fill {}
set changed_in_place {}

# Every cell that overlaps each row, fill and decap apart, since they give up
# their sites to new cells.
set rows {}
set row_ys {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list $row [$box xMin] [$box xMax] [$box yMax]]
  lappend row_ys [$box yMin]
}
set row_ys [lsort -integer -unique $row_ys]
set row_base [lindex $row_ys 0]
set row_height [expr {[lindex [dict get $rows $row_base] 0 3] - $row_base}]
set row_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
  set last [expr {([$box yMax] - 1 - $row_base) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {$row_base + $index * $row_height}]
    if {[dict exists $rows $y]} {
      dict lappend row_cells $y [list [$box xMin] [$box xMax] $inst]
    }
  }
}
dict for {y row} $rows {
  if {![dict exists $row_cells $y]} {
    dict set row_cells $y {}
  }
}
note "rows: [dict size $rows], cells placed in them: [llength [$block getInsts]]"

# The leftmost free place of a width in a row nearest to x, or nothing
proc free_place {y width x} {
  set best {}
  foreach segment [dict get $::rows $y] {
    lassign $segment row xmin xmax
    set found [free_in_segment $y $row $xmin $xmax $width $x]
    if {$found ne "" && ($best eq "" || [lindex $found 1] < [lindex $best 1])} {
      set best $found
    }
  }
  return $best
}

# A row can be cut by macros into segments at the same height.
proc free_in_segment {y row xmin xmax width x} {
  set site [[$row getSite] getWidth]
  set blocked {}
  foreach entry [dict get $::row_cells $y] {
    lassign $entry low high inst
    if {![is_filler $inst]} {
      lappend blocked [list $low $high]
    }
  }
  if {[dict exists $::shut_sites $y]} {
    lappend blocked {*}[dict get $::shut_sites $y]
  }
  set blocked [lsort -integer -index 0 $blocked]
  set best {}
  set start $xmin
  foreach span [concat $blocked [list [list $xmax $xmax]]] {
    lassign $span low high
    if {$low - $start >= $width} {
      set place [expr {$xmin + (($x - $xmin) / $site) * $site}]
      set place [expr {max($start, min($place, $low - $width))}]
      set place [expr {$xmin + (($place - $xmin + $site - 1) / $site) * $site}]
      if {$place + $width <= $low && $place + $width <= $xmax} {
        set distance [expr {abs($place - $x)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $place $distance]
        }
      }
    }
    set start [expr {max($start, $high)}]
  }
  return $best
}

# Takes out the fill and decap under a box of a row and records it as taken
proc clear_sites {y low high} {
  set kept {}
  set taken {}
  foreach entry [dict get $::row_cells $y] {
    lassign $entry left right inst
    if {$left < $high && $right > $low} {
      if {![is_filler $inst]} {
        error "eco: [$inst getName] lies in the sites taken for a new cell"
      }
      lappend taken $inst
    } else {
      lappend kept $entry
    }
  }
  foreach inst $taken {
    lappend ::removed_fill "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  dict set ::row_cells $y $kept
}

proc occupy {y inst} {
  set box [$inst getBBox]
  dict lappend ::row_cells $y [list [$box xMin] [$box xMax] $inst]
}

# Places an instance in the free sites nearest to a point, within 60 um up or down
proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row_y row} $::rows {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > 60 * $::units} {
      continue
    }
    set found [free_place $row_y $width $x]
    if {$found ne ""} {
      set cost [expr {[lindex $found 1] + $dy}]
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list [lindex $found 0] $row_y $cost]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free sites for [$inst getName]"
  }
  lassign $best place_x place_y
  clear_sites $place_y $place_x [expr {$place_x + $width}]
  $inst setOrient [[lindex [dict get $::rows $place_y] 0 0] getOrient]
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  occupy $place_y $inst
}

global_route -start_incremental

# The cut nets, read before any D pin is moved onto a new net
set cut_nets {}
foreach entry $eco_cells {
  lassign $entry name master pins anchor
  foreach pin $pins {
    if {[lindex $pin 1] eq "cut"} {
      dict set cut_nets "[lindex $pin 2]/[lindex $pin 3]" [pin_net [lindex $pin 2] [lindex $pin 3]]
    }
  }
}

# DAC bits 13 and 27 are set by reset. The scan twin with a set pin is two
# sites wider, and bit 27 has a tap on its east side and a buffer on its west,
# so each takes the plain set flop at its own origin, which is narrower, and a
# scan multiplexer ahead of its D pin in free sites nearby. The dfstp_1 is as
# wide as the dfstp_2, and on bit 27 its output into the port buffer read up to
# 0.14 ns apart between the timing model and the block's own timing.
set d_pins {}
foreach planned $eco_set_registers {
  set inst [inst_named $planned]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__sdfrtp_(\d+)$} $master -> drive]} {
    error "eco: $name is a $master"
  }
  set set_master [must [$db findMaster sky130_fd_sc_hd__dfstp_2] "set flop for $master"]
  if {[$set_master getWidth] > [[$inst getMaster] getWidth]} {
    error "eco: [$set_master getName] is wider than $master"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![supply_pin $iterm]} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$inst getOrigin] x y
  set orient [$inst getOrient]
  set row_y [[$inst getBBox] yMin]
  set kept {}
  foreach entry [dict get $row_cells $row_y] {
    if {[lindex $entry 2] ne $inst} {
      lappend kept $entry
    }
  }
  dict set row_cells $row_y $kept
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $set_master $name]
  $inst setOrient $orient
  $inst setOrigin $x $y
  $inst setPlacementStatus PLACED
  occupy $row_y $inst
  set mux_name "eco1_scan_mux_[regsub -all {[^A-Za-z0-9]+} [lindex [split $name $] 0] _]"
  set mux [odb::dbInst_create $block [must [$db findMaster sky130_fd_sc_hd__mux2_1] "mux2_1"] $mux_name]
  set d_net [odb::dbNet_create $block "${mux_name}_out"]
  lappend new_nets $d_net
  [$mux findITerm A0] connect [dict get $connections D]
  [$mux findITerm A1] connect [dict get $connections SCD]
  [$mux findITerm S] connect [dict get $connections SCE]
  [$mux findITerm X] connect $d_net
  [$inst findITerm D] connect $d_net
  foreach pin {CLK Q} {
    [$inst findITerm $pin] connect [dict get $connections $pin]
  }
  [$inst findITerm SET_B] connect [dict get $connections RESET_B]
  lappend changed_nets {*}[dict values $connections] $d_net
  dict set d_pins "$planned/D" [$mux findITerm A0]
  set box [$inst getBBox]
  place_near $mux [$box xMin] [$box yMin]
  lappend new_cells $mux
  lappend changed_in_place [format "%s %s -> %s at its origin, scan multiplexer %s" $name $master \
    [$set_master getName] $mux_name]
}

# new cells, each at its anchor register
set own_nets {}
foreach entry $eco_cells {
  foreach pin [lindex $entry 2] {
    if {[lindex $pin 1] eq "net" && ([string match eco1_* [lindex $pin 2]] || [lindex $pin 0] eq "Q")} {
      lappend own_nets [lindex $pin 2]
    }
  }
}
set to_place {}
foreach entry $eco_cells {
  lassign $entry name master pins anchor
  set inst [odb::dbInst_create $block [must [$db findMaster $master] "master $master"] $name]
  must $inst "new instance $name"
  lappend new_cells $inst
  foreach pin $pins {
    lassign $pin pin_name kind argument extra
    switch $kind {
      net {
        set net [net_named $argument $own_nets]
      }
      clock_of {
        set net [pin_net $argument CLK]
      }
      reset_of {
        set net [pin_net $argument [expr {[[inst_named $argument] findITerm RESET_B] ne "NULL" ? "RESET_B" : "SET_B"}]]
      }
      cut {
        set net [dict get $cut_nets "$argument/$extra"]
      }
      new_d {
        set d_name "eco1_[regsub -all {[^A-Za-z0-9]+} $argument _]_$extra"
        set net [net_named $d_name [list $d_name]]
        if {[dict exists $d_pins "$argument/$extra"]} {
          set iterm [dict get $d_pins "$argument/$extra"]
        } else {
          set iterm [[inst_named $argument] findITerm $extra]
        }
        lappend changed_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
      }
      default {
        error "eco: unknown connection $kind"
      }
    }
    [must [$inst findITerm $pin_name] "pin $master/$pin_name"] connect $net
    lappend changed_nets $net
  }
  set kinds {}
  foreach pin $pins {
    lappend kinds [lindex $pin 1]
  }
  lappend to_place [list $inst $anchor [expr {"new_d" in $kinds || [$inst findITerm CLK] ne "NULL"}]]
}

# A register, and a gate that takes over a released D pin, go beside that
# register, so the cut net still ends where it did. Any other gate goes to the
# middle of the drivers of its released inputs, so that a released net gains a
# short stub only and the gate's own output carries the distance.
proc driver_middle {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || $net in $::new_nets} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
foreach entry $to_place {
  lassign $entry inst anchor at_register
  set middle [driver_middle $inst]
  if {![llength $middle] || $at_register} {
    set anchor_box [[inst_named $anchor] getBBox]
    set middle [list [$anchor_box xMin] [$anchor_box yMin]]
  }
  place_near $inst {*}$middle
}

# Scan: each new flop goes into its chain ahead of the nearest scan flop that
# core_clk clocks through buffers and gates alone.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[regexp {__(clkbuf|buf|clkinv|inv)_} $master]} {
      set iterm [$driver_inst findITerm A]
    } elseif {[regexp {__sdlclkp_|__dlclkp_} $master]} {
      set iterm [$driver_inst findITerm CLK]
    } else {
      return ""
    }
  }
  return ""
}

set insertions {}
foreach inst $new_cells {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [xy $inst] x y
  set best ""
  foreach candidate [$block getInsts] {
    set scan_in [$candidate findITerm SCD]
    if {$scan_in eq "NULL" || $candidate in $new_cells || [$scan_in getNet] eq "NULL"} {
      continue
    }
    lassign [xy $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best ne "" && $distance >= [lindex $best 1]} {
      continue
    }
    if {[clock_root [$candidate findITerm CLK]] ne "core_clk"} {
      continue
    }
    set best [list $candidate $distance]
  }
  set successor [must [lindex $best 0] "scan flop near [$inst getName]"]
  set chain_net [[$successor findITerm SCD] getNet]
  set enable_net [must [[$successor findITerm SCE] getNet] "scan enable of [$successor getName]"]
  [$successor findITerm SCD] disconnect
  [$inst findITerm SCD] connect $chain_net
  [$inst findITerm SCE] connect $enable_net
  [$successor findITerm SCD] connect [[$inst findITerm Q] getNet]
  lappend changed_nets $chain_net $enable_net [[$inst findITerm Q] getNet]
  lappend insertions [list [$inst getName] [$successor getName] [lindex $best 1]]
  note [format "scan: %s ahead of %s, %.1f um away" [$inst getName] [$successor getName] [lindex $best 1]]
}
set channel [open $out/scan_insertions.txt w]
foreach insertion $insertions {
  puts $channel $insertion
}
close $channel

# Every pin of a new cell is connected, and no net it touches is left without a driver
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![supply_pin $iterm] && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers + [llength [$net getBTerms]] == 0} {
    error "eco: [$net getName] has no driver"
  }
}

# A released net that gains a distant new load is tapped by a new buffer
# beside its driver, so that its own wire and slew stay as released and the
# long wire belongs to a new net that the repair below may buffer.
set released_nets {}
foreach net [$block getNets] {
  if {$net ni $new_nets} {
    dict set released_nets $net 1
  }
}
set taps 0
foreach net [lsort -unique $changed_nets] {
  if {![dict exists $released_nets $net] || [$net getSigType] in {CLOCK POWER GROUND RESET}
      || $net in [dict values $cut_nets]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [lsearch $new_cells [$driver getInst]] >= 0} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[lsearch $new_cells [$iterm getInst]] < 0 || [[$iterm getMTerm] getName] in {CLK RESET_B SET_B SCE}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $::env(ECO_TAP_DISTANCE) * $units} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  incr taps
  set tap [odb::dbInst_create $block [must [$db findMaster $::env(ECO_TAP_CELL)] $::env(ECO_TAP_CELL)] eco1_tap_$taps]
  set tap_net [odb::dbNet_create $block eco1_tap_${taps}_out]
  lappend new_nets $tap_net
  [$tap findITerm A] connect $net
  [$tap findITerm X] connect $tap_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $tap_net
  }
  place_near $tap [expr {int($driver_x)}] [expr {int($driver_y)}]
  $tap setDoNotTouch 1
  lappend new_cells $tap
  lappend changed_nets $tap_net
  note "tap: eco1_tap_$taps on [$net getName] for [llength $far] new pins"
}

# Slew and capacitance repair on the nets that new cells drive, with
# every released cell and net held. The new wires run up to 1.1 mm between the
# register port and the DAC register.
source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set held {}
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
foreach net [$block getNets] {
  set driven_by_new 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
      set driven_by_new 1
    }
  }
  if {!$driven_by_new && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
tighten_slew_limit $::env(ROUTE_MAX_SLEW)
repair_design
tighten_slew_limit $::env(SIGNOFF_MAX_SLEW)
foreach object $held {
  $object setDoNotTouch 0
}
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
# The repair can resize and shift new cells. Every released cell must stand
# as it was; a new cell that changed gives up its old entry and is placed afresh.
set to_place {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name]} {
    lappend new_cells $inst
    lappend to_place $inst
    note "repair: added $name [lindex $now 0]"
  } elseif {[dict get $before $name] ne $now} {
    if {![dict exists $new_names $name]} {
      error "eco: repair changed the released cell $name: [dict get $before $name] -> $now"
    }
    lappend to_place $inst
    if {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
      note "repair: resized $name [lindex [dict get $before $name] 0] -> [lindex $now 0]"
    }
  }
}
dict for {row_y entries} $row_cells {
  set kept {}
  foreach entry $entries {
    if {[lindex $entry 2] ni $to_place} {
      lappend kept $entry
    }
  }
  dict set row_cells $row_y $kept
}
foreach inst $to_place {
  if {[dict exists $before [$inst getName]]} {
    lassign [dict get $before [$inst getName]] master x y
  } else {
    lassign [$inst getLocation] x y
  }
  place_near $inst $x $y
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![supply_pin $iterm]} {
      lappend changed_nets [$iterm getNet]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    lappend changed_nets $net
  }
}
set changed_nets [lsort -unique $changed_nets]

# The changed nets are routed again, around the rest of the released wires.
global_connect
global_route -end_incremental
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Fill sites can lie under released met1 wires that shut a new pin in. The
# router names such a cell, which then goes to the next free sites, and the
# route is tried again.
proc replace_shut {inst} {
  set box [$inst getBBox]
  set low [$box xMin]
  set high [$box xMax]
  set y [$box yMin]
  dict lappend ::shut_sites $y [list $low $high]
  set kept {}
  foreach entry [dict get $::row_cells $y] {
    if {[lindex $entry 2] ne $inst} {
      lappend kept $entry
    }
  }
  dict set ::row_cells $y $kept
  place_near $inst $low $y
  note [format "shut in at %.2f %.2f: %s, placed again at %.2f %.2f" [expr {$low / double($::units)}] \
    [expr {$y / double($::units)}] [$inst getName] {*}[xy $inst]]
}

set route_log $out/reports/detail_route.log
file delete $route_log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -append -file $route_log [list detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $out/reports/route_drc.rpt -verbose 1]} message]} {
    break
  }
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  if {$attempt > 10 || ![regexp {No access point for ([^/ ]+)/[^\n]*\n?$} [string trimright $text] -> shut]} {
    if {![regexp {.*No access point for ([^/ ]+)/} $text -> shut] || $attempt > 10} {
      error $message
    }
  }
  replace_shut [inst_named $shut]
}
set antenna_violations [check_antennas -report_file $out/reports/antenna.txt]
if {$antenna_violations > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ROUTED_ANTENNA_MARGIN)
  tee -append -file $route_log [list detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $out/reports/route_drc.rpt -verbose 1]
  set antenna_violations [check_antennas -report_file $out/reports/antenna.txt]
}
set channel [open $route_log]
set counts [regexp -all -inline {Number of violations = (\d+)} [read $channel]]
close $channel
if {[llength $counts] == 0} {
  error "eco: no violation count in $route_log"
}
note "router violations [lindex $counts end], antenna violations $antenna_violations"

# the sites given up and not taken are filled again
filler_placement -prefix ECO1_FILL_ {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 \
  sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

foreach line $changed_in_place {
  note "changed in place: $line"
}
foreach inst $new_cells {
  lassign [xy $inst] x y
  note [format "added: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
foreach line $removed_fill {
  note "removed: $line"
}
note "nets changed: [llength $changed_nets], new nets: [llength $new_nets]"

set final $out/final
write_db $final.odb
write_def $final.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $final.v

# timing of every mode at both corners on the extracted wires, and at the new cells' pins
extract_corners $final
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCD SCE SET_B RESET_B}} {
      set pin [get_pins [regsub -all {[][]} "[$inst getName]/[[$iterm getMTerm] getName]" {\\&}]]
      note [format "new pin %-48s setup %7.3f hold %7.3f slew %5.3f" [get_full_name $pin] \
        [get_property $pin slack_max] [get_property $pin slack_min] [get_property $pin slew_max]]
    }
  }
}
report_scenes "functional change, extracted" $report_file
report_checks -scenes func_ss -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -scenes func_ff -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
