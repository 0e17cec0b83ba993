Top: closing setup across the strip, hold, power grid and clock layers
======================================================================

The clean build of the top on the signed-off bank missed sign-off setup by
43.2 ps (79 endpoints, the write bus into ``u_bank7`` first) and hold at the
fast corner by 7.4 ps, with IR drop, DRC, port skew and the rules check also
open. This record covers the runs that closed them. Flow figures come from
``final_setup_slow.txt`` and ``final_hold_fast.txt`` of each run, sign-off
figures from ``signoff run --only slack`` on the same layout. Each step is in
the commits that carry its name.

Write bus and return chains
---------------------------

The failing write-bus bit ``wr_line[21]`` took 715 ps from its register to
``u_bank7``. Its buffer tree, built by electrical repair, left the north band,
ran west through the south band and came back up through the channels, about
800 um of wire and twenty small repeaters for 440 um of distance::

    u_steering.wr_line[21] (438, 184) -> (503, 78) -> (537, 41) -> (613, 41)
      -> (624, 113) -> (628, 96) -> (653, 159) -> ... -> u_bank7 (882, 136)

``flow/top/bus_trunks.tcl`` now builds the repeaters of such nets itself, in
the stage that repairs at global route. Each net from a cell of the top to
four or more bank pins (695 nets) gets a straight trunk from its driver to
the west and to the east, one BUFx12f every 100 um on a lane of its own in
the band beyond the merge fences (6,823 repeaters on v4). Each net with one
load more than 60 um away (10,240 nets on v4, mostly the links of the forward
and drain chains) gets repeaters on the line from driver to load (11,607 on
v4). The nets are then kept from
further buffering, so repair only sizes these cells.

=====================================  ==========  ============
figure at the repair after global       before      trunks and
route (slow corner, ps)                             links
=====================================  ==========  ============
worst slack                             -278.1      -9.7
total negative slack                    -36,062     -1,105
=====================================  ==========  ============

Two defects showed on the way and are fixed. The tree builder started clk
with a pair of inverters, and the SRAM clock pins, which the tree stage hangs
on leaf nets found through buffers alone, stayed on the root (780 ps); the
search now passes inverters and keeps the root's polarity. The repeaters'
output nets first had the repeaters' own names, and sign-off's reader took
the nodes of those nets for pins of the cells (``STA-1652 pin ... not
found``), so it timed them without wire. The nets now carry an ``_out``
suffix.

What remained after that were the paths from the valid outputs of the end
banks through the whole merge chain into the forward stage, the hold table
and the RwD capture registers. The registers that these paths end at launch
paths with 75 ps and more to spare, and the paths into the end banks had
130 ps. ``flow/top/clock_delays.tcl`` therefore clocks the forward stage's
and the capture's clock gates and the hold table's registers about 40 ps late
(two BUFx4 on a leaf, 40 to 60 ps), and gives ``u_bank0`` and ``u_bank7``
clock drivers fed from the net above their leaf. That gave little: the nets
higher up lie far from the end banks: on v4 they came 8.8 and 13.5 ps early
(on v3, 5.2 ps early and 3.2 ps late). On v4 the two gates came 50.8 and
51.2 ps late. Port skew stays inside its limit.

Sign-off's timer read the long band wires up to 9% slower than the flow's
(``link__25324__1``: 60.0 ps against 55.5 ps), about 20 ps on a whole chain.
The extracted parasitics of both agree within 1% in resistance and
capacitance, and the layout tool has no choice of delay calculator, so the
top repairs setup 25 ps past zero after the tree (``CTS_SETUP_MARGIN``,
``ROUTE_SETUP_MARGIN``, ``ECO_SETUP_MARGIN``) and hold 10 ps past zero.

Hold at the fast corner came from the flow itself. Every timing stage read
the bank's slow Liberty view at both corners, so the bank's fast
clock-to-output was first seen at sign-off. ``flow/corners.tcl`` now reads
``FLOW_MACRO_LIBS_SLOW``, ``_FAST`` and ``_TYPICAL`` where a level sets them.

