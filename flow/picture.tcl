# Placement picture from the placed DEF
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DIR)/4_detail.def

# cells and macros over the supply straps, no routing yet
save_image -width 1600 \
  -display_option {Layers/* false} \
  -display_option {Layers/met2 true} \
  -display_option {Layers/met3 true} \
  -display_option {Layers/met4 true} \
  -display_option {Layers/met5 true} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PICTURE)
