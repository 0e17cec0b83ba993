Top: timing at global route, clock tree and routing
===================================================

The top was synthesized again with the Req FIFO fix and taken through a new
stage after placement, ``flow/top/groute_repair.tcl``, which repairs timing on
global routes before the tree. The first runs used the placed bank's abstract.
The last one used the routed bank's LEF and Liberty and went on through the
tree, routing, the ECO stage and the final stage. Every figure is at the slow
corner and rests on the bank's timing model and the SRAMs' typical-only view,
so it is an estimate.

Global route
------------

The trial of the first placement missed by 401 ps on the forward chain. Its
worst path spent half of its wire on M2 and M3, and the small repeaters that
placement had strung along it cost 1.6 ps/um. We put the planned fixes into
one stage: the placement repeaters come out, every net whose pins span over
60 um is held to M4-M7, placement estimates take M4 and M5 values, the long
nets get repeaters of BUFx6f and up every 120 um, and setup is repaired on the
global routes. SLVT is barred in every layout stage of the top (``FLOW_DONT_USE``
in ``flow/top.mk``), and the stage fails if SLVT passes 25% of the cells.

The first such run went wrong in the repair. Electrical repair on global routes
took every net over a bank for one that needs sharper edges and added some
50,000 buffers, and legalizing the repair's cells moved them up to 153 um, so
the next incremental route overflowed and slack fell past -1 ns. We stopped it.
The stage now sizes the repeaters with a setup repair on the M4/M5 estimates
before any route exists, and repairs only setup on the routes.

That run (run 3 below) ended at -203.5 ps. The timer splits each failing path
into gates, repeaters and wire, and gives what the best wires would take
(times in ps, distance in um, count of repeaters):

===============================  ======  =====  =========  =====  =========  =========  ========
register                         slack   gates  repeaters  wire   best wire  count      distance
===============================  ======  =====  =========  =====  =========  =========  ========
``u_forward_out.host_fwd_data``  -203.5  171.7  421.7      355.8  186.1      13         514.5
``u_hold_table.state[14]``       -179.5  358.5  252.2      325.5  145.9      10         404.5
``u_rwd_fifo.capture_be``        -136.0  189.8  459.8      241.7  187.5      14         517.8
===============================  ======  =====  =========  =====  =========  =========  ========

The guides showed why the wire costs twice its best figure. All of a merge
stage's gates sat in the first rows of its 5.4 um fence, so each chain ran
along a strip a few um high over the bank edge, where the bank's pins also
land. In the first run's congestion report about 10,000 horizontal and 8,300
vertical marks lie between y = 130 and 150 um, and in run 3 each repeater's
net climbed 20 um out of that strip and back (about 40 um of M5 and M7 on a
50 um hop). We deepened the fences and moved each merge gate to a row that
follows the rank of its bank pin, the same in every bank, so that each bit
keeps one height from stage to stage. With 21.6 um fences in both bands (run 4) the forward chain improved to
-100 ps, but the south fences closed the band over the FIFO memories and the
router asked 388% near (493.6, 53.6). The south fences are now 10.8 um deep.

Run 5 took the routed bank's views and ended at -271.2 ps on global routes,
with 14 to 33 repeaters on each failing path. The chains still miss by far
more than 50 ps, so we stopped changing the stage. What remains is a matter of
the repeaters' count, not of the distance: on every failing chain the best
wire comes to 140 to 215 ps, and the gates and repeaters take 650 to 900.

==========================  =======  =======  =======  =======  ========
figure (slow corner)        trial    run 1    run 3    run 4    run 5
==========================  =======  =======  =======  =======  ========
bank model                  placed   placed   placed   placed   routed
merge fences (um)           5.4      5.4      5.4      21.6     21.6/10.8
WNS before repair (ps)      -401     -577     -318     -203     -252
WNS after repair (ps)       none     -1066    -203.5   -264.8   -271.2
TNS after repair (ns)       -170     stopped  -88.1    -30.1    -39.3
SLVT share                  46%      0%       0%       0%       0%
==========================  =======  =======  =======  =======  ========

Tree, routing and final
-----------------------

The tree stage built 407 buffers on clk (5,359 sinks, latency 273 to 499 ps,
the banks' pins early by their own insertion delay) and 90 on lclk (1,064
sinks, 2.4 ps of skew). The FIFO memories' clock pins hang on the register
tree.

