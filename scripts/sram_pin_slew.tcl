# Transition at the SRAM address and mask pins at tt, against the limit in the macros' own views

# Liberty header values (slew thresholds and derate), read up to the first cell
proc liberty_header {path} {
  set header [dict create slew_derate_from_library 1.0]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(} $line]} {
      break
    }
    if {[regexp {^\s*(slew_(lower|upper)_threshold_pct_(rise|fall)|slew_derate_from_library)\s*:\s*([0-9.]+)} $line \
        -> name - - value]} {
      dict set header $name $value
    }
  }
  close $file
  if {[dict get $header slew_derate_from_library] != 1.0} {
    puts "sram pin slew: $path has a slew derate, which the comparison does not take"
    exit 1
  }
  foreach edge {rise fall} {
    foreach bound {lower upper} {
      if {![dict exists $header slew_${bound}_threshold_pct_$edge]} {
        puts "sram pin slew: no slew_${bound}_threshold_pct_$edge in $path"
        exit 1
      }
    }
  }
  return $header
}

# share of the swing between the slew thresholds, for one edge
proc slew_span {header edge} {
  expr {([dict get $header slew_upper_threshold_pct_$edge] - [dict get $header slew_lower_threshold_pct_$edge]) / 100.0}
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_KIT_LEFS) {
  read_lef $lef
}
set cell_liberty $::env(KIT_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $cell_liberty
foreach liberty $::env(SRAM_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(DEF)
read_sdc $::env(SDC)

# routed layouts come with extracted parasitics, placed ones are estimated
if {[info exists ::env(SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  set_wire_rc -signal -layer met2
  estimate_parasitics -placement
}

# The run-time copies drop the pins' max_transition, so the limit and the
# thresholds it is measured between come from the kit's own views.
set cell_header [liberty_header $cell_liberty]
set kit_views [file join [file dirname $::env(KIT_CELLS)] sky130_sram_macros lib]
set views [dict create]
foreach liberty $::env(SRAM_LIBERTY) {
  set view $kit_views/[file tail $liberty]
  set macro [regsub {_TT_.*$} [file tail $liberty] {}]
  set file [open $view]
  set text [read $file]
  close $file
  set limits [dict create]
  foreach bus {addr0 addr1 wmask0} {
    set pattern [string map [list BUS $bus] {bus\(BUS\)\s*\{[^\}]*max_transition\s*:\s*([0-9.]+)}]
    if {![regexp $pattern $text -> limit]} {
      puts "sram pin slew: no max_transition on $bus in $view"
      exit 1
    }
    dict set limits $bus $limit
  }
  dict set views $macro [dict create limits $limits view [liberty_header $view] copy [liberty_header $liberty]]
}

# The timer gives a load pin's slew in the thresholds of the pin's own library,
# here the SRAM copy, by scaling the driver's 20-80% edge by the ratio of the
# spans (80/60 for the kit). The pin's figure is therefore put into the view's
# terms with the copy's span, and the cells' terms are given beside it.
set report [open $::env(REPORT) w]
puts $report [format "%-36s %-4s %10s %10s %10s" pin edge "view ns" "cells ns" "driver ns"]
set pins [get_pins -quiet -hierarchical {*u_ram/addr0[*] *u_ram/addr1[*] *u_ram/wmask0[*]}]
if {[llength $pins] == 0} {
  puts "sram pin slew: no SRAM address or mask pins found"
  exit 1
}

set worst -1.0
set misses 0
set judged 0
foreach pin $pins {
  set net [get_nets -quiet -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "sram pin slew: [get_full_name $pin] has [llength $driver] drivers"
    exit 1
  }
  if {[string match "*conb*" [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  set macro [get_property [get_cells -of_objects $pin] ref_name]
  if {![dict exists $views $macro] || ![regexp {/(addr0|addr1|wmask0)\[} [get_full_name $pin] -> bus]} {
    puts "sram pin slew: no view for [get_full_name $pin] ($macro)"
    exit 1
  }
  set limit [dict get $views $macro limits $bus]
  incr judged
  set over 0

  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    set driver_slew [get_property $driver slew_max_$edge]
    if {![string is double -strict $slew] || ![string is double -strict $driver_slew]} {
      puts "sram pin slew: no $edge transition on [get_full_name $pin]"
      exit 1
    }
    set view_span [slew_span [dict get $views $macro view] $edge]
    set view_slew [expr {$slew * $view_span / [slew_span [dict get $views $macro copy] $edge]}]
    set cells_slew [expr {$view_slew * [slew_span $cell_header $edge] / $view_span}]
    set cells_limit [expr {$limit * [slew_span $cell_header $edge] / $view_span}]
    if {$view_slew > $worst} {
      set worst $view_slew
      set worst_line [format "worst %.4f ns (%s) at %s, %.4f ns in the cells' terms, driver %s %.4f ns" \
        $view_slew $edge [get_full_name $pin] $cells_slew [get_full_name $driver] $driver_slew]
      set limit_line [format "limit %.3f ns (%g-%g%%), %.4f ns in the cells' terms (%g-%g%%)" $limit \
        [dict get $views $macro view slew_lower_threshold_pct_$edge] [dict get $views $macro view slew_upper_threshold_pct_$edge] \
        $cells_limit [dict get $cell_header slew_lower_threshold_pct_$edge] [dict get $cell_header slew_upper_threshold_pct_$edge]]
    }
    if {$view_slew > $limit} {
      set over 1
      puts $report [format "%-36s %-4s %10.4f %10.4f %10.4f" [get_full_name $pin] $edge $view_slew $cells_slew $driver_slew]
    }
  }
  incr misses $over
}
close $report
if {$judged == 0} {
  puts "sram pin slew: every SRAM address or mask pin is tied off"
  exit 1
}

puts "sram pin slew: $limit_line"
puts "sram pin slew: $worst_line"
puts "sram pin slew: $judged pins judged at tt, $misses over"
if {$misses > 0} {
  exit 1
}
