include = ["signoff/aldan_scp_eco1.limits.toml", "signoff/aldan_scp_common.toml"]
design = "eco/design.json"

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