The shared routing script ran electrical repair on the global routes again,
and setup fell to -1,045 ps. The top has its own ``flow/top/route.tcl``,
without that repair and with large repeaters only. Held to M4-M7, the long
nets then left the detailed router 481,954 violations (254,845 shorts, 206,312
of them on M6), mostly in the merge fences, and it stopped after its first
pass. With every layer open again the same database routed with no violation
in 91 s. The layer range therefore serves only the estimates of the repair at
global route.

=================================  ================  =================
figure                             global route      final, extracted
=================================  ================  =================
setup WNS, scan_en live (ps)       -227.5            -167.4
setup WNS, functional mode (ps)                      -167.4
setup TNS, functional mode (ns)                      -12.4
hold WNS (ps)                      +5.4              +5.3
router violations                                    0
repair buffers                                       51,159
=================================  ================  =================

The functional figures come from ``flow/top/func_timing.tcl``, which holds
scan_en at 0 as sign-off does. With scan_en live, its paths into the lclk
flops take the clock crossing's bound and fill the top of the flow's reports.

Sign-off
--------

``signoff run signoff/wdb_top.toml`` ran on the final layout with every check
but those of the bench (design, bench, coverage, mutants, gatesim), the
project checks (frozen, rebuilt, goals, faults, record) and drc, which ran on
its own afterwards. Placement, macros, grid, routing, lvs, equiv, rtl,
crossings, structure, electrical, parasitics, corners, constrained and
exceptions passed. These failed::

  FAIL  slack   setup/func/SS: -0.17511 ns, u_steering.wr_data[14]$_DFF_P_/QN to u_bank0/wr_data[14];
                298 of 19256 endpoints miss, by 8.895 ns in all
                hold/func/FF: -0.002646 ns, u_bank3/drn_data[489] to u_rwd_fifo.capture_data[489]$_DFF_P_/D
  FAIL  clocks  port_skew/func/SS/clk: 0.050531 ns (at most 0.0476), 2 of 1969 port registers over
  FAIL  ir      drop/VDD: 3.9106 % (at most 2), 27.4 mV at u_rwd_fifo.g_macro[7].u_sram.u_macro
                drop/VSS: 3.2656 % (at most 2), 22.9 mV at u_rwd_fifo.g_macro[3].u_sram.u_macro
  FAIL  sdc     no [[timing.port]] for the scan ports, and none in shift mode
  FAIL  levels  wdb_bank: no run of its own has judged this GDS

drc ran alone afterwards on 425 of the die's 2,121 windows in 82 minutes and
failed on three items: 144 V7.M7.EN.1 markers along y = 198.86 um, where the
top grid's M7 straps end on their V7 cuts under the north edge, two
V5.M5.EN.1 markers inside the merged banks, and the bank cell in the GDS,
which no longer matches the bank's current library. 292,943 markers lie in
rules that stock blocks break too.

The crossings were listed from the check's own drafts, with the Gray pointers
and the reset handshake as synchronizers and the Req and completion FIFO words
as qualified data. Port entries for the host and link ports and the chains in
shift mode were added after the run, and a second run of the sdc check passed
them. The scan ports still fail in functional mode, where the SDC gives them
0 ns of outside delay and the check wants a budget above 0. The power figure
is 137.5 mW on the workload.

Open points
-----------

* The write bus, the forward chain, the hold table's result paths and the RwD
  capture miss by up to 167 ps after extraction (the write bus into
  ``u_bank0``, 33 repeaters on 490 um). What is left is a register stage in
  the chains, which changes the plan's pipeline.
* The shared stages read the same bank Liberty for every corner, so hold at
  the fast corner is judged in the flow on the bank's slow model. Sign-off
  reads the bank's fast view.
* The repair at global route is not stable from one incremental route to the
  next (run 5 went from -174 to -363 and back to -271), and the last figure is
  what the tree starts from.
* The static drop is 3.9% on VDD and 3.3% on VSS at the row of RwD FIFO
  memories, against the top's 2.0% share. It gathers at the memories' own
  supply pins (27 mV there, about 10 mV in the cells around them). The grid
  over that row was not changed in this run.
* The manufacturability check finds 48 clock-layer exceptions on the routed
  top: 10 are the port wires of clk and lclk next to their M3 pins, which the
  check accepts only beside cell pins, and 38 lie on five inner clock nets that
  the router jogged onto M3 to M5.
* The top's Liberty views are written from the functional SDC, whose driving
  cells on the inputs are counted into every arc.
