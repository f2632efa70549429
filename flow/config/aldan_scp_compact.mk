# aldan_scp_compact: the same netlist on a smaller outline

BUILD_DIR := build/aldan_scp_compact

# outline: 60% utilization at 2:1. 1.970 mm2 of cells, taps and SRAMs (46.34% of
# the released core) over 0.60 gives 3.284 mm2; 471 rows by 5580 sites is
# 3.288 mm2, and with the 20 um margins the die is 2606.36 by 1319.20 um
# (3.438 mm2).
CORE_UTILIZATION := 60
FIXED_CORE       := 2566.80 1281.12

# macro channels: the 169 um left over the macro widths goes to the two gaps on
# either side of the notch line (64 um each) and the table's 40 um to the east
# edge. The coefficient SRAM sits under the notch line, and the band between
# them is 1281 - 2 x 416.5 - 2 x 40 = 368 um.
MACRO_GAP   := 64
COEF_SLOT   := line
# the notch line's write port faces the north edge
LINE_ORIENT := MX
# The notch write logic spilled over the trims and into the notch line's edge
# channel, and global routing overflowed in the gap between the trim block and
# the notch line (312 tracks). Blocking the two edge channels alone pushed the
# cells into the gap (GRT-0116, 209% at 1256, 428 um), so the gap beside both
# SRAMs is kept clear too.
CHANNEL_BLOCKAGES := line-edge coef-edge gap-north gap-south
MIDDLE_BAND := 360

# power grid
PDN_STRAP_PITCH := 56

# placement: at 0.65 the notch logic spilled out of the band over the trims, and
# its repair buffers overflowed global routing by 312 tracks in the gap between
# the trims and the notch line; at 0.55 the overflow was 4 tracks, at 0.50 107
PLACE_DENSITY := 0.55

# routing: with the RTL of release 1.5 the full route after timing repair ended
# with 2 tracks of met1 overflow at the north-west corner of lane 1's trim SRAM
# (793.5 to 800.4, 1090.2 to 1104.0 um), where the rows meet the macro's corner
# and two clock gate feeds sit by their tree buffer, though the first route had
# none. Rerouting only the repaired nets keeps the first route's solution.
ROUTE_REPAIR_INCREMENTAL := 1

# pictures
PLACEMENT_PICTURE := runs/aldan_scp_compact_placement.png
LAYOUT_PICTURE    := runs/aldan_scp_compact_layout.png

# clock trees: a register port group of 16 registers over 1018 um, hung by hand,
# drove four buffers 420 um apart from its gate, whose inputs read 0.548 ns at
# ss at sign-off against the 0.5 ns limit. Halving such groups from 200 um made
# them core_clk's latest sinks (3.85 ns), so groups spread over 500 um stay with
# the builder here (flow/backend.mk).
CLOCK_GATE_HAND_SPAN := 500

# clock trees: with the twins beside their drivers, and the feeds aimed at 75%
# of the pin limit, global route overflowed 8 tracks of met1 at the east end of
# the trims' central channel, where the repairs' buffers crowd; with the twins at
# their loads' middle it routed clean (flow/cts.tcl)
CLOCK_TWIN_PLACE := far
