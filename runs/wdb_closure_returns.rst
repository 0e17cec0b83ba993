Closure after the return change
===============================

The v4 top missed sign-off on setup (-2.0 ps on one endpoint), port skew (52.3 ps against
47.6 ps) and VSS drop (2.17% against 2.0%), with 977 DRC markers of rule M4.W.3 listed as a tool
matter. This pass fixed each at its cause. Flow runs are rows ``bank_r1`` to ``top_r3`` of
``runs.csv``; sign-off runs are named by their output folder.

Returns without valid masking
-----------------------------

The worst v4 path ran from ``u_bank0/drn_valid`` into ``u_rwd_fifo.capture_data[487]``. Each merge
stage ANDed every field of a bank's return with that bank's valid, so the valid fanned out to about
640 gates before the data could move, and the merged valid then drove the RwD capture gate's
enable. The banks now drive their return fields at zero without their valid, from flops at the
pins, and the merge stages are a plain OR (Aktobe-WDB plan, Returns without valid masking). The
RwD capture gate opens on the drain arbiter's ``in_flight[2]`` and the host_fwd gate
``FWD_LAT + 1`` edges after any bank read, so the merged valids drive a flop and a few gates. The
clock delays on three gates and the leads of the end banks went with them.

Both benches pass on the new RTL. On scratch copies, the top bench failed with the RwD capture
enabled one cycle early (RwD of an unwritten line, ``directed.1``) and with the host_fwd register
enabled one cycle early (host_fwd data 00 against the written bytes, ``directed.1``,
``random_wide.1``, ``random_narrow.2``).

The bank gained about 600 return flops. Sized from 60% utilization it grew to 87.75 um and broke
the outline goal (10,107 um² against 9,548 um², bank sign-off run of 11:14). The floorplan now
keeps the outline frozen with the RTL, 115.182 x 82.89 um: 63.5% at the floorplan and 72% routed.

==============================  ======================  =========================
figure                          v4                      after
==============================  ======================  =========================
bank setup, sign-off SS         +48.3 ps                +50.5 ps
bank hold, sign-off FF          +9.0 ps                 +7.8 ps
bank outline                    9,547.4 um²             9,547.4 um²
bank power, TT                  82.1 mW                 82.96 mW
top setup, flow SS              +26.7 ps                +35.7 ps
top setup, sign-off SS          -2.0 ps (1 endpoint)    +37.9 ps (``r2_slack``)
worst top path                  drn_valid into capture  drn_line[41] into capture_addr[44]
top hold, sign-off FF           +9.7 ps                 +9.6 ps (``r2_slack``)
clock delay cells at the top    4 chains, 2 leads       none
==============================  ======================  =========================

Every cross-strip class keeps at least 37.9 ps at sign-off, so the register stage of design review
row P1 was not needed. ``runs/wdb_top_gap.rst`` has the gap between the flow's timer and sign-off's
by path class, and why the slew limit tried there was not taken.

Memory vias and DRC
-------------------

The 977 M4.W.3 markers of v4 were not the SRAM abstracts. Each was an M4 enclosure of a V4 array
that the bank's grid put on an SRAM supply bar, as tall as the bar (0.096 um, an even multiple of
the minimum width). At the bank level the enclosure lies inside the drawn pin and is excused; the
bank's GDS has no SRAM layout, so at the top it stands alone. ``flow/bar_vias.tcl`` remakes those
vias with a 0.072 um enclosure and one row of cuts, inside the bar. Its first form drew the via off
its origin, and sign-off's LVS then missed the 1,170 cuts in the GDS (``gds/wires``); drawn about
the cut row it passes (``bank_lvs1``). The bank's drop stays at 0.26% VDD and 0.28% VSS. The
'tool:' row and its stand-in check are gone.

Static drop at the top
----------------------

The top's grid is unchanged. On the new layout (``r3_ir``) VDD reads 1.74% and VSS 1.87%,
both under the 2.0% share, where v4 read 2.17% on VSS. The target of 0.2 points inside the share
(1.8%) is met on VDD and missed on VSS by 0.07 points, at ``u_bank0`` (61.5, 96.9).

Own checks
----------

``make flat-timing`` failed on hold at input ports because the flat run counted port budgets from
the mean clock arrival over every register, the banks' 46,584 included, while sign-off's top run
sees only the top's own 5,351. The bank registers sit earlier (426.2 ps against 498.9 ps at SS), so
the flat reference was 65 ps early. The check now counts from the mean arrival at the port
registers, as Aktobe-WDB integration gives it, and passes at SS and FF in both modes on v4 (hold
+28.9 ps SS, +9.4 ps FF). ``make scan-shift`` now shifts all 36 chains from the top's ports on the
final netlists of both levels (52,927 flops) in the four-state simulator, in about 6 s, and its
failing case breaks one chain in the bank netlist and one in the top's. The GDS is streamed
without a time stamp, so an unchanged bank gives the same file (two streams of one DEF had the
same MD5).

What was not done
-----------------

* The top's grid was not strengthened, so VSS keeps 0.13 points to its limit, not 0.2.
* The surviving mutants 19, 25/90, 96 and 28/99 have no better test in this pass.
* No ECO stage was needed for the last violations, since none was left after routing; the flow's
  ECO stage repairs hold and setup on the routed database as before.