=====  ==========================================  ==========  ========================  ==========
run    change                                      flow WNS    sign-off setup            sign-off
                                                   (ps)        (ps, endpoints)           hold (ps)
=====  ==========================================  ==========  ========================  ==========
clean  committed flow, clean build                 -34.3       -43.2, 79                 -7.4 (FF)
try3   trunks and links, views per corner          -18.5       -38.8, 202                +5.5
try4   late capture clocks (40 ps)                 -7.2        -27.6, 132                pass
try5   setup margin 25 ps                          -0.9        -23.1, 69                 -3.5 (FF)
try6   hold margin 10 ps, end banks early          +10.0       -9.8, 9                   +8.4
v1     clock pins and power grid below             -2.2        not run
v3     one repeater on each merge link (130 um)    +25.2       -17.4, 20                 pass
v4     bank at 5% derate, scan_en setup left out   +26.7       -2.0, 1                   +9.7
=====  ==========================================  ==========  ========================  ==========

The worst endpoint of try6 was an input port path, ``host_rd_valid`` into
``u_host_input.read_main[22]``, which carried five hold buffers. A trial with
60 ps on the forward stage's gate (three BUFx4, 77 ps) ended at -17.8 ps in
the flow: the paths into the drain arbiter then failed instead. In v1 the
links of the merge chains carried two repeaters each (100 um spacing) and the
forward chain set the worst slack. With one repeater on each 125 um link the
flow closed at +25.2 ps, but sign-off read that layout 42 ps slower: the
gates at the far end of each link see the slow edge of 125 um of wire, and
sign-off timed each of them 5 to 15 ps slower than the flow
(``remap50841``: 78.3 ps against 63.3 ps). A trial with the repeater in the
middle of each link instead ended at -51.3 ps at sign-off (326 endpoints)
and was dropped.

Two constraint matters closed most of what was left. The top's SDC gave the
bank's timing view the 10% derate meant for a block with a single view, from
the time when the bank's abstract had only its slow view; it has a view for
each corner now and takes the cells' 5%. The flat run on v3 (``make
flat-timing``, the banks' own netlists and parasitics at their instances)
read setup at +6.2 ps where the hierarchical run read -17.4 ps, and the
difference is that derate on the bank's 371 ps clock-to-output. Second, the
layout flow leaves scan_en live for hold repair on the shift paths, and its
setup paths into the lclk registers' enables (-71.8 ps in the flow) had
stalled the setup repair; no sign-off mode times them, so the flow now makes
them false for setup. v4 is the layout that went to the whole sign-off run.

The miss that is left, 2.0 ps on one endpoint, lies on the drain chain from
``u_bank0/drn_valid`` into ``u_rwd_fifo.capture_data[487]``. The flow closes
it at +26.7 ps. An ECO stage on the routed top with a margin against
sign-off's slower reading of slow edges, or a register stage in each half of
the chains (design review row P1), would close it.

Clock pins and clock layers
---------------------------

The rules check found 21 clock-layer exceptions on the clean build. Five were
the clk port's wire climbing from its M3 pin to M5 at the north edge, which
the check allows only at cell pins. clk now enters on an M7 pin, on the middle
one of the three free tracks between two reserved ones, the only track where
the tree's double-spaced wire fits (``flow/top/pins.tcl``). lclk, whose pin
stays on M3 because an M7 pin spoiled its timing in a trial, gets a BUFx12f
right at the pin after the tree's repairs. The other sixteen lay on three
inner clock nets that the router stepped down to M5 with an M4 jog where no
middle track was free; re-routing with the same rule met the same wall. The
jog hook now routes such nets at plain spacing, in up to three rounds. On v4
it cleared five jogged nets in one round (18 on v3) and the check found no
exception.

Power grid
----------

