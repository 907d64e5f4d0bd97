# Cells of one layout that the ECO changes by name, so the lists hold for one netlist and its tree only. The ECO
# reads this file and no earlier stage does.

# Mirrored about their vertical axis. On run T30 the sign-off's drc found one marker of V0.M1.AUX.3 at the first
# pin of the OAI22x1 _057357_, laid in orientation MX, the rule that such mirrors cleared on runs T18 and T26.
set ::eco(mirrored_cells) {_057357_}

# Delay buffers taken out ahead of clock taps, by tap. The lane finish and clamp enable registers stand on the
# north and south taps, and the sign-off's port skew reads them from the port registers' mean against 33.3 ps.
# One buffer of such a chain is about 20 ps at SS and 15 ps at FF. On the routes of run T28 the north_2 tap came
# out 10 ps after the top's mean at SS and 26 ps after it at FF, and north_1 17 ps before it at SS, so north_2 has
# a cut. In the sign-off of run T30 u_iso7.open_q[3] on south_3 stood 35.2 ps after the port registers' mean at FF,
# and the earliest register of south_3 stood about 8 ps before the top's mean at SS in the flow, so south_3 has
# one too.
set ::eco(tap_delay_cuts) {clock_tap_north_2 1 clock_tap_south_3 1}
