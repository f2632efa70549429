# Spare-cell groups for a later metal-only change, placed among each unit's
# own cells on free sites and fixed before the clock tree
set block [ord::get_db_block]
set db [ord::get_db]
set spare_masters {}
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    puts "spares: no cell $name in the library"
  } else {
    lappend spare_masters $master
  }
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  error "spares: no tie cell $::env(SPARE_TIE) in the library"
}
set tie_pin $::env(SPARE_TIE_PIN)

# units by the top-level name prefix
set cells {}
set unit_of [dict create]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[regexp {^(u_[^.\\]+)[.\\]} [$inst getName] -> unit]} {
    dict set unit_of $inst $unit
  }
  if {$type eq "CORE" || $type eq "CORE_TIEHIGH" || $type eq "CORE_TIELOW"} {
    lappend cells $inst
  }
}

# Synthesis names only the registers and macros by their unit, so every other
# cell takes the unit that most of its neighbours have, a pass at a time.
# High-fanout nets (resets, enables, scan_en) would join units, so they are
# left out.
set neighbours [dict create]
foreach inst $cells {
  if {[dict exists $unit_of $inst]} {
    continue
  }
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $::env(SPARE_FANOUT_LIMIT)} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others [$other getInst]
      }
    }
  }
  dict set neighbours $inst $others
}
for {set pass 1} {$pass <= 100} {incr pass} {
  set found {}
  dict for {inst others} $neighbours {
    set votes [dict create]
    foreach other $others {
      if {[dict exists $unit_of $other]} {
        dict incr votes [dict get $unit_of $other]
      }
    }
    if {[dict size $votes]} {
      lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {![llength $found]} {
    break
  }
  foreach {inst unit} $found {
    dict set unit_of $inst $unit
    dict unset neighbours $inst
  }
}
puts "spares: units of [expr {[llength $cells] - [dict size $neighbours]}] of [llength $cells] cells found\
  in $pass passes"

set unit_cells [dict create]
set named_cells [dict create]
foreach inst $cells {
  if {[dict exists $unit_of $inst]} {
    dict lappend unit_cells [dict get $unit_of $inst] $inst
    if {[string match u_* [$inst getName]]} {
      dict lappend named_cells [dict get $unit_of $inst] $inst
    }
  }
}
set units {}
set left_out {}
foreach unit [lsort [dict keys $unit_cells]] {
  if {[llength [dict get $unit_cells $unit]] >= $::env(SPARE_MIN_UNIT_CELLS)} {
    lappend units $unit
  } else {
    lappend left_out $unit
  }
}
set units [lsort -command {apply {{a b} {
  upvar unit_cells unit_cells
  expr {[llength [dict get $unit_cells $b]] - [llength [dict get $unit_cells $a]]}
}}} $units]

# groups by unit: one each, the rest by cell count (largest remainder), then
# the extra groups
set extra [dict create]
set extra_total 0
foreach {unit count} $::env(SPARE_EXTRA) {
  dict set extra $unit $count
  incr extra_total $count
}
set shared [expr {$::env(SPARE_GROUPS) - $extra_total - [llength $units]}]
set total_cells 0
foreach unit $units {
  incr total_cells [llength [dict get $unit_cells $unit]]
}
set groups [dict create]
set remainders {}
set given 0
foreach unit $units {
  set share [expr {$shared > 0 ? double($shared) * [llength [dict get $unit_cells $unit]] / $total_cells : 0.0}]
  dict set groups $unit [expr {1 + int($share)}]
  incr given [expr {int($share)}]
  lappend remainders [list $unit [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $shared} {
    break
  }
  dict incr groups [lindex $entry 0]
  incr given
}
# With fewer groups than units, the smallest units go without, and the check
# below stops the stage.
set over [expr {[llength $units] - $::env(SPARE_GROUPS) + $extra_total}]
foreach unit [lreverse $units] {
  if {$over <= 0} {
    break
  }
  dict set groups $unit 0
  incr over -1
}
dict for {unit count} $extra {
  if {[dict exists $groups $unit]} {
    dict incr groups $unit $count
  } else {
    puts "spares: extra groups for $unit, which is no unit"
  }
}

# free sites, row by row: every placed instance with its padding, and the
# placement blockages
set row_list {}
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  lappend row_list [list $row_x $row_y [$site getWidth] [$site getHeight] [$row getSiteCount] [$row getOrient]]
}
set padded [dict create]
foreach name [list $::env(SPARE_TIE) {*}$::env(SPARE_PADDED)] {
  dict set padded $name 1
}
# Rows by height, so that an instance finds its rows quickly
set rows_at [dict create]
set index 0
foreach row $row_list {
  dict lappend rows_at [lindex $row 1] $index
  incr index
}
set row_bottom [tcl::mathfunc::min {*}[lmap row $row_list {lindex $row 1}]]
set row_height [lindex $row_list 0 3]
set taken [dict create]
proc mark_box {x_low y_low x_high y_high} {
  set first [expr {int(floor(double($y_low - $::row_bottom) / $::row_height))}]
  set last [expr {int(ceil(double($y_high - $::row_bottom) / $::row_height))}]
  for {set line $first} {$line < $last} {incr line} {
    set y [expr {$::row_bottom + $line * $::row_height}]
    if {![dict exists $::rows_at $y]} {
      continue
    }
    foreach index [dict get $::rows_at $y] {
      lassign [lindex $::row_list $index] row_x row_y site_width site_height count
      set low [expr {int(floor(double($x_low - $row_x) / $site_width))}]
      set high [expr {int(ceil(double($x_high - $row_x) / $site_width))}]
      if {$high > 0 && $low < $count} {
        dict lappend ::taken $index [list $low $high]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set pad 0
  if {[dict exists $padded [[$inst getMaster] getName]]} {
    set pad [lindex $row_list 0 2]
  }
  mark_box [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  mark_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set gaps [dict create]
set index 0
foreach row $row_list {
  set count [lindex $row 4]
  set free {}
  set start 0
  if {[dict exists $taken $index]} {
    foreach span [lsort -integer -index 0 [dict get $taken $index]] {
      lassign $span low high
      if {$low > $start} {
        lappend free [list $start [expr {min($low, $count)}]]
      }
      set start [expr {max($start, $high)}]
    }
  }
  if {$start < $count} {
    lappend free [list $start $count]
  }
  dict set gaps $index $free
  incr index
}

# The nearest free span wide enough for a cell, with its padding, in the rows
# within reach of the anchor; a region's edge is not straddled.
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc straddles {x_low y_low x_high y_high} {
  foreach entry $::region_boxes {
    lassign $entry region left bottom right top
    set inside [expr {$x_low >= $left && $x_high <= $right && $y_low >= $bottom && $y_high <= $top}]
    set outside [expr {$x_high <= $left || $x_low >= $right || $y_high <= $bottom || $y_low >= $top}]
    if {!$inside && !$outside} {
      return 1
    }
  }
  return 0
}
proc nearest_site {anchor_x anchor_y width pad reach} {
  set best {}
  set best_distance {}
  dict for {index free} $::gaps {
    lassign [lindex $::row_list $index] row_x row_y site_width site_height count
    set dy [expr {abs($row_y + $site_height / 2 - $anchor_y)}]
    if {$dy > $reach || ($best ne "" && $dy >= $best_distance)} {
      continue
    }
    set sites [expr {int(ceil(double($width) / $site_width))}]
    foreach gap $free {
      lassign $gap low high
      if {$high - $low < $sites + 2 * $pad} {
        continue
      }
      set wanted [expr {int(round(double($anchor_x - $row_x - $width / 2) / $site_width))}]
      set column [expr {max($low + $pad, min($high - $pad - $sites, $wanted))}]
      set x [expr {$row_x + $column * $site_width}]
      if {[straddles $x $row_y [expr {$x + $width}] [expr {$row_y + $site_height}]]} {
        continue
      }
      set distance [expr {abs($x + $width / 2 - $anchor_x) + $dy}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $index $column $sites $pad]
        set best_distance $distance
      }
    }
  }
  return $best
}
proc take_sites {index low high} {
  set free {}
  foreach gap [dict get $::gaps $index] {
    lassign $gap start end
    if {$high <= $start || $low >= $end} {
      lappend free $gap
      continue
    }
    if {$low > $start} {
      lappend free [list $start $low]
    }
    if {$high < $end} {
      lappend free [list $high $end]
    }
  }
  dict set ::gaps $index $free
}

# Anchors: a unit's registers are cut into as many slices as it has groups,
# along their longer side, and each slice's anchor is its register nearest the
# slice's centre. The registers stand for the unit, since a few cells at its
# edges take its name by their neighbours alone. A unit with a placement
# region (a lane's quarter of the west strip) has its first group there.
proc centre_cell {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $insts]}]
  set mean_y [expr {$sum_y / [llength $insts]}]
  set best ""
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
set region_of_unit [dict create]
foreach {unit name} $::env(SPARE_REGIONS) {
  dict set region_of_unit $unit $name
}
proc unit_anchors {unit insts count} {
  set anchors {}
  if {$count == 0} {
    return {}
  }
  if {[dict exists $::region_of_unit $unit]} {
    set region [[ord::get_db_block] findRegion [dict get $::region_of_unit $unit]]
    if {$region eq "NULL"} {
      error "spares: no region [dict get $::region_of_unit $unit] for $unit"
    }
    set inside {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          lappend inside $inst
        }
      }
    }
    if {![llength $inside]} {
      error "spares: no cell of $unit in its region"
    }
    lappend anchors [centre_cell $inside]
    incr count -1
    if {$count == 0} {
      return $anchors
    }
  }
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
  }} $axis] $insts]
  set size [llength $sorted]
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * $size / $count}]
    set last [expr {($slice + 1) * $size / $count - 1}]
    lappend anchors [centre_cell [lrange $sorted $first $last]]
  }
  return $anchors
}