The static drop at the RwD FIFO memories was 3.91% on VDD and 3.27% on VSS
against 2.0%. Traced from ``g_macro[7]`` back to its bump, 11.8 mV fell on
the M9 strap next to the feed point, 4.9 on M8, 5.8 on a 1.8 um run of a
single-track M7 strap and the rest at the memory's pins. The memories draw
8.2 mW each. ``flow/top/pdn.tcl`` now has M8 straps of 0.96 um on a 3 um
pitch, each net's strap 0.75 um from the feed rows, M9 straps of 2 um on the
same centres (the feed points do not move), and over each memory wide M5
straps on either side of its centre line with M6 straps under the M8 straps of
their own net, so that each V6 array stands under a V7 array. The 0.96 um M8
strap also gives the M7 strap ends their V7 enclosure at both die edges
(V7.M7.EN.1, 169 markers on the clean build).

==============================  ============================  ============================
figure                          clean build                   new grid
==============================  ============================  ============================
drop VDD                        3.91%, at ``g_macro[7]``      1.94%, at a cell near the row
drop VSS                        3.27%, at ``g_macro[3]``      1.88%
==============================  ============================  ============================

Whole sign-off run
------------------

``signoff run signoff/wdb_top.toml --record`` ran with every check on v3 and
again on v4. On v3 setup failed by 17.4 ps on 20 endpoints and DRC on the
SRAM abstracts (below); hold (+11.7 ps), port skew (36.7 ps), the static drop
(1.67% VDD, 1.87% VSS) and every other check passed. The v3 run read the
pending list as it stood at its start and so also failed on rows that its own
results had emptied; those rows are gone. On v4, as read there::

  OPEN  slack   setup/func/SS: -0.002029 ns, u_bank0/drn_valid to u_rwd_fifo.capture_data[487]$_DFF_P_/D;
                1 of 19256 endpoints miss
  FAIL  clocks  port_skew/func/SS/clk: 0.052278 ns (at most 0.0476), u_rwd_fifo.capture_data[59]$_DFF_P_/CLK
                at 0.5511, mean 0.4988; 2 of 1969 port registers over
  FAIL  ir      drop/VSS: 2.171 % (at most 2), 15.2 mV at cts_macro_clock_6 (474.066, 28.08)
  OPEN  drc     rule/M4.W.3: 977 markers, all on the SRAM abstracts (tool row)
  figures: power_mw=791.11 (eight banks at 82.08 mW each) setup_slack_ns=-0.002029 hold_slack_ns=0.009718
           ir_drop_pct=2.171 placed_cells=82709

Every other check passed, levels included.

So v4 closed setup to one endpoint but lost the margins that v3 had on port
skew and on the drop at VSS. The capture registers' gate took its whole
51.2 ps from one BUFx4, and the tree's mean arrival came out earlier; the
worst drop sits at a clock driver above the memory row. Both rest on margins
of a few ps or tenths of a point, and moved with the layout.

All M4.W.3 markers lie on the M4 supply bars of the 82 SRAMs, which the
command draws from the kit's LEF since the SRAM has no layout (``make
drc-macro-markers``). The bank's GDS had been streamed again with a new date
since its own run, which the v3 run's levels item showed; the bank's whole run
on its current GDS then gave SIGNOFF PASS with the same figures.

``runs/wdb_top_routed.png`` is ``build/wdb_top/routed.png`` of v4 cut to 128
colours, and ``runs/wdb_top_small.png`` the same scaled to 900 pixels, both
with ImageMagick's ``convert``.

Open points
-----------

* Setup, 2.0 ps on one endpoint: an ECO stage on the routed top with a margin
  against sign-off's slower reading of slow edges, or the register stage of
  row P1.
* Port skew, 52.3 ps: the capture registers' delay in smaller steps, nearer
  40 ps.
* The drop at VSS, 2.17%: the worst points are cells in the channels between
  the memories and above their row, fed through 7 um of a band M5 strap. An M6
  strap across those channels or more feed points would give margin.
* The DRC items on the SRAM abstracts stay open as a tool matter. The bank's
  own run drew 36 of its 108 windows and no SRAM bar, so another draw would
  mark the same bars in the bank.
* The lead given to the end banks' clocks came to 8.8 and 13.5 ps on v4 but
  5.2 and -3.2 ps on v3; it is small and not dependable as built.
