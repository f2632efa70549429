# Aldan-SCP with functional ECO 1: the block specification's limits, unchanged
kind = "block"
kit = "sky130hd"

# Ceiling on synthesized cells, twice the planned 37,000
cells = 74000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

# Gray pointer crossings, register port and resets
[timing]
max_delay_ns = 10.0

# Clocks by mode
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

# Scan capture pulses at the shift rate, with functional paths live
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# West edge lanes, against each lane clock at its pin
[[timing.port]]
name = ["lane_data*", "lane_valid*", "lane_marker*"]
modes = ["func"]
input_ns = [0.5, 5.0]
against = "pin"

# East edge DAC bus, against the forwarded dac_fclk
[[timing.port]]
name = ["dac_data"]
modes = ["func", "shift", "capture"]
output_ns = [-1.0, 5.0]
against = "pin"

# Revolution sync on core_clk; no minimum is given, so hold is taken from 0 ns
[[timing.port]]
name = ["rev_sync"]
modes = ["func"]
input_ns = [0.0, 6.0]

# Boundary drive and load of every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Each SRAM counted at 5 mW for static IR drop
[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0, sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0 }

# Signals on met1 to met4, grid on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Two DAC samples every core cycle, sustained
[[goal]]
figure = "bench_dac_samples_per_cycle"
min = 2.0

# Lane to DAC latency at minimum trim, identical over resets and lane phases
[[goal]]
figure = "bench_max_latency_cycles"
max = 24

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

[[goal]]
figure = "latency_run_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline fixed at RTL freeze: 2955.96 by 1496.00 um, from 46% utilization at 2:1
[[goal]]
figure = "die_area_um2"
min = 4422000
max = 4422200
