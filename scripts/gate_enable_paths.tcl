# Enable paths of the clock gates at ss in func mode: the setup slack at each
# gate's GATE pin, the gate's clock arrival and that of the registers behind it.
# Placed layouts use ideal clocks and estimated wires, later ones the built tree.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_liberty $::env(CELL_LIBERTY)
foreach liberty $::env(SRAM_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(CHECK_DEF)

set stage $::env(GATE_STAGE)
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
if {$stage eq "routed"} {
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
} elseif {$stage eq "tree"} {
  set_propagated_clock [all_clocks]
  source $::env(FLOW_DIR)/wire_rc.tcl
  apply_wire_rc ss
  estimate_parasitics -placement
} elseif {$stage eq "placed"} {
  source $::env(FLOW_DIR)/wire_rc.tcl
  apply_wire_rc ss
  estimate_parasitics -placement
} else {
  puts "gate enable paths: unknown stage $stage"
  exit 1
}

# late rising clock arrival at a pin, from its clock's edge
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {\^max (\S+) \^} [$path tag] -> clock]} {
    return ""
  }
  set edge [[sta::find_clock $clock] time rise]
  return [expr {([$path arrival] - $edge) * 1e9}]
}

# clock pins of the registers and SRAM pins that a gate's output reaches,
# through clock buffers and inverters
proc gated_sinks {gate} {
  set sinks {}
  set pending [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {__clk(buf|inv)_|__buf_|__inv_} $master]} {
        lappend pending {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
if {[llength $gates] == 0} {
  puts "gate enable paths: no clock gates in $::env(CHECK_DEF)"
  exit 1
}

set rows {}
foreach gate $gates {
  set name [get_full_name $gate]
  set gate_pin [get_pins $name/GATE]
  set path [find_timing_paths -to $gate_pin -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    puts "gate enable paths: no timed path to $name/GATE"
    exit 1
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set sinks [gated_sinks $gate]
  if {[llength $sinks] == 0} {
    puts "gate enable paths: $name drives no sinks"
    exit 1
  }

  # Clock arrivals mean something only once the tree is built.
  set clock_arrival ideal
  set sink_arrival ideal
  if {$stage ne "placed"} {
    set clock_arrival [late_arrival [get_pins $name/CLK]]
    if {$clock_arrival eq ""} {
      puts "gate enable paths: no clock arrival at $name/CLK"
      exit 1
    }
    set total 0.0
    foreach sink $sinks {
      set arrival [late_arrival $sink]
      if {$arrival eq ""} {
        puts "gate enable paths: no clock arrival at [get_full_name $sink]"
        exit 1
      }
      set total [expr {$total + $arrival}]
    }
    set clock_arrival [format %.3f $clock_arrival]
    set sink_arrival [format %.3f [expr {$total / [llength $sinks]}]]
  }
  lappend rows [list $slack $name $start $clock_arrival $sink_arrival [llength $sinks]]
}

set report [open $::env(REPORT) w]
puts $report "Clock gate enable paths, func mode at ss, $stage layout ([llength $rows] gates)"
puts $report [format "%-52s %8s %8s %8s %6s  %s" gate "slack" "clk ns" "sinks ns" sinks "enable from"]
set worst ""
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack name start clock_arrival sink_arrival count
  puts $report [format "%-52s %8.3f %8s %8s %6d  %s" $name $slack $clock_arrival $sink_arrival $count $start]
  if {$worst eq ""} {
    set worst $row
  }
}
close $report

lassign $worst slack name start
puts [format "gate enable paths: %d gates, worst setup slack %.3f ns at %s/GATE from %s" [llength $rows] $slack $name $start]
if {$slack < 0} {
  puts "gate enable paths: negative slack"
  exit 1
}