# cells, widest first, each on the nearest free sites to its group's anchor
set site_width [lindex $row_list 0 2]
set group_cells [concat $spare_masters [list $tie_master]]
foreach unit $units {
  set number 0
  foreach anchor [unit_anchors $unit [dict get $named_cells $unit] [dict get $groups $unit]] {
    incr number
    set group spare_${unit}_$number
    lassign [$anchor getLocation] anchor_x anchor_y
    set tie_net [odb::dbNet_create $block ${group}_tie]
    set members {}
    set position 0
    foreach master $group_cells {
      incr position
      set short [regsub {^sky130_fd_sc_hd__} [$master getName] {}]
      set inst [odb::dbInst_create $block $master ${group}_${position}_$short]
      lappend members $inst
    }
    set widest [lsort -integer -decreasing -command {apply {{a b} {
      expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
    }}} $members]
    foreach inst $widest {
      set master [$inst getMaster]
      set pad [expr {[dict exists $padded [$master getName]] ? 1 : 0}]
      set spot {}
      foreach reach [list [expr {4 * $row_height}] [expr {20 * $row_height}] [expr {200 * $row_height}]] {
        set spot [nearest_site $anchor_x $anchor_y [$master getWidth] $pad $reach]
        if {$spot ne ""} {
          break
        }
      }
      if {$spot eq ""} {
        error "spares: no free site for [$inst getName]"
      }
      lassign $spot index column sites pad
      lassign [lindex $row_list $index] row_x row_y
      set x [expr {$row_x + $column * $site_width}]
      $inst setOrient [lindex $row_list $index 5]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      take_sites $index [expr {$column - $pad}] [expr {$column + $sites + $pad}]
      foreach entry $region_boxes {
        lassign $entry region left bottom right top
        if {$x >= $left && $x < $right && $row_y >= $bottom && $row_y < $top} {
          $region addInst $inst
        }
      }
    }

    # Every input, the flop's clock, reset and scan pins included, is tied
    # low, so the flop is held in reset. The outputs stay open. The pins of
    # SPARE_TIE_HIGH go to the tie cell's other output: with both inputs of the
    # xor2_2 on one net, the router put two cuts into its pins closer than ct.2
    # allows.
    set tie [lindex $members end]
    [$tie findITerm $tie_pin] connect $tie_net
    set high_net ""
    foreach inst [lrange $members 0 end-1] {
      set short [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {"$short:[$mterm getName]" in $::env(SPARE_TIE_HIGH)} {
          if {$high_net eq ""} {
            set high_net [odb::dbNet_create $block ${group}_tie_high]
            [$tie findITerm $::env(SPARE_TIE_HIGH_PIN)] connect $high_net
          }
          $iterm connect $high_net
        } else {
          $iterm connect $tie_net
        }
      }
    }

    # The tree stage gives every load of a tie net a tie cell of its own, and
    # leaves loads under dont_touch where they are. Held so, each group keeps
    # its one tie cell, and no later repair sizes or removes a spare.
    $tie_net setDoNotTouch 1
    if {$high_net ne ""} {
      $high_net setDoNotTouch 1
    }
    foreach inst $members {
      $inst setDoNotTouch 1
    }
  }
}
global_connect
check_placement -verbose

