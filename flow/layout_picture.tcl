# Picture of the routed layout from the final DEF
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DIR)/final.def

# Macros, the grid and the routes on met2 to met5. The met1 rails and the fill
# cells would cover everything else.
save_image -width 1200 \
  -display_option {Layers/li1 false} \
  -display_option {Layers/mcon false} \
  -display_option {Layers/met1 false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PICTURE)
