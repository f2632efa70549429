# Synthesis of aldan_scp at ss_100C_1v60

set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries, SRAMs last since the first sets the units
read_liberty $::env(CELL_LIBERTY)
foreach liberty $::env(SRAM_LIBERTY) {
  read_liberty $liberty
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_KIT_LEFS) {
  read_lef $lef
}

# Plain flops only, since the layout swaps each for its scan twin. Clock gates
# come from the clock_gate wrapper alone, and the design has no latch.
set_dont_use {
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dl*
}

# The sign-off rtl check and the equivalence check follow registers by name and
# stored value, so no register is dropped, joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The kit models give the SRAM parameters that the wrappers set; the Liberty cells
# stand for them.
foreach model $::env(SRAM_MODELS) {
  read_rtl -library_file $model
}
read_rtl -top aldan_scp {*}$::env(RTL)

# The unit report keeps each unit apart so that its cells and area can be read
# alone. Its netlist only feeds that report, since the layout takes the flat one.
if {[info exists ::env(SYNTH_UNITS)]} {
  set_keep_hierarchy $::env(SYNTH_UNITS)
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC_SOURCE)

synthesize -stages $out/stages
write_netlist $out/aldan_scp.v

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
