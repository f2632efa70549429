# Slew and load repair of the nets of scan_en alone, sourced under the
# functional constraints with the session's parasitics

# scan_en is held by case analysis in func and shift, and the repairs under the
# functional constraints never see the slews of its nets, which sign-off checks
# all the same. They are repaired here with scan_en free, every other net held
# as it is.
# With nothing held, this repair went over every net ahead of the modes' own,
# and the PRBS counts' bits then spread by up to 2.2 ns.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set scan_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
  foreach iterm [[lindex $scan_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }

    # Follow every one-input cell: the tree holds hold-repair delay cells as
    # well as buffers, and a walk that stopped at them left far leaves unrepaired.
    set inputs 0
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        incr inputs
      }
    }
    if {$inputs != 1} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $scan_nets [$output getNet]] < 0} {
        lappend scan_nets [$output getNet]
      }
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && [lsearch -exact $scan_nets $net] < 0} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -case_ports
foreach net $held {
  $net setDoNotTouch 0
}
puts "scan_en: [llength $scan_nets] nets repaired alone"
