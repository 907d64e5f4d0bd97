# The cell lists of layout T27, which ran from the layout settings at commit bc26549. No stage reads this file,
# and the names hold only for that netlist.

# On the netlist of run T25 the router left a short on M6 between the nets into the B pin of the OR2x2 _047293_
# and the A2 pin of the OA211x2 _047991_ through three calls, and with the two nets taken up it could not reach
# those pins again; mirrored, they routed (commit f1531b0). None was needed on T27's netlist.
set ::route(mirrored_cells) {}

# On run T26's routes the sign-off's drc found two markers of V0.M1.AUX.3, each at the first pin of an OR2x2 laid
# in orientation MX, the rule that the mirror of the OR2x4 _066368_ had cleared on run T18's (commit b2f0bd1).
set ::eco(mirrored_cells) {remap50026 remap50651}
