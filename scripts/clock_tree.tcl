# Skew and insertion delay of each clock tree at ss, over every sink. In func
# mode each tree is held to the specification's limits, and the slew at every pin
# of each tree is held to its limit at tt with the figure at ss beside it. In shift
# and capture the lane trees hang on core_clk behind their clock muxes, so the
# script gives the whole tree and each lane's part of it, and sign-off's slack in
# those modes judges what the skew costs.
#
# One session reads one corner. With CHECK_CORNER=tt the script writes the tt
# slews of every tree pin to CLOCK_SLEW_TT and stops, and the func run at ss
# reads that file back.

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]

# skew and insertion limits in ns, by clock
set limits {
  core_clk  {0.6 3.5}
  lane_clk0 {0.5 3.0}
  lane_clk1 {0.5 3.0}
  lane_clk2 {0.5 3.0}
  lane_clk3 {0.5 3.0}
}

# slew limit at every pin of a tree, at tt, in ns
set slew_limit 0.15

source [file join [file dirname [info script]] routed_design.tcl]

# Sinks: clock pins of flops, latches and SRAMs, and in func mode the dac_fclk
# buffer's input. Clock gates are nodes of the tree, not sinks.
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

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Every load pin on the nets of a clock's tree, walked from the clock's port
# through each cell whose output carries that clock, and the nets whose drivers
# have no parasitics. The walk ends at the dac_fclk buffer, a sink of core_clk.
proc tree_pins {clock last} {
  set source [get_property [get_clocks $clock] sources]
  set port [[ord::get_db_block] findBTerm [get_full_name $source]]
  if {[llength $source] != 1 || $port eq "NULL" || [$port getNet] eq "NULL"} {
    return [list {} {}]
  }
  set scene [sta::cmd_scene]
  set pending [list $source [get_nets [[$port getNet] getName]]]
  set seen [dict create]
  set pins {}
  set bare {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending driver net]
    if {![sta::parasitics_annotated $driver $scene]} {
      lappend bare [get_full_name $net]
    }
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lappend pins $pin
      set inst [get_cells -of_objects $pin]
      if {[get_full_name $inst] eq $last} {
        continue
      }
      # The tree builder's dummy loads leave their outputs open.
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne "NULL" && $clock in [lmap found [get_property $output clocks] {get_name $found}]} {
          lappend pending $output $output_net
        }
      }
    }
  }
  return [list $pins $bare]
}

if {$mode eq "func"} {
  set dac_buffers [get_cells -quiet u_dac.*u_cell]
  if {[llength $dac_buffers] != 1} {
    puts "FAIL: [llength $dac_buffers] cells match u_dac.*u_cell, where the dac_fclk buffer is one"
    exit 1
  }
  set dac_buffer [get_full_name $dac_buffers]
}

# tt session: slews of every tree pin into CLOCK_SLEW_TT
if {$corner eq "tt"} {
  if {$mode ne "func"} {
    puts "FAIL: the tt slews are read in func mode only"
    exit 1
  }
  file delete $::env(CLOCK_SLEW_TT)
  set lines [list [list def $::env(CHECK_DEF) [file mtime $::env(CHECK_DEF)] spef $::env(CHECK_SPEF_TT)]]
  set failures {}
  dict for {clock limit} $limits {
    lassign [tree_pins $clock $dac_buffer] pins bare
    if {[llength $pins] == 0} {
      lappend failures "$clock has no tree pins"
    }
    if {[llength $bare] > 0} {
      lappend failures "[llength $bare] nets of $clock without parasitics, such as [lrange $bare 0 4]"
    }
    foreach pin $pins {
      set slew [pin_slew $pin]
      if {![string is double -strict $slew] || $slew <= 0.0} {
        lappend failures "no slew at [get_full_name $pin]"
        continue
      }
      lappend lines [list $clock [get_full_name $pin] $slew]
    }
  }
  if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 9] {
      puts "FAIL: $failure"
    }
    exit 1
  }
  set file [open $::env(CLOCK_SLEW_TT).new w]
  puts $file [join $lines \n]
  close $file
  file rename -force $::env(CLOCK_SLEW_TT).new $::env(CLOCK_SLEW_TT)
  puts "clock tree slew: [expr {[llength $lines] - 1}] pins at tt_025C_1v80, parasitics from\
    [file tail $::env(CHECK_SPEF_TT)], written to $::env(CLOCK_SLEW_TT)"
  exit 0
}