# count check and report
set expected [lsort [lmap name [concat $::env(SPARE_CELLS) [list $::env(SPARE_TIE)]] {set name}]]
set faults {}
set report_lines {}
set group_count [dict create]
foreach net [$block getNets] {
  if {![regexp {^(spare_(.+)_(\d+))_tie$} [$net getName] -> group unit number]} {
    continue
  }
  set found {}
  set boxes {}
  set drivers 0
  foreach inst [$block getInsts] {
    if {[string match ${group}_* [$inst getName]]} {
      lappend found [[$inst getMaster] getName]
      if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set short [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
        set high [expr {"$short:[$mterm getName]" in $::env(SPARE_TIE_HIGH)}]
        set tie_name [expr {$high ? "${group}_tie_high" : "${group}_tie"}]
        if {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          if {[$iterm getNet] eq $net} {
            incr drivers
          } elseif {[[$iterm getNet] getName] ne "${group}_tie_high" || [$mterm getName] ne $::env(SPARE_TIE_HIGH_PIN)} {
            lappend faults "[$inst getName]/[$mterm getName] drives [[$iterm getNet] getName]"
          }
        } elseif {[$mterm getIoType] eq "INPUT" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $tie_name)} {
          lappend faults "[$inst getName]/[$mterm getName] is not on $tie_name"
        }
      }
      lappend boxes [$inst getBBox]
    }
  }
  if {[lsort $found] ne $expected} {
    set missing $expected
    foreach name $found {
      set missing [lreplace $missing [lsearch -exact $missing $name] [lsearch -exact $missing $name]]
    }
    lappend faults "$group holds [llength $found] cells, not the [llength $expected] of the list,\
      without [join $missing {, }]"
  }
  if {$drivers != 1} {
    lappend faults "$group: ${group}_tie has $drivers drivers"
  }
  dict incr group_count $unit
  if {[llength $boxes]} {
    set x_low [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y_low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lappend report_lines [format "%-22s %-12s %4d  %8.2f %8.2f %8.2f %8.2f %3d" $group $unit [llength $found] \
      [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $y_low] [ord::dbu_to_microns $x_high] \
      [ord::dbu_to_microns $y_high] [expr {($y_high - $y_low) / $row_height}]]
  }
}
foreach unit $units {
  if {![dict exists $group_count $unit]} {
    lappend faults "$unit ([llength [dict get $unit_cells $unit]] cells) has no spare group"
  }
}

