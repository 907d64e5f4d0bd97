Run L01: equivalence of the placed partition and top
=====================================================

The placed partition netlist (``build/sre_part/3_place.v``, placed at 11:41 from the synthesis of RTL 233a381)
was proven equal to the partition RTL with ``make lec-part``. The proof compared 299 outputs and 450 input pins
of the six SRAMs, over 8,743 registers in the reference and 8,728 in the netlist, and dropped the 1,937 tap
cells. It took 14 s. The netlist after the clock tree and global route (``5_grt.v``) passed in 13 s with the
same figures, so the clock buffers and the repair on the routes changed no function. The detailed route of
12:07 (``6_route.v``) passed in 12 s, with 167,307 fill cells dropped besides the taps.

The top's placed netlist (``build/sre_top/3_place.v``, placed at 11:41 from RTL 0ea08c5) was proven equal to
the top RTL with the eight partitions as black boxes, in 38 s. That proof compared 1,575 outputs and 2,216
black-box input pins over 14,852 and 14,842 registers. The top's detailed route of 12:34 (``6_route.v``)
passed in 45 s with 1,639,711 tap and fill instances dropped.

Bad input
---------

To see the check fail, one gate of the placed partition was changed in a copy. The AND2 ``_52017_`` lies six
cells behind u_fifo.out_data_q[5], which drives sp_out_data[5], and was made an OR2 with the same pins:

::

  sed 's/^\( *\)AND2x2_ASAP7_75t_L _52017_ /\1OR2x2_ASAP7_75t_L _52017_ /' build/sre_part/3_place.v \
    > build/lec/bad/sre_part_mutant.v
  make lec-part LEC_PART_WORK=build/lec/bad LEC_PART_NETLIST=build/lec/bad/sre_part_mutant.v

The proof found a difference at sp_out_valid after ten cycles and the target failed with exit 2 (73 s). The
tool's own lines from these runs are kept in ``tools/lec_01_partition.txt``.

=========================================  ==========  =============  ==========
Netlist                                    Result      Wall time      make exit
=========================================  ==========  =============  ==========
sre_part, placed                           equal       14 s           0
sre_part, global route                     equal       13 s           0
sre_part, detailed route and fill          equal       12 s           0
sre_part, placed, one AND2 made an OR2     not equal   73 s           2
sre_top, placed                            equal       38 s           0
sre_top, detailed route and fill           equal       45 s           0
sre_top, placed at 11:17, RTL of 11:25     no answer   about 18 min   2
=========================================  ==========  =============  ==========

Stale netlist
-------------

A first top run compared a netlist synthesized at 11:15 with the RTL as it stood at 11:25. The top RTL had
changed in between (bec6d33 rebuilt the next values of the merger's buffer mirrors from registers). The proof
ended without an answer after about 18 minutes and failed the target. Whether that pair differed at the outputs
was not determined. A stale netlist is therefore an expensive failure, not a quick one, and ``lec-top`` must
follow ``place-top`` on the same RTL.

Not checked
-----------

The scan outputs, scan_en high, the black boxes' contents and the clock crossings at the top were not compared,
as described in the equivalence reference (section Not compared). The bad-input run was made on the partition
only.
