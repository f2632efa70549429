# Transition at the SRAM address and mask pins at tt, against the limit in the macros' own views,
# and at every other SRAM input pin against the range the views are characterized for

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

# a load pin's slew from the timer, in the view's and in the cells' terms
proc pin_slews {views cell_header macro slew edge} {
  set view_span [slew_span [dict get $views $macro view] $edge]
  set view_slew [expr {$slew * $view_span / [slew_span [dict get $views $macro copy] $edge]}]
  list $view_slew [expr {$view_slew * [slew_span $cell_header $edge] / $view_span}]
}

# body of the brace group that opens at or after start
proc group_body {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set position $open} {$position < [string length $text]} {incr position} {
    set char [string index $text $position]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return [string range $text [expr {$open + 1}] [expr {$position - 1}]]
      }
    }
  }
  puts "sram pin slew: unbalanced braces in a Liberty view"
  exit 1
}

# Highest input transition at a pin that the view's tables are characterized
# for. The pin's own setup and hold tables give it as constrained_pin_transition,
# and the arcs and checks related to a clock pin as input_net_transition or
# related_pin_transition. Returns the value and the first table that gives it.
proc characterized {text view pin} {
  set templates [dict create]
  foreach {- name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text] {
    dict set templates $name $body
  }
  set best -1.0
  set source ""
  foreach match [regexp -all -indices -inline {timing\s*\(\s*\)\s*\{} $text] {
    set start [lindex $match 0]
    set body [group_body $text $start]
    set owner [lindex [regexp -all -inline {\m(?:bus|pin)\s*\(\s*"?([A-Za-z0-9_]+)} [string range $text 0 $start]] end]
    set related ""
    set type ""
    regexp {related_pin\s*:\s*"?(\w+)} $body -> related
    regexp {timing_type\s*:\s*"?(\w+)} $body -> type
    foreach {whole table template} [regexp -all -indices -inline {(\w+)\s*\(\s*(\w+)\s*\)\s*\{} $body] {
      set table_body [group_body $body [lindex $whole 0]]
      set table [string range $body {*}$table]
      set template [string range $body {*}$template]
      if {$template eq "scalar"} {
        continue
      }
      if {![dict exists $templates $template]} {
        puts "sram pin slew: no lu_table_template $template in $view"
        exit 1
      }
      foreach {- number variable} [regexp -all -inline {variable_(\d)\s*:\s*(\w+)} [dict get $templates $template]] {
        if {!(($owner eq $pin && $variable eq "constrained_pin_transition") ||
              ($related eq $pin && $variable in {input_net_transition related_pin_transition}))} {
          continue
        }
        if {![regexp "index_$number\\s*\\(\\s*\"(\[^\"\]*)\"" $table_body -> index] &&
            ![regexp "index_$number\\s*\\(\\s*\"(\[^\"\]*)\"" [dict get $templates $template] -> index]} {
          puts "sram pin slew: no index_$number for $variable in $template ($table of $owner) in $view"
          exit 1
        }
        set values [split [string map {" " ""} $index] ,]
        if {[llength $values] == 0 || [lsearch -not -regexp $values {^[0-9.eE+-]+$}] >= 0} {
          puts "sram pin slew: index_$number of $template in $view is \"$index\""
          exit 1
        }
        set highest [tcl::mathfunc::max {*}$values]
        if {$highest > $best} {
          set best $highest
          set source "$table of $owner $type, $template index_$number ($variable)"
        }
      }
    }
  }
  if {$best < 0} {
    puts "sram pin slew: no table in $view is characterized for the transition at $pin"
    exit 1
  }
  list $best $source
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
set pin_classes {clock {clk0 clk1} select {csb0 csb1} {write enable} web0 address {addr0 addr1} mask wmask0 data din0}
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
  set ranges [dict create]
  foreach {class buses} $pin_classes {
    foreach bus $buses {
      if {[regexp "\\m(bus|pin)\\s*\\(\\s*$bus\\s*\\)" $text]} {
        dict set ranges $bus [characterized $text $view $bus]
      }
    }
  }
  dict set views $macro [dict create limits $limits ranges $ranges view [liberty_header $view] copy [liberty_header $liberty]]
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
    if {![string is double -strict $slew] || ![string is double -strict $driver_slew] || $slew <= 0.0} {
      puts "sram pin slew: no $edge transition on [get_full_name $pin]"
      exit 1
    }
    lassign [pin_slews $views $cell_header $macro $slew $edge] view_slew cells_slew
    set cells_limit [expr {$limit * [slew_span $cell_header $edge] / [slew_span [dict get $views $macro view] $edge]}]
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

# every input pin class of every SRAM, as figures beside the characterized range
set srams {}
foreach macro [dict keys $views] {
  lappend srams {*}[get_cells -quiet -hierarchical -filter "ref_name == $macro" *]
}
if {[llength $srams] == 0} {
  puts "sram pin slew: no SRAM instances found"
  exit 1
}
set srams [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $srams]

puts $report ""
set row "%-22s %-13s %4s %4s %-12s %-4s %8s %8s %-13s %-36s %8s %6s"
puts $report [format $row instance class pins tied "worst pin" edge "view ns" "cells ns" driver "driver pin" "range ns" limit]
set class_figures [dict create]
foreach sram $srams {
  set instance [get_full_name $sram]
  set macro [get_property $sram ref_name]
  set sram_pins [dict create]
  foreach pin [get_pins -quiet -of_objects $sram] {
    if {[regexp {/([A-Za-z_]+[0-9]*)(\[[0-9]+\])?$} [get_full_name $pin] -> bus]} {
      dict lappend sram_pins $bus $pin
    }
  }

  foreach {class buses} $pin_classes {
    set count 0
    set tied 0
    set worst -1.0
    set range ""
    set limit -
    foreach bus $buses {
      if {![dict exists $views $macro ranges $bus]} {
        continue
      }
      if {![dict exists $sram_pins $bus]} {
        puts "sram pin slew: no $bus pins found on $instance ($macro)"
        exit 1
      }
      lassign [dict get $views $macro ranges $bus] bus_range source
      if {$range eq "" || $bus_range < $range} {
        set range $bus_range
        set range_source "$bus: $source"
      }
      if {[dict exists $views $macro limits $bus]} {
        set limit [format %.3f [dict get $views $macro limits $bus]]
      }
      foreach pin [dict get $sram_pins $bus] {
        incr count
        set net [get_nets -quiet -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
          puts "sram pin slew: [get_full_name $pin] has [llength $driver] drivers"
          exit 1
        }
        set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
        if {[string match "*conb*" $driver_cell]} {
          incr tied
          continue
        }
        foreach edge {rise fall} {
          # The timer gives a slew of zero to a pin that no arc reaches.
          set slew [get_property $pin slew_max_$edge]
          if {![string is double -strict $slew] || $slew <= 0.0} {
            puts "sram pin slew: no $edge transition on [get_full_name $pin]"
            exit 1
          }
          lassign [pin_slews $views $cell_header $macro $slew $edge] view_slew cells_slew
          if {$view_slew > $worst} {
            set worst $view_slew
            set figures [list [get_full_name $pin] $edge $view_slew $cells_slew [get_full_name $driver] $driver_cell]
          }
        }
      }
    }
    if {$count == 0} {
      continue
    }

    if {$worst < 0} {
      puts $report [format $row $instance $class $count $tied tied - - - - - [format %.3f $range] $limit]
    } else {
      lassign $figures pin edge view_slew cells_slew driver driver_cell
      puts $report [format $row $instance $class $count $tied [lindex [split $pin /] end] $edge \
        [format %.4f $view_slew] [format %.4f $cells_slew] [regsub {^sky130_fd_sc_hd__} $driver_cell {}] $driver \
        [format %.3f $range] $limit]
    }
    dict update class_figures $class entry {
      dict incr entry pins $count
      dict incr entry tied $tied
      if {$worst >= 0 && (![dict exists $entry worst] || $worst > [lindex [dict get $entry worst] 2])} {
        dict set entry worst [concat $figures [list $range $range_source]]
      }
      if {![dict exists $entry range] || $range < [dict get $entry range]} {
        dict set entry range $range
        dict set entry source $range_source
      }
    }
  }
}

# each clock pin, against the views' 0.04 ns range as an aim
puts $report ""
puts $report [format "%-36s %-4s %10s %10s %-13s %s" "clock pin" edge "view ns" "cells ns" driver "driver pin"]
set clock_count 0
set clock_within 0
set clock_worst -1.0
foreach sram $srams {
  set macro [get_property $sram ref_name]
  foreach pin [get_pins -quiet -of_objects $sram -filter "name =~ clk*"] {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "sram pin slew: [get_full_name $pin] has [llength $driver] drivers"
      exit 1
    }
    set pin_worst -1.0
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew] || $slew <= 0.0} {
        puts "sram pin slew: no $edge transition on [get_full_name $pin]"
        exit 1
      }
      lassign [pin_slews $views $cell_header $macro $slew $edge] view_slew cells_slew
      if {$view_slew > $pin_worst} {
        set pin_worst $view_slew
        set pin_figures [list $edge $view_slew $cells_slew]
      }
    }
    lassign $pin_figures edge view_slew cells_slew
    puts $report [format "%-36s %-4s %10.4f %10.4f %-13s %s" [get_full_name $pin] $edge $view_slew $cells_slew \
      [regsub {^sky130_fd_sc_hd__} [get_property [get_cells -of_objects $driver] ref_name] {}] [get_full_name $driver]]
    incr clock_count
    if {$view_slew <= 0.040} {
      incr clock_within
    }
    if {$view_slew > $clock_worst} {
      set clock_worst $view_slew
      set clock_worst_pin [get_full_name $pin]
    }
  }
}
if {$clock_count != 2 * [llength $srams]} {
  puts "sram pin slew: $clock_count clock pins found on [llength $srams] SRAMs"
  exit 1
}

puts $report ""
puts $report "Range: the highest input transition the view's timing tables are characterized for (ns, view's terms)."
puts $report "Limit: the view's max_transition, judged above for the address and mask pins only."
foreach macro [dict keys $views] {
  dict for {bus entry} [dict get $views $macro ranges] {
    puts $report [format "range %-34s %-7s %.3f ns, %s" $macro $bus {*}$entry]
  }
}
close $report
if {$judged == 0} {
  puts "sram pin slew: every SRAM address or mask pin is tied off"
  exit 1
}

puts "sram pin slew: $limit_line"
puts "sram pin slew: $worst_line"
puts "sram pin slew: $judged pins judged at tt, $misses over"
dict for {class entry} $class_figures {
  set buses [dict get $pin_classes $class]
  if {![dict exists $entry worst]} {
    puts "sram pin slew: $class ($buses) all [dict get $entry pins] pins tied, characterized to\
      [format %.3f [dict get $entry range]] ns ([dict get $entry source])"
    continue
  }
  lassign [dict get $entry worst] pin edge view_slew cells_slew driver driver_cell range source
  puts [format "sram pin slew: %s (%s) worst %.4f ns (%s) at %s, %.4f ns in the cells' terms, driver %s (%s),\
    characterized to %.3f ns (%s), %d pins, %d tied" $class $buses $view_slew $edge $pin $cells_slew $driver \
    $driver_cell $range $source [dict get $entry pins] [dict get $entry tied]]
}
puts [format "sram pin slew: clock pins %d of %d within the 0.040 ns aim at tt, worst %.4f ns at %s" $clock_within \
  $clock_count $clock_worst $clock_worst_pin]
if {$misses > 0} {
  exit 1
}
