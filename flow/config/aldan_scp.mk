# aldan_scp on the outline fixed at RTL freeze

BUILD_DIR := build

# outline: 46% utilization at 2:1, core in um
CORE_UTILIZATION := 46
FIXED_CORE       := 2916.40 1457.92

# macro channels: trims to the notch line, and the coefficient SRAM midway
# between the trims and the east edge
MACRO_GAP   := 100
COEF_SLOT   := centre
# the notch line's write port faces the north edge
LINE_ORIENT := MX
CHANNEL_BLOCKAGES :=
MIDDLE_BAND := 540

# clock trees: on release 1.5's placement the builder hung its one western
# branch, 700 um out, on the trunk's top buffer, which then drove 0.183 pF and
# took 0.464 ns at ss before every eastern sink. Fed beside the top buffer, the
# branch keeps its time and the latest register came 0.15 ns earlier by the
# tree stage's estimate (3.870 to 3.721 ns).
CLOCK_TRUNK_SIDE := parallel
# With the twins beside their drivers, the parents of two of them read 0.231 ns
# at tt at their loads once routed, where the forecast had put them just under
# the default 0.30 ns at ss.
CLOCK_TWIN_SLEW := 0.28

# power grid
PDN_STRAP_PITCH := 56

# placement
PLACE_DENSITY := 0.55

# pictures
PLACEMENT_PICTURE := runs/placement.png
LAYOUT_PICTURE    := runs/layout.png
