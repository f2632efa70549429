# Skew and insertion delay of each clock tree at ss, over every sink. In func
# mode each tree is held to the specification's limits. In shift and capture the
# lane trees hang on core_clk behind their clock muxes, so the script gives the
# whole tree and each lane's part of it, and sign-off's slack in those modes
# judges what the skew costs.

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]

# skew and insertion limits in ns, by clock
set limits {
  core_clk  {0.6 3.5}
  lane_clk0 {0.5 3.0}
  lane_clk1 {0.5 3.0}
  lane_clk2 {0.5 3.0}
  lane_clk3 {0.5 3.0}
}

source [file join [file dirname [info script]] routed_design.tcl]

# Sinks: clock pins of flops, latches and SRAMs. Clock gates are nodes of the
# tree, not sinks.
proc drives_clock {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# Latency of the rising clock edge at a pin, midway between the early and late
# arrivals, so without the 5% derates.
proc rise_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return {}
  }
  regexp {\^(?:max|min) (\S+) \^} [$late tag] -> clock
  set edge [[sta::find_clock $clock] time rise]
  return [list $clock [expr {([$late arrival] + [$early arrival]) / 2 - $edge}]]
}

# The part of the tree that a sink hangs on: the lane whose clock mux lies on
# its way back to the port, or the core
proc clock_branch {inst} {
  while {1} {
    set input NULL
    foreach name {CLK A A0 A1 GATE_N} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      return core
    }
    set driver NULL
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return core
    }
    if {[regexp {^(u_lane[0-3])\.u_clock_mux\.u_mux$} [$driver getName] -> lane]} {
      return $lane
    }
    set inst $driver
  }
}

report_worst_slack -max
array unset latency
set unclocked {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL" || [drives_clock $inst]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set port [$pin liberty_port]
    if {$port eq "NULL" || ![get_property $port is_register_clock]} {
      continue
    }
    set found [rise_latency $pin]
    if {[llength $found] == 0} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lassign $found clock time
    if {$mode ne "func"} {
      set clock "$clock/[clock_branch [sta::sta_to_db_inst $inst]]"
    }
    lappend latency($clock) [list [expr {$time * 1e9}] [get_full_name $pin]]
  }
}

puts "$mode mode, ss_100C_1v60, parasitics from [file tail $::env(CHECK_SPEF)]"
if {$mode ne "func"} {
  set limits {}
  foreach clock [lsort [array names latency]] {
    dict set limits $clock {}
  }
}
puts [format "%-16s %6s %9s %9s %9s %7s %7s  %s" clock sinks "min ns" "mean ns" "max ns" skew limit result]
set missed 0
dict for {clock limit} $limits {
  lassign $limit skew_limit insertion_limit
  if {![info exists latency($clock)]} {
    puts [format "%-16s %6d %43s  FAIL (no sinks)" $clock 0 ""]
    incr missed
    continue
  }
  set sorted [lsort -real -index 0 $latency($clock)]
  set times [lmap entry $sorted {lindex $entry 0}]
  set low [lindex $times 0]
  set high [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  if {[llength $limit] == 0} {
    set result figure
    set limit_text -
  } else {
    set result PASS
    set limit_text $skew_limit/$insertion_limit
    if {$skew > $skew_limit || $high > $insertion_limit} {
      set result FAIL
      incr missed
    }
  }
  puts [format "%-16s %6d %9.3f %9.3f %9.3f %7.3f %7s  %s" $clock [llength $times] $low $mean $high $skew \
    $limit_text $result]
  puts "                 earliest [lindex $sorted 0 1], latest [lindex $sorted end 1]"
}
if {$mode ne "func"} {
  set times {}
  foreach clock [array names latency] {
    lappend times {*}[lmap entry $latency($clock) {lindex $entry 0}]
  }
  set times [lsort -real $times]
  puts [format "%-16s %6d %9.3f %9s %9.3f %7.3f" "all sinks" [llength $times] [lindex $times 0] "" \
    [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}
if {[llength $unclocked] > 0} {
  puts "FAIL: [llength $unclocked] sinks without a clock, such as [lrange $unclocked 0 4]"
  incr missed
}

if {$missed > 0} {
  puts "clock trees: $missed misses"
  exit 1
}
puts "clock trees: $mode mode, every tree within its limits"
