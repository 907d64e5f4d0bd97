Partition run 04: the floorplan check on bad input
==================================================

The floorplan check was run on two bad copies of the placed DEF of run 03, to see it fail.

The first copy has the west FIFO SRAM (u_fifo.u_ram_lo.u_ram) moved from (2.160, 5.940) um in orientation FN
to (30.000, 5.940) um in orientation N, into the logic:

::

  sed 's/- u_fifo.u_ram_lo.u_ram fakeram_256x64 + FIXED ( 2160 5940 ) FN ;/- u_fifo.u_ram_lo.u_ram
       fakeram_256x64 + FIXED ( 30000 5940 ) N ;/' build/sre_part/3_place.def > moved_macro.def

  miss: u_fifo.u_ram_lo.u_ram is N, its pins must face the logic (FN)
  miss: u_fifo.u_ram_lo.u_ram is not flush with the west core edge
  miss: 4115 cells in SRAM keep-outs, such as ['TAP_TAPCELL_ROW_100_2_1063', ...]
  2342 passed, 3 failed
  exit 1

The second copy is the first 300,000 bytes of the same DEF, which ends inside the components:

::

  check_floorplan: cannot check build/flowpart/cut.def: section COMPONENTS missing
  FAIL
  exit 1

A third copy has rb_rdata[0] moved to the south edge and the first scan input of chain 2 cut from its flop:

::

  chains: [1160, 1160, 0, 1160, 1159, 1159] flops
  miss: rb_rdata[0] on the south edge
  miss: chain 2 does not run from scan_in[2] to scan_out[2]
  miss: chain lengths [1160, 1160, 0, 1160, 1159, 1159] differ
  miss: 1160 scan flops in no chain
  2341 passed, 4 failed
  exit 1

The unchanged DEF passes (2,345 items, exit 0). A missing file fails in the same way as the cut one.
