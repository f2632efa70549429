# Scan stitching by location into balanced chains, sourced after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
source $::env(FLOW_DIR)/netlist_query.tcl

# Hilbert index of a point on a square grid of side n, a power of two.
proc hilbert_index {n x y} {
  set d 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

# scan flops, their clock trees and places
array unset tree
array unset members
set die [$block getDieArea]
set side [expr {max([$die dx] / 2.0, [$die dy])}]
set grid 256
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set edge rise
  set clock_pin CLK
  if {[$master findMTerm CLK_N] ne "NULL"} {
    set edge fall
    set clock_pin CLK_N
  }
  set clock_net($name) [[$inst findITerm $clock_pin] getNet]
  set tree($name) "$edge [clock_root $clock_net($name)]"
  set cell($name) $inst
  lassign [$inst getLocation] x y
  set column [expr {min(int($x / $side * $grid), 2 * $grid - 1)}]
  set row [expr {min(int($y / $side * $grid), $grid - 1)}]
  set square [expr {$column / $grid}]
  set order($name) [expr {$square * $grid * $grid + [hilbert_index $grid [expr {$column % $grid}] $row]}]
  set position($name) [list $x $y]
  lappend members($tree($name)) $name
}

# A synchronizer's first stage drives only the D pin of a flop on its own tree
# and is fed from a port, a constant or another tree. It is stitched just ahead
# of that flop, so that no chain ends on it.
array unset follower
foreach name [array names cell] {
  set q_net [[$cell($name) findITerm Q] getNet]
  if {$q_net eq "NULL" || [llength [$q_net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set next [[$load getInst] getName]
  if {[[$load getMTerm] getName] ne "D" || ![info exists tree($next)] || $tree($next) ne $tree($name)} {
    continue
  }
  set source [net_source [[$cell($name) findITerm D] getNet]]
  if {$source eq "port" || $source eq "constant" ||
      ([lindex $source 0] eq "flop" && $tree([lindex $source 1]) ne $tree($name))} {
    set follower($name) $next
    set leader($next) $name
  }
}

# Global placement can pull the two stages of a synchronizer far apart, when
# their source and their loads lie far apart. The first stage is moved beside
# the second, so the crossing wire, whose delay is bounded on its own, takes
# the distance, and detailed placement legalizes it.
foreach name [array names follower] {
  set second $cell($follower($name))
  lassign [$second getLocation] x y
  set width [[$cell($name) getMaster] getWidth]
  if {$x - $width >= [[$block getCoreArea] xMin]} {
    set x [expr {$x - $width}]
  } else {
    set x [expr {$x + [[$second getMaster] getWidth]}]
  }
  $cell($name) setLocation $x $y
  set position($name) [list $x $y]
}

# Falling-edge trees go first, so that no chain passes from a rising edge to a
# falling one. The small trees then run north to south down the west strip, and
# the largest follows from the south-west corner, where its Hilbert order starts.
set largest 0
foreach key [array names members] {
  set largest [expr {max($largest, [llength $members($key)])}]
}
set tree_order {}
foreach key [array names members] {
  set sum 0.0
  foreach name $members($key) {
    set sum [expr {$sum + [lindex $position($name) 1]}]
  }
  set rank [expr {[lindex $key 0] eq "fall" ? 0 : 2}]
  if {[llength $members($key)] == $largest} {
    incr rank
  }
  lappend tree_order [list $key $rank [expr {-$sum / [llength $members($key)]}]]
}
set tree_order [lsort -integer -index 1 [lsort -real -index 2 $tree_order]]
set sequence {}
foreach entry $tree_order {
  set key [lindex $entry 0]
  set ranked {}
  foreach name $members($key) {
    if {![info exists follower($name)]} {
      lappend ranked [list $name $order($name)]
    }
  }
  foreach item [lsort -integer -index 1 $ranked] {
    set name [lindex $item 0]
    if {[info exists leader($name)]} {
      lappend sequence $leader($name)
    }
    lappend sequence $name
  }
  puts "scan tree [lindex $key 1] ([lindex $key 0]): [llength $members($key)] flops"
}
set flop_count [llength $sequence]
if {$flop_count != [array size cell]} {
  error "scan order holds $flop_count of [array size cell] flops"
}

# balanced cuts, never right after a first stage
set cuts {0}
for {set k 1} {$k < $chain_count} {incr k} {
  set cut [expr {round(double($k) * $flop_count / $chain_count)}]
  while {[info exists follower([lindex $sequence [expr {$cut - 1}]])]} {
    incr cut
  }
  lappend cuts $cut
}
lappend cuts $flop_count

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# stitch the chains
set lockup_rise [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set lockup_fall [$db findMaster sky130_fd_sc_hd__dlxtp_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set lockup_count 0
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set out_port [$block findBTerm "scan_out\[$k\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "no port scan_in\[$k\] or scan_out\[$k\]"
  }
  set source_net [$in_port getNet]
  if {$source_net eq "NULL"} {
    set source_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $in_port connect $source_net
  }

  set members_k [lrange $sequence [lindex $cuts $k] [expr {[lindex $cuts [expr {$k + 1}]] - 1}]]
  set previous ""
  set described {}
  foreach name $members_k {
    set inst $cell($name)
    if {$previous ne "" && $tree($previous) ne $tree($name) && [lindex $tree($previous) 0] eq [lindex $tree($name) 0]} {
      # The latch holds the last bit while the launching clock is in its
      # active phase, so a later clock on the next tree cannot race it.
      set master [expr {[lindex $tree($previous) 0] eq "rise" ? $lockup_rise : $lockup_fall}]
      set gate [expr {[lindex $tree($previous) 0] eq "rise" ? "GATE_N" : "GATE"}]
      set latch_name "scan_lockup_${k}_[incr lockup_count]"
      set latch [odb::dbInst_create $block $master $latch_name]
      [$latch findITerm D] connect $source_net
      [$latch findITerm $gate] connect $clock_net($previous)
      set source_net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $source_net
      # The latch is a sink of the launching tree, so it stands beside the
      # launching flop and joins that flop's lane region. Put midway to the
      # next tree, it fell outside every region, the detailed placer pushed it
      # off the west strip, and lane 3's latch stood 550 um east of its lane,
      # where the tree builder took a branch of three buffers out to it.
      set launch_region [$cell($previous) getRegion]
      if {$launch_region ne "NULL"} {
        $launch_region addInst $latch
      }
      lassign $position($previous) x y
      if {$x - [$master getWidth] >= [[$block getCoreArea] xMin]} {
        set x [expr {$x - [$master getWidth]}]
      } else {
        set x [expr {$x + [[$cell($previous) getMaster] getWidth]}]
      }
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      lappend described [list lockup $latch_name [lindex $tree($previous) 1] [lindex $tree($name) 1]]
      puts "scan chain $k: lock-up latch $latch_name from [lindex $tree($previous) 1] to [lindex $tree($name) 1],\
        beside $previous[expr {$launch_region eq "NULL" ? "" : " in [$launch_region getName]"}]"
    }
    [$inst findITerm SCD] connect $source_net
    set source_net [output_net $inst Q]
    lappend described [list flop $name [lindex $tree($name) 1]]
    set previous $name
  }

  # the port's tie becomes the chain's end
  set port_net [$out_port getNet]
  set driver ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "" && [regexp {__buf_\d+$} [[[$driver getInst] getMaster] getName]]
      && [net_source [[[$driver getInst] findITerm A] getNet]] eq "constant"} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $source_net
  } elseif {$driver eq "" || [regexp {__conb_} [[[$driver getInst] getMaster] getName]]} {
    if {$driver ne ""} {
      $driver disconnect
    }
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_out\[$k\]"]
      $out_port connect $port_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}$position($previous)
    $buffer setPlacementStatus PLACED
  } else {
    error "scan_out\[$k\] is driven by [[[$driver getInst] getMaster] getName], not by a tie"
  }
  lappend chains [list $k [llength $members_k] $described]
  puts "scan chain $k: [llength $members_k] flops"
}

# no repair may buffer the node between a synchronizer's two stages
foreach name [array names follower] {
  [[$cell($name) findITerm Q] getNet] setDoNotTouch 1
}

# ties left without loads
foreach inst [$block getInsts] {
  if {![regexp {__conb_} [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    puts "scan: removed tie [$inst getName]"
    odb::dbInst_destroy $inst
  }
}
global_connect

# chain description for the scan simulation
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set out [open $::env(LAYOUT_DIR)/scan_chains.json w]
puts $out "\{\n  \"design\": [json_string $::env(DESIGN)],\n  \"scan_enable\": \"scan_en\",\n  \"chains\": \["
set chain_text {}
foreach chain $chains {
  lassign $chain k length described
  set elements {}
  foreach element $described {
    if {[lindex $element 0] eq "flop"} {
      lappend elements "      \{\"cell\": [json_string [lindex $element 1]], \"clock_tree\": [json_string [lindex $element 2]]\}"
    } else {
      lappend elements "      \{\"lockup\": [json_string [lindex $element 1]], \"from\": [json_string [lindex $element 2]], \"to\": [json_string [lindex $element 3]]\}"
    }
  }
  lappend chain_text "    \{\"scan_in\": \"scan_in\[$k\]\", \"scan_out\": \"scan_out\[$k\]\", \"length\": $length, \"elements\": \[\n[join $elements ",\n"]\n    \]\}"
}
puts $out "[join $chain_text ",\n"]\n  \]\n\}"
close $out
puts "scan: $flop_count flops in $chain_count chains, $lockup_count lock-up latches, [array size follower] synchronizer first stages"
