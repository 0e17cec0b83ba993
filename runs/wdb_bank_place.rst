First placement of the bank
===========================

The first full-size bank (ENTRIES = 24) went from synthesis through a global
route trial in about 27 s with ``make wdb_bank-all wdb_bank-abstract``. The
die came out of the floorplan script at 115.2 × 82.9 um from the placed cell
area at 60%, against the plan's first figure of 115 × 92 um.

============================  ==================
item                          result
============================  ==================
synthesized cells             20,788 (5,814 flops, 100 clock gates)
placed cells                  23,781 and 956 taps
utilization after placement   63%
SLVT cells                    788 (3.3%)
setup at placement (SS)       +81.4 ps, TNS 0
hold at placement             +27.6 ps (ideal clocks)
setup on global routes        +39.1 ps, TNS 0
global-route overflow         2 gcells on M5
============================  ==================

The worst flow paths start at scan_en and end at the flops' SE pins. With
scan_en held at 0 the worst functional endpoint is ``u_drain.rd_throttle``
(+88.3 ps), followed by the one-cycle entry state loop
(``g_entry[6].u_entry.state[0]``, +90.5 ps) and the SRAM read path into
``drn_poison`` (+109 ps).

Both overflowing gcells lie in the channel west of data SRAM 5, about 1 um
above its south edge. The channel mouths carry more nets than the plan's
estimate of about 90 (lines from ``6_mouths.txt``)::

  macro                                    edge  M3_nets M3_tracks M5_nets M5_tracks
  u_store.g_data\[5\].u_sram.u_macro       north     82    123     60     92
  u_store.g_data\[5\].u_sram.u_macro       south     98    123     70     92

The overflow moved between 2 and 22 gcells with small netlist changes, so
the channel at SRAM 5 stays the place to watch at detailed routing. Fewer M5
straps over the SRAMs and LVT port buffers brought it down. Timing rests on
the SRAM's typical-only Liberty, so these figures are estimates, and the clock
is ideal until the tree is built.
