# The block's own timing at its ports, one corner a session, for the check of its timing model

source [file join [file dirname [info script]] routed_design.tcl]

set report [open $::env(REPORT) w]
puts $report "# [file tail $::env(CELL_LIBERTY)], [file tail $::env(CHECK_SPEF)], [file tail $::env(FUNC_SDC)]; ns"

proc ns {seconds} {
  format %.5f [expr {$seconds * 1e9}]
}

proc row {args} {
  puts $::report [join $args "\t"]
}

# The clock that launched a path, from its tag (such as "... vmax core_clk ^ ...")
proc path_clock {path} {
  if {[regexp {[\^v](?:max|min) (\S+) [\^v]} [$path tag] -> clock]} {
    return $clock
  }
  return -
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# inputs: those with a clocked budget, the bounded ones and the untimed ones
set clocked {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    row untimed $name
    continue
  }
  set end [lindex $ends 0]
  if {[$end is_path_delay]} {
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        row bound $name $rf [ns [expr {[$end data_arrival_time] + [$end margin]}]] \
          [get_full_name [[$end vertex] pin]]
      }
    }
    continue
  }
  lappend clocked $port [get_name [$end target_clk]]
}

# Each clocked input gets an input delay of zero against its clock at the pin,
# so the requirement is the model's: setup is the data's delay plus the setup
# time less the capturing clock's delay, hold the clock's delay plus the hold
# time less the data's delay. Neither holds the clock uncertainty.
foreach {port clock} $clocked {
  unset_input_delay $port
  set_input_delay 0.0 -clock $clock $port
}
foreach {port clock} $clocked {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach {check kind} {setup max hold min} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_check]} {
          continue
        }
        set data [$end data_arrival_time]
        set capture [$end target_clk_delay]
        if {$check eq "setup"} {
          set value [expr {$data + [$end margin] - $capture}]
        } else {
          set value [expr {$capture + [$end margin] - $data}]
        }
        row check $name [get_name [$end target_clk]] $check $rf [ns $value] [get_full_name [[$end vertex] pin]]
      }
    }
  }
}

# outputs: delay from the launching clock's edge at its pin
proc output_rows {derate} {
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {$name in $::clock_ports} {
      continue
    }
    foreach rf {rise fall} {
      foreach kind {max min} {
        foreach end [find_timing_paths -${rf}_to $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
          set path [$end path]
          if {[$end is_output_delay]} {
            row output $name [path_clock $path] $derate $kind $rf [ns [$end data_arrival_time]]
          } elseif {$derate eq "derated" && [$end is_path_delay]} {
            row bound $name $rf [ns [$end data_arrival_time]] [get_full_name [lindex [$path pins] end]]
          }
        }
      }
    }
  }
}

# Clock arrivals at every register clock pin that each clock reaches, and at
# the forwarded clock's port. all_registers also lists the lane registers
# under core_clk, which the test clock muxes pass in test modes only.
proc arrival {pin clock rf kind} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf $kind]
  if {$path eq "NULL" || [path_clock $path] ne $clock} {
    return {}
  }
  return [expr {[$path arrival] - [[sta::find_clock $clock] time $rf]}]
}

proc clock_rows {derate} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [all_registers -clock $name -clock_pins]
    if {[llength $sinks] == 0} {
      set sinks [get_property $clock sources]
    }
    foreach rf {rise fall} {
      foreach kind {min max} {
        set times {}
        foreach pin $sinks {
          set time [arrival $pin $name $rf $kind]
          if {$time ne ""} {
            lappend times [list $time [get_full_name $pin]]
          }
        }
        if {[llength $times] == 0} {
          continue
        }
        set order [expr {$kind eq "min" ? "-increasing" : "-decreasing"}]
        lassign [lindex [lsort -real -index 0 $order $times] 0] worst pin
        row clock $name $derate $kind $rf [ns $worst] [llength $times] $pin
      }
    }
  }
}

output_rows derated
clock_rows derated

# The same without the derates
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */sky130_sram_*]
output_rows nominal
clock_rows nominal

close $report
puts "handoff timing: [file tail $::env(CELL_LIBERTY)], [expr {[llength $clocked] / 2}] clocked inputs"
