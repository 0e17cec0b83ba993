Top: gap between the flow's timing and sign-off's
==================================================

The top's long data nets are the broadcast trunks and the links of the merge chains, built with
BUFx12f repeaters by ``flow/top/bus_trunks.tcl``. On v4 the flow closed setup at +26.7 ps and
sign-off read -2.0 ps on the same layout. The flow's setup margin of 25 ps was meant to cover that
difference, and it came up short by a few ps. This record measures the gap by path class, traces
it to the slow edges at the far end of the links, and tries a slew limit on those nets.

Measuring the gap
-----------------

``make timing-gap`` runs ``scripts/timing_gap.py`` on a flow folder (``GAP_FLOW``, by default
``build/wdb_top``) and a sign-off output folder (``GAP_SIGNOFF``). It reads every endpoint's worst
path from the flow's ``final_ends_{setup,hold}_{slow,fast}.txt``, which the final stage now writes,
and from the slack rows of sign-off's ``timing/func/{SS,FF}/sta.tsv``. Each endpoint is put in a
class by its start and end point, the first rule that matches:

============  =====================================  ==================
class         rule                                   example
============  =====================================  ==================
write bus     ends at ``u_bank*/wr_*``               ``u_bank7/wr_data[430]``
forward       starts at ``u_bank*/fwd_*``            into ``u_forward_out``
result        starts at ``u_bank*/res_*``            into ``u_hold_table``
drain         starts at ``u_bank*/drn_*``            into ``u_rwd_fifo``
release       starts at ``u_bank*/rel_*``            into ``u_hold_table``
other         every other endpoint
============  =====================================  ==================

Only endpoints that both timers report are compared. The flow's timing session leaves scan_en
live, so its hold report has about 5,400 scan-enable endpoints that sign-off's functional mode does
not time. The gap is the flow's worst slack of a class minus sign-off's, so a positive gap means the
flow is optimistic. The script fails on a missing report and on a line that it cannot read, and
``make timing-gap-test`` shows it failing on ``tests/cases/timing_gap_bad`` (a path line cut off,
and a sign-off folder that does not exist).

Cause
-----

