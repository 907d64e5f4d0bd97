# Placement times the clock as ideal: the partition's own tree is built at the next stage, and the clock pins
# of the SRAMs will then be taken off it and hung on the register tree 30 to 50 ps early, which gives most of
# the SRAM input hold without rows of delay cells.
set_wire_rc -clock -layer M5
