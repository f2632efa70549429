# Capture-mode timing at one corner. Sign-off times func and shift; the
# specification's limits have no clock for capture, so this script times
# constraints/capture.sdc on the layout and fails on a negative slack, an
# unconstrained endpoint or a constraint that does not read.

set corner $::env(CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_KIT_LEFS) {
  read_lef $lef
}
read_liberty $::env(KIT_CELLS)/lib/sky130_fd_sc_hd__$corner.lib
foreach liberty $::env(SRAM_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(DEF)

# A routed layout comes with the sign-off run's parasitics and is judged on setup
# and hold. Its trees are built, and the parasitics are read ahead of the
# constraints, whose port budgets count from the registers' mean clock arrival.
# Read the other way round, the budgets counted from the pin and rev_sync showed
# a hold miss of 2.3 ns.
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_spef $::env(SPEF)
}
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "capture $corner: the constraints do not read: $message"
  exit 1
}

# A placed layout has ideal clocks and no hold repair yet, so its wires are
# estimated and only setup is judged.
if {[info exists ::env(SPEF)]} {
  set_propagated_clock [all_clocks]
  set judged {max min}
} else {
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
  estimate_parasitics -placement
  set judged {max}
}

set report [open $::env(REPORT) w]
set failures 0

# clock structure
with_output_to_variable clock_text [list check_setup -no_clock -multiple_clock -loops -generated_clocks]
set clock_text [string trim $clock_text]
if {$clock_text ne ""} {
  puts $report $clock_text
  puts "capture $corner: clocks or loops are not clean"
  incr failures
}

# Endpoints without a check. The forwarded clock's port carries no data, and an
# endpoint that only a set_max_delay bounds has its own path group.
with_output_to_variable endpoint_text [list check_setup -unconstrained_endpoints]
set open_endpoints {}
foreach line [split $endpoint_text "\n"] {
  if {![string match "  *" $line]} {
    continue
  }
  set name [string trim $line]
  set port [get_ports -quiet $name]
  if {[llength $port] && [sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    with_output_to_variable path_text [list report_checks -to $pins -format end]
    if {[regexp {\((MET|VIOLATED)\)} $path_text]} {
      continue
    }
  }
  lappend open_endpoints $name
}
if {[llength $open_endpoints]} {
  puts $report "unconstrained endpoints:\n  [join $open_endpoints "\n  "]"
  puts "capture $corner: [llength $open_endpoints] endpoints are unconstrained"
  incr failures
}

# slack
foreach {kind check} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
  set line [format "capture %s %s worst slack %.3f ns" $corner $check $slack]
  if {$kind ni $judged} {
    append line " (not judged before routing)"
  }
  puts $line
  puts $report $line
  if {$slack < 0 && $kind in $judged} {
    incr failures
    with_output_to_variable paths [list report_checks -path_delay $kind -slack_max 0 -group_path_count 5 -sort_by_slack]
    puts $report $paths
  }
}
close $report

if {$failures} {
  puts "capture $corner: $failures checks failed, see $::env(REPORT)"
  exit 1
}
