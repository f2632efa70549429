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

# power grid
PDN_STRAP_PITCH := 56

# placement
PLACE_DENSITY := 0.55

# pictures
PLACEMENT_PICTURE := runs/placement.png
LAYOUT_PICTURE    := runs/layout.png
