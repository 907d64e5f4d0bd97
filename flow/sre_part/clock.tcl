# Clock wires are estimated on M5, where the tree will run, instead of the platform's figure of 51 ohm/um.
set_wire_rc -clock -layer M5
