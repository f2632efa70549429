# Hand-off views of the routed block, one step a session (HANDOFF_STEP)

switch $::env(HANDOFF_STEP) {
  abstract {
    read_db $::env(LAYOUT_DB)

    # Every layer in use is closed over the whole outline, so the top routes
    # across the block on none of them and joins it at its pins alone.
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  }

  parasitics {
    read_db $::env(LAYOUT_DB)
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $::env(OUTPUT)
  }

  model {
    # One corner a session, since with several loaded a model can take the slow
    # corner's clock-to-output and hide hold misses at the top.
    read_liberty $::env(CORNER_LIBERTY)
    foreach liberty $::env(SRAM_LIBERTY) {
      read_liberty $liberty
    }
    read_db $::env(LAYOUT_DB)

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
    puts [format "abstract %s: %.2f by %.2f um, %d pins" [$master getName] \
      [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
      [llength [$master getMTerms]]]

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
