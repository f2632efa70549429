# Hand-off views of the routed block, one step a session (HANDOFF_STEP)

proc read_corner {liberty} {
  read_liberty $liberty
  foreach sram $::env(SRAM_LIBERTY) {
    read_liberty $sram
  }
  read_db $::env(LAYOUT_DB)
}

switch $::env(HANDOFF_STEP) {
  abstract {
    # Pins and antenna figures as the writer gives them. Its obstructions close
    # the pins as well, so scripts/abstract_lef.py writes them anew.
    read_db $::env(LAYOUT_DB)
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  }

  netlists {
    read_db $::env(LAYOUT_DB)
    write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUTPUT)
    write_verilog -include_pwr_gnd $::env(POWER_OUTPUT)
  }

  constraints {
    # The mode's constraints as timing reads them on this layout, so that the
    # reference pins of the budgets at the mean clock arrival are named.
    read_corner $::env(CORNER_LIBERTY)
    set ::clock_tree_built 1
    read_sdc $::env(MODE_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
    write_sdc -no_timestamp $::env(OUTPUT)
  }

  model {
    # One corner a session, since with several loaded a model can take the slow
    # corner's clock-to-output and hide hold misses at the top.
    read_corner $::env(CORNER_LIBERTY)
    set ::clock_tree_built 1
    read_sdc $::env(MODEL_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
    puts [format "model %s: setup slack %.3f ns, hold slack %.3f ns" $::env(CORNER) \
      [worst_slack -max] [worst_slack -min]]

    write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(OUTPUT)
  }

  readback {
    # abstract
    read_lef $::env(TECH_LEF)
    read_lef $::env(ABSTRACT_LEF)
    set master [[ord::get_db] findMaster $::env(DESIGN)]
    if {$master eq "NULL"} {
      error "readback: no macro $::env(DESIGN) in $::env(ABSTRACT_LEF)"
    }
    puts [format "abstract %s: %.2f by %.2f um, %d pins, %d obstructions" [$master getName] \
      [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
      [llength [$master getMTerms]] [llength [$master getObstructions]]]

    # models
    foreach liberty $::env(MODELS) {
      read_liberty $liberty
    }
    set cells [get_lib_cells */$::env(DESIGN)]
    if {[llength $cells] != [llength $::env(MODELS)]} {
      error "readback: [llength $cells] cells $::env(DESIGN) in [llength $::env(MODELS)] models"
    }
    puts "models: [llength $cells] cells $::env(DESIGN) read"
  }

  default {
    error "unknown HANDOFF_STEP $::env(HANDOFF_STEP)"
  }
}