The paths of the two reports were set side by side stage by stage (the flow's with
``report_checks -through`` each pin of sign-off's worst paths). Sign-off's extra time sits almost
entirely in the gates at the far end of the 125 um links, whose input edges the flow put at 75 to
93 ps on v4. The wire and the gate behind it came 5 to 17 ps slower at sign-off, for example on the
worst drain path::

  stage (flow input slew)                      flow      sign-off
  u_merge_south1/_0621_ AO21x1 (78.1 ps)       69.0 ps   74.5 ps
  u_merge_south2/_0621_ AO21x2 (78.7 ps)       70.4 ps   87.0 ps
  u_merge_south3/_0623_ AO21x1 (74.9 ps)       67.8 ps   80.4 ps
  _43668_ OR2x2 (32.1 ps)                      44.2 ps   47.4 ps

Gates behind edges of 30 to 37 ps agreed within 3 ps, and those behind 41 to 44 ps differed by 3 to
8 ps. Cells behind fast edges, the link drivers and hold buffers among them, agreed within about
3 ps. So we hold the far ends of the trunk and link nets to 35 ps (``TOP_DATA_SLEW``).

Holding the slew
----------------

A first try (``top_slew_0``) kept v4's repeaters on 50 and 65 um spans and let the ECO mend every
net still over the limit on extracted wires, by a stronger driver or a repeater halfway. Repair had
sized most repeaters down to BUFx6f, so 18,803 of the nets were still over 35 ps at the ECO. The
ECO changed 31,000 cells, the detailed router ended with 6,022 violations, and extraction in the
final stage stopped on 1,967 shorts. The mending was taken out, and the ECO now only lists the nets
over the limit in ``9_eco_slew.txt``.

On that routed layout a BUFx12f held 35 ps over 40 to 50 um (29 ps median, 36 ps for nine nets in
ten), and over 60 to 70 um only about 40 ps. ``top_slew_1`` therefore places a repeater every
45 um on trunks and links alike, which gives each merge link three, and keeps the repeaters from
repair as well as their nets. It had 14,391 trunk and 24,971 link repeaters (6,823 and 11,607 on
v4), and 6,276 of its 39,362 long nets were still over 35 ps at the ECO, the worst at 106 ps.

Results
-------

Worst setup slack at the slow corner (sign-off SS) and worst hold slack at the fast corner
(sign-off FF), functional mode, in ps. v4 is compared with its whole sign-off run, ``top_slew_1``
with ``signoff run signoff/wdb_top.toml --only slack --out build/signoff/slack_slew1``. The flow's
figures for v4 come from the final stage's reports run on v4's ``final.odb`` and ``final.spef``
(worst slack +26.71 and +10.26 ps, as in its ``final_wns.txt`` and ``final_whs.txt``).

==========  =======  ========  =====  =======  ========  =====  =======  ========  =====  =======  ========  =====
class       v4 setup                  v4 hold                   slew_1 setup              slew_1 hold
----------  ------------------------  ------------------------  ------------------------  ------------------------
\           flow     sign-off  gap    flow     sign-off  gap    flow     sign-off  gap    flow     sign-off  gap
==========  =======  ========  =====  =======  ========  =====  =======  ========  =====  =======  ========  =====
write bus   150.2    169.3     -19.2  73.9     72.5      1.4    103.2    120.8     -17.6  66.7     66.1      0.6
forward     27.0     3.1       23.8   33.5     32.2      1.3    -39.5    -46.1     6.5    12.2     11.8      0.4
result      107.8    129.0     -21.2  62.5     61.0      1.5    41.6     37.0      4.7    54.0     53.0      1.0
drain       26.7     -2.0      28.7   17.6     15.1      2.5    -15.9    -22.5     6.6    9.4      5.1       4.3
release     90.5     83.0      7.5    48.5     45.2      3.3    1.4      3.0       -1.6   56.9     50.4      6.5
other       34.8     20.8      13.9   10.3     9.7       0.5    9.9      4.4       5.5    10.8     9.8       1.0
==========  =======  ========  =====  =======  ========  =====  =======  ========  =====  =======  ========  =====

The limit did what it was meant to: the gap on the forward and drain chains fell from 24 to 29 ps
to under 7 ps, and no class is more than 7 ps optimistic at SS. The worst of "other" on v4 was the
input port ``host_rd_valid`` into ``u_host_input``, which we have not traced.

It cost more than it saved. Each merge link now takes three BUFx12f and a fast gate, about 130 ps
at sign-off, where v4's single BUFx16f, the slow wire and the slow gate took 105 to 115 ps::

  u_merge_north1/remap65086/Y (OR2x6)   0.8139
  link__23797__0/Y (BUFx12f)            0.8376
  link__23797__1/Y (BUFx12f)            0.8744
  link__23797__2/Y (BUFx12f)            0.9061
  u_merge_north2/remap68971/Y (OR2x6)   0.9454

With repair kept off the repeaters, the flow closed at -39.5 ps (TNS -1,293 ps) against +26.7 ps,
and sign-off read -46.1 ps on 104 endpoints against -2.0 ps on one. Cell area rose from 91,463 to
96,281 um2. At sign-off the result and release classes lost 80 to 90 ps of setup slack, the
forward class 49 ps and the drain class 20 ps.

Margins
-------

A margin is the worst gap over the classes at the binding corner plus an allowance of 3 ps, for
the spread that we saw between paths of one class and between layouts.

=======  ==================  ==================  =========  ============================
check    v4 (no limit)       top_slew_1          now        proposed with the slew limit
=======  ==================  ==================  =========  ============================
setup    28.7 + 3 = 32 ps    6.6 + 3 = 10 ps     25 ps      10 ps
hold     3.3 + 3 = 7 ps      4.3 + 3 = 8 ps      10 ps      10 ps
=======  ==================  ==================  =========  ============================

Without the limit the setup margin would have to be 32 ps, which is why v4 missed by 2.0 ps under
25. With the limit 10 ps is enough, but the limit as built loses about 45 ps on the chains, so it
is not worth it in this form. The hold margin stays at 10 ps, which also covers flat timing's few
ps inside the banks.

Run times on 4 threads: ``top_slew_0`` took 22.6 minutes from the repair at global route to its
failure, most of it the ECO; ``top_slew_1`` took 5.7 minutes to the GDS, and its sign-off slack
run 6.3 minutes.

Open points
-----------

* Spans of 45 um hold the limit but slow the chains. Untried: repeaters kept at BUFx16f on 60 um
  spans (two to a merge link), a limit of 40 ps, or letting repair size the repeaters up but not
  down. A register stage in the chains (design review row P1) removes the question.
* 6,276 long nets stay over 35 ps on ``top_slew_1``, mostly trunk stretches with bank pins near
  their far end. The report of them at the ECO stayed in that run's branch of the flow.
* Nets with one load 45 to 60 um away get no link repeaters (``TOP_LINK_MIN`` is 60 um).
* The whole sign-off run was not repeated on ``top_slew_1``: only the slack item ran.

After the return change
-----------------------

The slew limit was not taken into the flow. The returns now leave the banks at zero without their
valid and the merge stages are a plain OR (Aktobe-WDB plan, Returns without valid masking), and the
clock delays are gone. On that layout (flow run ``top_r2``, sign-off ``--only slack`` in
``build/signoff/r2_slack``) ``make timing-gap`` gives at SS:

==========  =========  ==========  ==========  =======
class       endpoints  flow (ps)   sign-off    gap
==========  =========  ==========  ==========  =======
write bus   4968       186.1       191.8       -5.6
forward     575        90.2        61.2        29.0
result      12         149.0       128.3       20.8
drain       646        35.7        37.9        -2.2
release     9          46.9        40.6        6.3
other       14344      46.3        53.8        -7.5
==========  =========  ==========  ==========  =======

The gap on the chains is the same 20 to 30 ps as on v4 (the worst drain path, from
``u_bank0/drn_line[41]``, reads 60.8 ps in the flow and 37.9 ps at sign-off), so the slow edges at
the far ends of the links are still there. But with the masking gone every cross-strip class has
at least 37.9 ps of sign-off setup slack, so the flow keeps its 25 ps setup and 10 ps hold margins.
At FF the gap is under 5 ps in every class for setup and hold. The slew limit stays an open point
for a layout that needs the last 25 ps.

On the layout with the grid of the next pass (run record "Top drop inside the aim, and the ECO
margin that it cost") the gap on the chains grew to 35 to 39 ps at SS, and the ECO's hold buffers
on the shared end of two chains took sign-off to -9.0 ps. The top's ECO now repairs to a 50 ps
setup margin, which its hold repair keeps, and sign-off reads at least 12.1 ps on every class.
