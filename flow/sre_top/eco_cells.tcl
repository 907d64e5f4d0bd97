# Cells of one layout that the ECO changes by name, so the lists hold for one netlist and its tree only. The ECO
# reads this file and no earlier stage does.

# mirrored about their vertical axis
set ::eco(mirrored_cells) {}

# Delay buffers taken out ahead of clock taps, by tap. The lane finish registers stand on the north and south
# taps, and the sign-off's port skew reads them from the port registers' mean against 33.3 ps. One buffer of such
# a chain is about 20 ps at SS and 15 ps at FF. On the routes of run T28 the north_2 tap came out 10 ps after the
# top's mean at SS and 26 ps after it at FF, and north_1 17 ps before it at SS, so only north_2 has a cut.
set ::eco(tap_delay_cuts) {clock_tap_north_2 1}
