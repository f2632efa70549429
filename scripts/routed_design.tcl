# The routed layout with its extracted parasitics, at ss in func mode, or in the
# mode whose constraints CHECK_SDC names, or at tt where CHECK_CORNER says so
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
if {$corner eq "ss"} {
  set cell_liberty $::env(CELL_LIBERTY)
  set parasitics $::env(CHECK_SPEF)
} elseif {$corner eq "tt"} {
  set cell_liberty $::env(CELL_LIBERTY_TT)
  set parasitics $::env(CHECK_SPEF_TT)
} else {
  puts "routed design: no corner $corner, only ss or tt"
  exit 1
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_liberty $cell_liberty
foreach liberty $::env(SRAM_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
if {[info exists ::env(CHECK_SDC)]} {
  read_sdc $::env(CHECK_SDC)
} else {
  read_sdc $::env(FUNC_SDC)
}
set_propagated_clock [all_clocks]
read_spef $parasitics
