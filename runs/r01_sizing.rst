================================
Run 01: first synthesis and size
================================

The first synthesis of the full RTL, with the planned eight equalizer taps, gave
35,960 cells (5,860 registers) at ss_100C_1v60. Placed on the 46% floorplan with
scan flops in, it came to 39,929 cells, well above the planned 37,000. The
equalizer is the largest unit, and each tap costs about 1,950 cells: two 16-bit
multipliers for the two samples of a pair, the tap register, and its share of
the adder tree and LMS update.

We placed both smaller sizes that the plan allows near the target and kept the
one that came nearest.

=========== ================= =============== =============== ==============
EQ_TAPS     Synthesized cells Registers       Placed cells    From 37,000
=========== ================= =============== =============== ==============
8           35,960            5,860           39,929          +2,929
7           33,727            5,728           37,998          +998
6           (not kept)        (not kept)      35,884          -1,116
=========== ================= =============== =============== ==============

Placed cells count neither taps nor fill. The 6-tap figure is from a scratch
placement of the same flow with only EQ_TAPS changed. EQ_TAPS is now 7, the
latency budget keeps its 5 equalizer cycles, and the model's cases were
generated again for 7 taps.
