Top run 07, port trials: memory-port register structures
========================================================

After run 07 the routed top still missed by 48.3 ps on the memory port's handshake inputs into the enables of
the merger's and splitter's clock gates. Before the flow change of run 08 closed these ends with the same RTL,
four RTL structures were tried on the top in controlled runs. Each ran the flow and constraints of 6a16f16 with
one frozen copy of the partition's views, from synthesis to global routing, at SS. The reference below is the
late clock arrival of the register from which the port budgets count. None of the structures was committed.

=========  ========================================  =======  ==========  ===============  =====================================
Run        RTL                                       Cells    Placed WNS  Routed (grt)     Worst memory-port end at grt
=========  ========================================  =======  ==========  ===============  =====================================
base       f723cdc top RTL (gated port registers)    42,342   -31.5       -39.8 / -1,382   mem_wr_ready to skid gate ENA -40.8
fix2b      hold select on out_data_q, plain          43,798   -22.1       -103.0 / -49,288 mem_wr_ready to out_data_q -105.9
           splitter stage
fix4       fix2b with decoded beat selects in flops  43,327   -28.6       -89.6 / -55,074  mem_wr_ready to out_data_q -88.0
gates      each port register behind eight gates     43,017   -77.2 (1)   -83.0 / -19,787  merger gate ENA -79.5
           of 32 bits
gates2     gates, port gates on a tree tap of their  43,017   -77.2 (1)   -43.8 / -2,618   skid gate ENA -40.2
           own
=========  ========================================  =======  ==========  ===============  =====================================

(1) The placed worst path of these runs is the clamp enable path, not a memory-port end.

With a hold select, mem_wr_ready reaches 256 data flops through a buffer tree. Placement kept the output register
100 to 150 um west of the memory pins (the splitter's port flops occupy the edge), so the path took 240 to 290
ps against about 200 ps left of the 333 ps budget. Moving the register to the pins after global placement
delayed its gated clock and broke mem_wr_data (-98 ps) instead.

Splitting the gates alone made the merger's enables worse, because every top gate hangs on one tree tap that is
balanced for the 128-flop gates, so a 32-flop port gate was still clocked about 130 ps ahead of its flops. A tap
of their own moved the gates 75 to 80 ps later, but the reference moved 47 ps later in the same run. The
reference moved by up to 70 ps between runs of the same flow, so single differences below that carry little.

Every candidate passed the twelve testbench runs with the same cycle counts (569, 2,340, 546, 552 and 740).
Coverage and mutants were not run on them. Run 08 closed the ends in the flow instead (LVT clock gates with a
shorter enable setup, and placement that sees the gates' lead over their registers), so the top RTL stays as
it is.
