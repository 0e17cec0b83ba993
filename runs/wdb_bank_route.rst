First routed bank
=================

The bank went from its placed database to GDS and views in about a minute with
``make wdb_bank-final-rules wdb_bank-gds wdb_bank-views`` (8 threads). The
clock tree, routing, ECO and final stages ran at the slow and fast corners,
and the views at the slow, typical and fast corners, one a session. Two whole
sign-off runs followed, the second with ``--record``.

SRAM clocks
-----------

The first tree hung each SRAM clock pin on a buffer fed from the nearest leaf
net. The SRAMs were then clocked about 20 ps after the write-data flops at the
fast corner, since those flops sit behind the write clock gate, whose branch is
the shortest of the tree. With the macro's 50 ps hold time, the write data
missed hold badly and repair ran out of buffers::

  u_store.g_data[3].u_sram.u_macro/wdata_in[56]  188.98  149.46  -39.52 (VIOLATED)
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 4930 buffers

The SRAM inputs had 528 to 663 ps of setup to spare and the read path into the
drain register only 67 ps, so we moved the SRAM clocks ahead of the flops
rather than delaying their data. Each SRAM clock buffer is now tried on the
leaf net and on every net above it, and it stays where the SRAM pin comes
nearest 70 ps before the flops' mean arrival (203 ps at the slow corner). The
SRAMs landed at 128 to 170 ps. No SRAM input missed hold before repair, and
the read path gained the lead. The 3,435 hold buffers that remain are on scan
paths between flops of different gated branches.

Clock jogs
----------

The rules check on the first routed database found three inner clock nets with
short M4 jogs, each stepping an M5 trunk over by one track away from any pin::

  exception: clock_layer clknet_0_clk M4 (58608 21312) (58728 21336)

Holding those nets to M5-M6 by the router's own setting left one such jog, and
routing that net again, first, cleared it. Both steps now run from router hooks
in ``tools/``. Routing the nets again without the setting made it worse (seven
exceptions), because incremental global routing then put the trunk on M4.

Hold margin
-----------

The first whole sign-off run read 2.9 ps of hold at the fast corner, the same as
the flow. Flat timing at the top reads hold inside a block a few ps worse, so
the ECO now repairs hold up to a margin of 8 ps. That round added 533 buffers
and resized 56 cells, and routed clean.

Results
-------

====================================  =============  =============
item                                  first routed   after ECO
====================================  =============  =============
setup, slow corner (sign-off)         +56.2 ps       +56.1 ps
hold, fast corner (sign-off)          +2.9 ps        +10.0 ps
rules check exceptions                0              0
router violations                     0              0
placed cells (no fill)                28,363         28,896
utilization                           67.0%          67.5%
clock latency, mean                   187 ps         187 ps
clock skew                            50 ps          50 ps
clock-pin slew, typical               37.7 ps        37.7 ps
port skew                             28.6 ps        28.6 ps
SLVT cells                            360 (1.3%)     360 (1.2%)
====================================  =============  =============

The tree has 396 buffers, a latency of 181 to 198 ps and 17 ps of skew by the
tree builder. Global routing left 9 gcell edges over the 25% adjusted
capacity, all with free tracks, and detailed routing ended with no violation.
The views give a minimum period of 878 ps (slow), 629 ps (typical) and 546 ps
(fast). Timing that touches the SRAMs rests on their typical-only Liberty and
is an estimate.

What failed or went unchecked
-----------------------------

Sign-off passed 24 checks, including slack, clocks, electrical, routing, drc,
lvs, equiv and rtl. Three fail for one cause outside the layout. The bank bench
requires ``scan_out`` to be 0 at every edge, which holds for the RTL, whose
scan outputs are tied low, but not for the routed netlist, where the chains
drive them::

  FAIL  gatesim  fail final/test=random,seed=1: ... ERROR edge 2 (1904): scan_out is 1111, expected 0

The power workload stops on the same check, so power and IR drop have no
figure yet. All three stand in ``signoff/pending``. The drc deck ran on 36 of
the die's 108 windows.
