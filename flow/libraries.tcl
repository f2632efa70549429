# Technology, cells and SRAMs at the slow corner
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_liberty $::env(CELL_LIBERTY)
foreach liberty $::env(SRAM_LIBERTY) {
  read_liberty $liberty
}
