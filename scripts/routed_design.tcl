# The routed layout with its extracted parasitics, at ss in func mode, or in the
# mode whose constraints CHECK_SDC names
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
set ::clock_tree_built 1
if {[info exists ::env(CHECK_SDC)]} {
  read_sdc $::env(CHECK_SDC)
} else {
  read_sdc $::env(FUNC_SDC)
}
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
