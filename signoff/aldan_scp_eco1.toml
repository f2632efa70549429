include = ["signoff/aldan_scp_eco1.limits.toml", "signoff/aldan_scp_common.toml"]
design = "eco/design.json"

# The changed netlist keeps the released structure, where the patched copy's
# synthesis takes another in the notch filter's arithmetic, so the equivalence
# check needs longer to match some registers.
patience = 4

# bench of the clock-gated register groups, patched for the new reset value of the DAC bus
[[extra_bench]]
top = "clock_gating_tb"
files = ["build/aldan_scp_eco1/tb/aldan_tb_pkg.sv", "build/aldan_scp_eco1/tb/clock_gating_tb.sv"]
plusargs = ["+test=registers", "+test=memories", "+test=lanes", "+test=fifo_events"]

[files]
synth = "build/aldan_scp_eco1/synth/aldan_scp.v"
def = "build/aldan_scp_eco1/layout/final.def"
gds = "build/aldan_scp_eco1/layout/final.gds"

# SRAMs, with the released layout's run-time LEF copies
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/layout/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/layout/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/layout/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# The change starts from the released layout, and keeps its ports, pins, pin
# order, outline, placement, clock tree and the grid's own layers.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["met5", "via4"]
# The three new registers are new sinks of core_clk: dac_offset_binary on the
# CONTROL gate's clock, the clip register on the DAC register's leaf and the
# sticky bit on the leaf of the other sticky bits. DAC bits 13 and 27 keep their
# place and clock pin as set flops of the same drive (cells_resized).
except = ["u_regs.dac_offset_binary$_DFF_PP1_", "u_dac.dac_clip$_DFF_PP0_", "u_regs.dac_clip$_DFF_PP0_"]
reason = "new clock sinks of the functional change: CONTROL bit 13, the clip register and the sticky STATUS bit 19"

# The change's own targets: no released cell moves, at most twice the planned
# cells are added, and the rerouted nets are recorded
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "nets_rerouted"

# hand-off views of the changed layout, committed beside the released ones
[[rebuilt]]
committed = "views/aldan_scp_eco1.lef"
built = "build/aldan_scp_eco1/handoff/aldan_scp_eco1.lef"

[[rebuilt]]
committed = "views/aldan_scp_eco1_*.lib"
built = "build/aldan_scp_eco1/handoff/aldan_scp_eco1_*.lib"

# Each check of the hand-off views refuses a damaged copy of its view.
[[fault]]
name = "handoff_pin_moved"
build = "python3 scripts/damage_view.py lef-pin build/aldan_scp_eco1/handoff/aldan_scp_eco1.lef build/aldan_scp_eco1/handoff/aldan_scp_eco1.lef"
command = "make eco1-handoff-check-abstract"
says = "pin core_clk off its DEF position"
needs = ["build/aldan_scp_eco1/layout/final.def"]
release = true

[[fault]]
name = "handoff_label_removed"
build = "python3 scripts/damage_view.py gds-label build/aldan_scp_eco1/handoff/aldan_scp_eco1.gds build/aldan_scp_eco1/handoff/aldan_scp_eco1.gds"
command = "make eco1-handoff-check-layout"
says = "no label dac_fclk on met3"
needs = ["build/aldan_scp_eco1/handoff/aldan_scp_eco1.gds", "build/aldan_scp_eco1/layout/final.def"]
release = true

[[fault]]
name = "handoff_arc_changed"
build = "python3 scripts/damage_view.py liberty-arc build/aldan_scp_eco1/handoff/aldan_scp_eco1_ss_100C_1v60.lib build/aldan_scp_eco1/handoff/aldan_scp_eco1_ss_100C_1v60.lib"
command = "make eco1-handoff-check-model"
says = "setup of rev_sync to core_clk (rise)"
release = true
