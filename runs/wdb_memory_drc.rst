M4.W.3 on the SRAM supply bars
==============================

Every fakeregfile_64x64 has 37 supply bars on M4, 8.168 um long and 0.096 um
high, across its whole width. Both grids drop M5 straps on them, and pdngen
puts a V4 array at every crossing. Sign-off takes the SRAM as a black box. At
the top it draws the top's own ten RwD FIFO memories from their LEF pins, but
the 72 SRAMs inside the banks come with the bank's GDS, which holds an empty
cell for each, so their bars are not drawn there.

The last whole run of the top failed DRC on 977 markers of M4.W.3, and the
pending row called them the command's reading of the LEF abstract. The markers
say otherwise. They are the project's own via enclosures, and a fix in the grid
scripts removes them.

Where the markers lie
---------------------

The deck marks a vertical M4 edge of 0.048, 0.096, 0.144 um and so on when the
opposite edge is nearer than 0.481 um. A drawn bar never trips it, because its
ends are 8.168 um apart. Every one of the 977 markers (``wdb_top`` whole run,
``drc/violations.txt``) is such an edge, 0.096 um long, and every one lies on an
SRAM inside a bank (22 of the 72; windows reached 26 of them). None lies
on the top's own memories, although each of the ten had windows over it (stock
markers such as V4.M5.AUX.2 sit inside all ten outlines).

One SRAM of each kind, in die coordinates (um):

==================  ======================================  ========================================
                    top: ``u_rwd_fifo.g_macro[5]``          bank: ``u_bank4``, ``g_data[7]``
==================  ======================================  ========================================
placed at           (509.544, 2.16) N                       (613.404, 74.52) N
LEF bar             VDD (509.640, 9.120)-(517.808, 9.216)   VSS (613.500, 100.680)-(621.668, 100.776)
grid via            ``VIA45_1_8_58_58`` at (516.028,        ``via4_5_216_96_2_1_250_58`` at
                    9.168), top grid                        (617.440, 100.728), bank grid
via's M4            (515.776, 9.120)-(516.280, 9.216)       (617.332, 100.680)-(617.548, 100.776)
bar drawn           yes, from the LEF pin                   no, empty cell in the bank's GDS
M4.W.3 markers      none (window over it judged)            (617.332, 100.680)-(617.332, 100.776)
                                                            and (617.548, 100.680)-(617.548,
                                                            100.776)
==================  ======================================  ========================================

Both grids made the via's M4 exactly as tall as the bar. Where the bar is drawn
the two merge and nothing is marked. Inside a bank at the top, the 0.216 x 0.096
um enclosure stands alone, and its two side edges are the markers. No marker
lay on a signal pin or off a bar.

Fix
---

``flow/bar_vias.tcl`` runs after pdngen in both grid scripts. It replaces each
via whose M4 enclosure is an even multiple of the minimum width tall by one
whose M4 is 0.072 um, three widths, flush with the bar's upper edge, with one
row of the via's cut columns in its middle. Two rows of cuts need at least
0.082 um, which is no multiple of the minimum width and would leave the
enclosure off the 0.024 um M4 grid, so the via keeps one row. The enclosure now meets
the rule by itself and stays inside the bar.

In the bank that halves the V4 cuts on each SRAM (1,170 vias of one 0.216 x
0.024 um cut instead of two). At the top the memory vias keep their single row
of eight cuts.

===============================  ======================  ===============================
bank                             before (``bank_ir_1``)  after (``bank_ir_bars``)
===============================  ======================  ===============================
IR drop VDD                      0.28% (1.93 mV)         0.28% (1.93 mV)
IR drop VSS                      0.27% (1.89 mV)         0.28% (1.99 mV), at SRAM 0
router violations, rules check   0, 0                    0, 0
setup, hold (flow, slow, fast)   +37.0 ps, not kept      +37.0, +9.6 ps
===============================  ======================  ===============================

Windows of the bank
-------------------

The bank's DRC draws 36 of its 108 windows. The earlier whole run did judge the
SRAM row after all: stock markers (V5.M6.AUX.2) lie inside SRAMs 0, 1, 3, 4 and
6 there. Two more draws on the new layout reached the rest:

=====================================  ====================  ============
run                                    SRAMs under a window  M4.W.3
=====================================  ====================  ============
``wdb_bank`` (whole run, old vias)     0, 1, 3, 4, 6         0
``drc_seed1`` (``--seed 1``)           2, 4, 5, 8            0
``drc_seed2`` (``--seed 2``)           4, 5, 6, 7, 8         0
=====================================  ====================  ============

Both draws passed DRC. SRAMs 0, 1 and 3 were judged with the old vias only; a
third draw was stopped to keep the thread count while the top ran.

Top confirmation
----------------

The first confirmation ran on a trial top (v5) that also carried a change of
the top's own grid, with M6 straps across the channels of the RwD FIFO row.
``signoff run signoff/wdb_top.toml --only drc --out build/signoff/drc_top_bars
-j 4`` ran once there, in 79 minutes::

  PASS  drc          3 of 3 items passed, 4720 s
        note: nothing fails under the pending row wdb_top:drc:rule/M4.W.3 in signoff 1.6d:
        remove the row if its fault is mended

The deck drew 425 of 2,121 windows, over 26 of the banks' SRAMs and all ten of
the top's (again shown by stock markers inside their outlines).

======================================  ===================  ===================
top, ``--only drc``                     v4 (whole run)       v5 (``drc_top_bars``)
======================================  ===================  ===================
M4.W.3 markers                          977                  0
markers of other judged rules           0                    0
stock markers, not judged               327,843              333,367
======================================  ===================  ===================

On v5 the top's drop read 1.74% on VDD and 1.43% on VSS (``ir_try1``), but its
flow setup slack fell from +26.7 to +16.1 ps, and setup, port skew and the
other items were not judged there. That top grid is not part of this layout.

The bar vias as first drawn were off their origin, and sign-off's LVS at the
bank then missed their 1,170 cuts in the GDS. They are now drawn about their
cut row (``bank_lvs1`` passes), and the layout of this pass carries only the
bank's bar vias. Its whole sign-off from a clean checkout judges DRC again
(``runs/wdb_signoff_clean.rst``). No marker of the rule is left, so the 'tool:'
row and its stand-in check are gone.

What was not checked
--------------------

Both window draws are samples: 425 of 2,121 windows at the top and 36 of 108
in the bank. SRAMs 0, 1 and 3 of the bank were judged with the old vias only.
