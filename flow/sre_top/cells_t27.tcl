# The cell lists of layout T27, which ran from the layout settings at commit bc26549. No stage reads this file,
# and the names hold only for that netlist and its clock tree.

# On the netlist of run T25 the router left a short on M6 between the nets into the B pin of the OR2x2 _047293_
# and the A2 pin of the OA211x2 _047991_ through three calls, and with the two nets taken up it could not reach
# those pins again; mirrored, they routed (commit f1531b0). None was needed on T27's netlist.
set ::route(mirrored_cells) {}

# On run T26's routes the sign-off's drc found two markers of V0.M1.AUX.3, each at the first pin of an OR2x2 laid
# in orientation MX, the rule that the mirror of the OR2x4 _066368_ had cleared on run T18's (commit b2f0bd1).
set ::eco(mirrored_cells) {remap50026 remap50651}

# The lane finish registers of lanes 1 and 2 stood on the north taps 1 and 2, whose trees came out 30 to 40 ps
# later than the other port registers' after routing, and the sign-off's port skew read finish_q[1] at 39.7 ps (TT)
# and 43.8 ps (FF) from the port registers' mean against 33.3 ps (run T20). Two cuts ahead of north_1 left its
# registers 33.8 ps before the port registers' mean at SS (run T21), so it had one.
set ::eco(tap_delay_cuts) {clock_tap_north_1 1 clock_tap_north_2 1}