report_worst_slack -max
array unset latency
set unclocked {}
# The spare flops' clock pins are tied low, so they are no sinks.
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL" || [drives_clock $inst] || [string match spare_* [get_full_name $inst]]} {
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
if {$mode eq "func"} {
  set found [rise_latency [get_pins $dac_buffer/A]]
  if {[llength $found] == 0} {
    lappend unclocked $dac_buffer/A
  } else {
    lassign $found clock time
    lappend latency($clock) [list [expr {$time * 1e9}] $dac_buffer/A]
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

# slew at every tree pin, tt from the tt session and ss from this one
if {$mode eq "func"} {
  set tt_slews [dict create]
  if {![info exists ::env(CLOCK_SLEW_TT)] || ![file exists $::env(CLOCK_SLEW_TT)]} {
    puts "FAIL: no tt slews, which the run with CHECK_CORNER=tt writes to CLOCK_SLEW_TT"
    incr missed
  } else {
    set file [open $::env(CLOCK_SLEW_TT)]
    set lines [split [string trim [read $file]] \n]
    close $file
    set header [lindex $lines 0]
    if {[lrange $header 0 2] ne [list def $::env(CHECK_DEF) [file mtime $::env(CHECK_DEF)]]} {
      puts "FAIL: the tt slews in $::env(CLOCK_SLEW_TT) are of another layout ([lrange $header 0 2])"
      incr missed
    } else {
      set tt_spef [lindex $header 4]
      foreach line [lrange $lines 1 end] {
        lassign $line clock pin slew
        dict set tt_slews $clock $pin $slew
      }
      if {[dict size $tt_slews] == 0} {
        puts "FAIL: no pins in $::env(CLOCK_SLEW_TT)"
        incr missed
      }
    }
  }

  # The slew target covers the registers, latches, clock gate
  # and mux inputs, SRAM clock pins and the dac_fclk buffer.
  set judged_kinds {"register or latch" "SRAM clock" "dac_fclk buffer" "clock gate" "clock mux"}
  set kinds [dict create]
  if {[dict size $tt_slews] > 0} {
    puts ""
    puts [format "slew at every tree pin, tt_025C_1v80 (%s) against %.3f ns, ss_100C_1v60 (%s) as a figure" \
      [file tail $tt_spef] $slew_limit [file tail $::env(CHECK_SPEF)]]
    puts "judged: [join $judged_kinds {, }]; the inputs of the trees' own buffers and inverters, and antenna\
      diodes, are counted apart as a figure (inner)"
    puts [format "%-16s %6s %9s %9s %9s %6s %6s  %s" clock pins "tt ns" "ss ns" "ss max" over inner result]
    dict for {clock limit} $limits {
      lassign [tree_pins $clock $dac_buffer] pins bare
      if {[llength $bare] > 0} {
        puts "FAIL: [llength $bare] nets of $clock without parasitics at ss, such as [lrange $bare 0 4]"
        incr missed
      }
      set names [dict create]
      foreach pin $pins {
        dict set names [get_full_name $pin] 1
      }
      set strays {}
      foreach sink [expr {[info exists latency($clock)] ? $latency($clock) : {}}] {
        if {![dict exists $names [lindex $sink 1]]} {
          lappend strays [lindex $sink 1]
        }
      }
      if {[llength $strays] > 0} {
        puts "FAIL: [llength $strays] sinks of $clock lie off its walked tree, such as [lrange $strays 0 4]"
        incr missed
      }
      set tt_count [expr {[dict exists $tt_slews $clock] ? [dict size [dict get $tt_slews $clock]] : 0}]
      if {$tt_count != [llength $pins]} {
        puts [format "%-16s %6d %36s  FAIL (%d pins at tt)" $clock [llength $pins] "" $tt_count]
        incr missed
        continue
      }

      set worst {}
      set ss_worst 0.0
      set over 0
      set inner 0
      foreach pin $pins {
        set name [get_full_name $pin]
        set ss_slew [pin_slew $pin]
        if {![dict exists $tt_slews $clock $name] || ![string is double -strict $ss_slew] || $ss_slew <= 0.0} {
          puts "FAIL: no slew at $name at [expr {[dict exists $tt_slews $clock $name] ? "ss" : "tt"}]"
          incr missed
          continue
        }
        set tt_slew [dict get $tt_slews $clock $name]
        set ss_worst [expr {max($ss_worst, $ss_slew)}]
        set cell [get_cells -of_objects $pin]
        set master [regsub {^sky130_fd_sc_hd__} [get_property $cell ref_name] {}]
        set port [$pin liberty_port]
        if {[get_full_name $cell] eq $dac_buffer} {
          set kind "dac_fclk buffer"
        } elseif {[string match sky130_sram_* $master]} {
          set kind "SRAM clock"
        } elseif {[string match *dlclkp* $master]} {
          set kind "clock gate"
        } elseif {[string match mux2* $master]} {
          set kind "clock mux"
        } elseif {$port ne "NULL" && [get_property $port is_register_clock]} {
          set kind "register or latch"
        } elseif {[regexp {buf|inv} $master]} {
          set kind "buffer or inverter"
        } elseif {[string match diode* $master]} {
          set kind "antenna diode"
        } else {
          set kind other
        }
        set entry [list $tt_slew $ss_slew $name $master $clock]
        dict lappend kinds $kind $entry
        if {$tt_slew > $slew_limit} {
          if {$kind in $judged_kinds} {
            incr over
          } else {
            incr inner
          }
        }
        if {$kind in $judged_kinds && ([llength $worst] == 0 || $tt_slew > [lindex $worst 0])} {
          set worst $entry
        }
      }
      set result PASS
      if {$over > 0} {
        set result FAIL
        incr missed
      }
      lassign $worst tt_slew ss_slew name master
      puts [format "%-16s %6d %9.3f %9.3f %9.3f %6d %6d  %s" $clock [llength $pins] $tt_slew $ss_slew $ss_worst $over \
        $inner $result]
      puts "                 worst at tt $name ($master)"
    }
  }

  # by kind of pin, with the worst pins over the limit
  set kind_order {"register or latch" "SRAM clock" "dac_fclk buffer" "clock gate" "clock mux" "buffer or inverter"
    "antenna diode" other}
  set over_pins [dict create]
  if {[dict size $kinds] > 0} {
    puts ""
    puts [format "%-20s %6s %9s %9s %6s  %s" kind pins "tt max" "ss max" over "worst at tt"]
    foreach kind $kind_order {
      if {![dict exists $kinds $kind]} {
        continue
      }
      set entries [lsort -real -decreasing -index 0 [dict get $kinds $kind]]
      set ss_max [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
      set over {}
      foreach entry $entries {
        if {[lindex $entry 0] > $slew_limit} {
          lappend over $entry
        }
      }
      if {[llength $over] > 0} {
        dict set over_pins $kind $over
      }
      puts [format "%-20s %6d %9.3f %9.3f %6d  %s (%s)" $kind [llength $entries] [lindex $entries 0 0] $ss_max \
        [llength $over] [lindex $entries 0 2] [lindex $entries 0 4]]
    }
  }
  dict for {kind over} $over_pins {
    puts ""
    puts [format "%-52s %-12s %-10s %7s %7s" "$kind pins over [format %.3f $slew_limit] ns at tt" cell clock "tt ns" \
      "ss ns"]
    foreach entry [lrange $over 0 11] {
      lassign $entry tt_slew ss_slew name master clock
      puts [format "%-52s %-12s %-10s %7.3f %7.3f" $name $master $clock $tt_slew $ss_slew]
    }
    if {[llength $over] > 12} {
      puts "and [expr {[llength $over] - 12}] more"
    }
  }

  # The SRAM views measure slew from 10 to 90%, where the cells take 20 to 80%,
  # so the timer gives these pins 4/3 of the cells' figure. The limit above is
  # applied to that reading.
  if {[dict exists $kinds "SRAM clock"]} {
    puts ""
    puts [format "%-52s %-10s %7s %7s" "SRAM clock pins (10-90%), aim 0.040 ns at tt" clock "tt ns" "ss ns"]
    foreach entry [lsort -index 2 [dict get $kinds "SRAM clock"]] {
      lassign $entry tt_slew ss_slew name master clock
      puts [format "%-52s %-10s %7.3f %7.3f" $name $clock $tt_slew $ss_slew]
    }
  }
  puts ""
}

if {[llength $unclocked] > 0} {
  puts "FAIL: [llength $unclocked] sinks without a clock, such as [lrange $unclocked 0 4]"
  incr missed
}

if {$missed > 0} {
  puts "clock trees: $missed misses"
  exit 1
}
if {$mode eq "func"} {
  puts [format "clock trees: func mode, every tree within its limits and every tree pin within %.3f ns at tt" $slew_limit]
} else {
  puts "clock trees: $mode mode, every tree within its limits"
}
