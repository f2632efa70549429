# Miter of the elastic buffer in original/ against the one in changed/, both clocks free

read_slang original/aldan_pkg.sv original/sync_cell.sv original/gate_cell.sv original/clock_gate.sv original/elastic_buffer.sv \
  --top elastic_buffer
hierarchy -top elastic_buffer
proc
flatten
rename elastic_buffer original
design -stash original

read_slang changed/aldan_pkg.sv changed/sync_cell.sv changed/gate_cell.sv changed/clock_gate.sv changed/elastic_buffer.sv \
  --top elastic_buffer
hierarchy -top elastic_buffer
proc
flatten
rename elastic_buffer changed
design -stash changed

design -copy-from original -as original original
design -copy-from changed -as changed changed
miter -equiv -flatten original changed miter
hierarchy -top miter

# Each clock and reset becomes an input sampled on one global step, so the lane and core
# edges may come in any order, also together, and the resets act at once. The entries
# are written on eight gated clocks, so they become registers only after that.
memory -nomap
clk2fflogic
memory_map -formal
opt_clean

# registers start at zero in both copies
setundef -zero -init
opt -fast
simplemap
aigmap
stat
write_aiger -zinit miter.aig
