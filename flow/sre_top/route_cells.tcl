# Cells mirrored about their vertical axis before the detailed route, by their names in the synthesized netlist,
# so the list holds for one netlist only. The route reads this file and no earlier stage does.
set ::route(mirrored_cells) {}
