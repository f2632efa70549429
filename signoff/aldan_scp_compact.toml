include = ["signoff/aldan_scp_compact.limits.toml", "signoff/aldan_scp_common.toml"]
design = "design.json"

# bench of the clock-gated register groups
[[extra_bench]]
top = "clock_gating_tb"
files = ["tb/aldan_tb_pkg.sv", "tb/clock_gating_tb.sv"]
inc = ["tb"]
plusargs = ["+test=registers", "+test=memories", "+test=lanes", "+test=fifo_events"]

# bench of the control rules: lasting underflows and overflows, tracker limit and enable,
# set loads with LMS on and gain writes to the step in use
[[extra_bench]]
top = "control_rules_tb"
files = ["tb/aldan_tb_pkg.sv", "tb/control_rules_tb.sv"]
inc = ["tb"]
plusargs = ["+test=fifo_underflow", "+test=tracker_limit", "+test=lms_set_load", "+test=gain_step_write",
            "+test=tracker_enable_edge", "+test=fifo_laps", "+test=fifo_overflow_lap",
            "+test=fifo_underflow_lap"]

[files]
synth = "build/synth/aldan_scp.v"
def = "build/aldan_scp_compact/layout/final.def"
gds = "build/aldan_scp_compact/layout/final.gds"

# SRAMs, with the run-time LEF copies that carry antenna gate areas on their inputs
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/aldan_scp_compact/layout/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/aldan_scp_compact/layout/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/aldan_scp_compact/layout/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# hand-off views: the committed abstract and models are copies of the ones that
# make handoff builds from the routed layout
[[rebuilt]]
committed = "views/aldan_scp_compact.lef"
built = "build/aldan_scp_compact/handoff/aldan_scp_compact.lef"

[[rebuilt]]
committed = "views/aldan_scp_compact_*.lib"
built = "build/aldan_scp_compact/handoff/aldan_scp_compact_*.lib"

# Each check of the hand-off views refuses a damaged copy of its view.
[[fault]]
name = "handoff_pin_moved"
build = "python3 scripts/damage_view.py lef-pin build/aldan_scp_compact/handoff/aldan_scp_compact.lef build/aldan_scp_compact/handoff/aldan_scp_compact.lef"
command = "make handoff-check-abstract CONFIGURATION=aldan_scp_compact"
says = "pin core_clk off its DEF position"
needs = ["build/aldan_scp_compact/layout/final.def"]
release = true

[[fault]]
name = "handoff_label_removed"
build = "python3 scripts/damage_view.py gds-label build/aldan_scp_compact/handoff/aldan_scp_compact.gds build/aldan_scp_compact/handoff/aldan_scp_compact.gds"
command = "make handoff-check-layout CONFIGURATION=aldan_scp_compact"
says = "no label dac_fclk on met3"
needs = ["build/aldan_scp_compact/handoff/aldan_scp_compact.gds", "build/aldan_scp_compact/layout/final.def"]
release = true

[[fault]]
name = "handoff_arc_changed"
build = "python3 scripts/damage_view.py liberty-arc build/aldan_scp_compact/handoff/aldan_scp_compact_ss_100C_1v60.lib build/aldan_scp_compact/handoff/aldan_scp_compact_ss_100C_1v60.lib"
command = "make handoff-check-model CONFIGURATION=aldan_scp_compact"
says = "setup of rev_sync to core_clk (rise)"
release = true
