# Transition at the SRAM address and mask pins at tt, against the macros' own
# 0.04 ns limit. Sign-off holds these pins to the SDC's limit, since no cell meets
# 0.04 ns at ss, so this script judges them at the typical corner.

set limit_ns 0.040
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_KIT_LEFS) {
  read_lef $lef
}
read_liberty $::env(KIT_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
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

set report [open $::env(REPORT) w]
set pins [get_pins -quiet -hierarchical {*u_ram/addr0[*] *u_ram/addr1[*] *u_ram/wmask0[*]}]
if {[llength $pins] == 0} {
  puts "sram pin slew: no SRAM address or mask pins found"
  exit 1
}

set worst 0.0
set worst_pin ""
set misses 0
set judged 0
foreach pin $pins {
  set net [get_nets -quiet -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] && [string match "*conb*" [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  incr judged
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} {
    puts "sram pin slew: no transition on [get_full_name $pin]"
    exit 1
  }
  set slew_ns [expr {$slew * 1e9 > 1e-3 && $slew < 1e-6 ? $slew * 1e9 : $slew}]
  if {$slew_ns > $worst} {
    set worst $slew_ns
    set worst_pin [get_full_name $pin]
  }
  if {$slew_ns > $limit_ns} {
    incr misses
    puts $report [format "%-48s %.4f" [get_full_name $pin] $slew_ns]
  }
}
close $report

puts [format "sram pin slew: %d pins judged at tt, worst %.4f ns at %s, %d over %.3f ns" \
  $judged $worst $worst_pin $misses $limit_ns]
if {$misses > 0} {
  exit 1
}