file mkdir $::env(LAYOUT_DIR)/reports
set report [open $::env(LAYOUT_DIR)/reports/spares.txt w]
puts $report "spare groups of [llength $expected] cells: [lsort $expected]"
puts $report ""
puts $report [format "%-14s %7s %7s %7s %7s" unit cells named groups spares]
set spare_total 0
foreach unit $units {
  set count [expr {[dict exists $group_count $unit] ? [dict get $group_count $unit] : 0}]
  incr spare_total [expr {$count * [llength $expected]}]
  puts $report [format "%-14s %7d %7d %7d %7d" $unit [llength [dict get $unit_cells $unit]] \
    [llength [dict get $named_cells $unit]] $count [expr {$count * [llength $expected]}]]
}
set group_total 0
dict for {unit count} $group_count {
  incr group_total $count
}
puts $report [format "%-14s %7d %7s %7d %7d" total $total_cells "" $group_total $spare_total]
puts $report "groups $group_total, spare cells $spare_total, [format %.2f [expr {100.0 * $spare_total / ([llength $cells] + $spare_total)}]]% of the placed cells"
foreach unit $left_out {
  puts $report "left out: $unit, [llength [dict get $unit_cells $unit]] cells, under $::env(SPARE_MIN_UNIT_CELLS)"
}
puts $report "no unit: [dict size $neighbours] cells (top-level logic and port buffers)"
puts $report ""
puts $report [format "%-22s %-12s %4s  %8s %8s %8s %8s %3s" group unit size x_low y_low x_high y_high rows]
foreach line [lsort $report_lines] {
  puts $report $line
}
puts $report ""
if {[llength $faults]} {
  foreach fault $faults {
    puts $report "FAIL $fault"
  }
} else {
  puts $report "spare check: PASS, $group_total groups in [llength $units] units, each complete and fixed"
}
close $report
puts [exec cat $::env(LAYOUT_DIR)/reports/spares.txt]
if {[llength $faults]} {
  error "spares: [llength $faults] faults, such as [lindex $faults 0]"
}
