# Cells mirrored about their vertical axis by the ECO, by their names in the synthesized netlist, so the list
# holds for one netlist only. The ECO reads this file and no earlier stage does.
set ::eco(mirrored_cells) {}
