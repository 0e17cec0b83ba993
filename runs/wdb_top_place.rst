First placement of the top
==========================

The top was synthesized against the placed bank's abstract and taken
through placement and a global route trial. Synthesis gave 25,902 cells with
6,415 registers. The floorplan script made the strip 1003.1 × 200.6 um (5.0 to
1), with 10.1 um channels, a 64.8 um north band and a 52.9 um south band.

==========================  =====================  =====================
item                        placement              global route trial
==========================  =====================  =====================
clk WNS                     +70 ps                 -401 ps
clk TNS                     0                      -170 ns (1,495 ends)
lclk WNS                    -28 ps                 -26 ps
hold (ideal clocks)         +8.9 ps
placed cells (no taps)      58,478                 (29,402 repair buffers)
SLVT share                  46%
overflow                                           86 gcells, none at a cut
==========================  =====================  =====================

At placement the lclk miss ran from link_req_ready (450 ps input delay)
through the Req FIFO's pointer adder, an 8:1 word mux and a pointer compare
into the enables of its output flops, about 14 gate levels. We changed the
RTL so that both candidate words and both compares are ready before the port
arrives, and link_req_ready only selects.

On global routes the clk miss is the forward return from ``u_bank0``
through ``u_merge_north0`` to ``u_merge_north3`` into ``u_forward_out`` at the
middle: about 450 um at 1.6 ps/um on small repeaters, partly on M2 and M3. The
hold table's result paths and the write bus to the far banks fail the same
way. No repair ran after global routing in this trial. On M6 a well-repeated
run of that length takes about 250 to 300 ps at SS, so the next run takes the
long east-west nets to M4 and M6 with large repeaters and repairs on
global-route parasitics, with SLVT barred from repair (46% is far over the 25%
cap).

The band cuts are well inside their track supply (R11). From ``cuts.txt``,
the busiest cut is beside the middle of the north band::

  cut       band   layer   tracks   demand     use
  501.54    north  M4        1350      675   50.0%
  501.54    north  M6         952      444   46.6%
  626.82    north  M4        1350      680   50.4%

The south band stays under 30% on M4 and M6. All timing rests on the bank's
placed slow-corner model and on the SRAMs' typical-only views, so it is an
estimate.
