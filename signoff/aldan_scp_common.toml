# What every configuration of aldan_scp shares: modes, port budgets, SRAM pin
# limits, scan, crossings, coverage and the power goal

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Test modes keep the functional inputs' budgets on core_clk, and the scan ports
# get those of the plan's timing budgets.
[[timing.port]]
name = ["lane_data*", "lane_valid*", "lane_marker*"]
modes = ["shift", "capture"]
input_ns = [0.5, 5.0]

[[timing.port]]
name = ["rev_sync"]
modes = ["shift", "capture"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["shift", "capture"]
input_ns = [1.0, 12.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift", "capture"]
output_ns = [-1.0, 12.0]

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["*.u_ram/addr0", "*.u_ram/addr1", "*.u_ram/wmask0"]
reason = "the SRAM view's 0.04 ns transition limit (10-90%) is met at ss by no buffer and by no inverter that a kit cell can drive, except into the bare pin: into the pin and the longest routed stub (11.2 fF) a buf_12 gives 0.066 ns and the strongest pair, a bufinv_16 into a clkinv_16, 0.044 ns (run r07). A clkinv_8 fed by a bufinv_16 drives each pin, the pins are held to the SDC's limit, and our own script judges them at tt against the view's limit"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a chain passes from one clock tree to another"

# crossings into core_clk and the lane clocks
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_regs.u_request_sync.first_stage"]
reason = "four-phase request from the host, which has no clock"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
to = ["u_regs.command_write", "u_regs.command_address", "u_regs.command_data"]
reason = "the host holds the command while reg_req is high, and it is taken only once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_elastic.write_gray", "u_lane*.u_elastic.read_gray"]
reason = "Gray write and read pointers of the elastic buffers"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_elastic.arm", "u_lane*.u_elastic.ack"]
reason = "alignment handshake between the core side and each lane"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_elastic.overflow_toggle"]
reason = "a write-side overflow flips this bit, and the core side flags the change"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_elastic.range_toggle"]
reason = "a turn start that finds the lane aligned with its fill in range flips this bit, and the write side ends a held overflow or underflow on the change"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_elastic.entry"]
to = ["u_lane*.u_elastic.read_pair", "u_lane*.u_elastic.read_marker"]
reason = "elastic-buffer words, read only after the lane's acknowledgement has passed its synchronizer, two lane cycles after the write"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_prbs.error_gray"]
stages = 3
reason = "PRBS error count in Gray code, one bit a synchronizer of three stages (u_sync, then prbs_gray_core). The checker's clear moves several bits at once, so the core side takes the count only from the rise of the echoed enable until its own enable falls, which is before the lane side clears, and a lane reset's clear, which is one stage shorter, reaches prbs_errors no later than the count it caused"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_prbs.locked", "u_regs.prbs_enable"]
reason = "PRBS lock flag to the core side, and the PRBS enable, which the host changes only with the lane disabled, to the lane side"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_prbs_enable_sync.q"]
to = ["u_lane*.u_prbs_echo_sync.first_stage"]
reason = "the lane side's PRBS enable echoed back to the core side, which takes the error count again only after this echo has risen"

# Resets are released through their synchronizers in functional mode. With
# test_mode set they bypass them, and the tester holds them still.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n*"]
modes = ["func"]
reason = "on the lane side asserted asynchronously and released through a reset synchronizer. On the core side it only enters u_lane*.u_core_clear_sync, whose output clears the lane's core-side registers synchronously, so the combiner and the register port see them change on core_clk edges alone"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n*"]
modes = ["shift", "capture"]
reason = "test_mode passes the port resets around their reset synchronizers, u_lane*.u_core_clear_sync samples the lane resets on core_clk like any scan flop, and they do not change while the chains shift"

# coverage
[[coverage.exclude]]
module = "tank_combiner"
text = ["end else if (total[half] < X_MIN) begin"]
reason = "each term is a 12-bit sample, at least -2048, or a negated one, at least -2047, so four terms never sum below -8192, which is X_MIN"

# Workload power after clock gating, at tt with the SRAMs' fixed 5 mW each
[[goal]]
figure = "power_mw"
max = 105.0
