# Every mode at ss and ff, with the port budgets taken from the built trees

set ::clock_tree_built 1
set timing_modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
if {[file exists $::env(CAPTURE_SDC)]} {
  lappend timing_modes capture $::env(CAPTURE_SDC)
}

# The fast cells are read only now, since the last library read gives the
# delays of every command outside a scene. The SRAMs have a typical view only,
# so it serves both corners.
read_liberty $::env(FAST_CELL_LIBERTY)
set slow_libraries [list $::env(CELL_LIBERTY) {*}$::env(SRAM_LIBERTY)]
set fast_libraries [list $::env(FAST_CELL_LIBERTY) {*}$::env(SRAM_LIBERTY)]
foreach {mode sdc} $timing_modes {
  set_mode $mode
  define_scene ${mode}_ss -mode $mode -liberty $slow_libraries
  define_scene ${mode}_ff -mode $mode -liberty $fast_libraries
}

foreach {mode sdc} $timing_modes {
  read_sdc -mode $mode $sdc
}

# wires estimated from placement, as extracted at each corner
source $::env(FLOW_DIR)/wire_rc.tcl
foreach {mode sdc} $timing_modes {
  apply_wire_rc ss -corner ${mode}_ss
  apply_wire_rc ff -corner ${mode}_ff
}

# A slew limit below the constraints' own, in every mode, for the repairs ahead
# of detailed routing. Extraction read some slews a quarter above their
# estimate from the routes.
proc tighten_slew_limit {slew} {
  foreach {mode sdc} $::timing_modes {
    set_mode $mode
    set_max_transition $slew [current_design]
  }
}

# Slack of every scene, printed and added to the stage's report
proc report_scenes {stage report_file} {
  set lines [list "$stage: slack by scene, ns" \
    [format "%-12s %9s %10s %9s %10s" scene setup_wns setup_tns hold_wns hold_tns]]
  foreach scene [get_scenes] {
    set name [$scene name]
    lappend lines [format "%-12s %9.3f %10.3f %9.3f %10.3f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  set report [open $report_file a]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}

# Extracted wires at both corners, slow wires against the slow cells and fast
# wires against the fast cells, written as PREFIX_ss.spef and PREFIX_ff.spef
proc extract_corners {prefix} {
  extract_parasitics -ext_model_file $::env(SLOW_RC_RULES)
  write_spef ${prefix}_ss.spef
  extract_parasitics -ext_model_file $::env(FAST_RC_RULES)
  write_spef ${prefix}_ff.spef
  read_corner_parasitics $prefix
}

proc read_corner_parasitics {prefix} {
  foreach scene [get_scenes] {
    set name [$scene name]
    read_spef -corner $name ${prefix}_[lindex [split $name _] end].spef
  }
}
