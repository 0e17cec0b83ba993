Flow timing correlated with sign-off
====================================

Release 1.1 closed the top with a 50 ps setup margin in its ECO, because the flow read the merge
links 35 to 39 ps faster than sign-off at SS. The difference had been put down to slow edges at the
far end of the links, but no setting of the flow's delay calculation closed it. This record times
the same layout four ways, finds the difference in extraction, and moves the flow onto the
extraction that sign-off runs.

Four ways on the release layout
-------------------------------

``make timing-gap-four`` times the functional mode of a routed top in the layout tool's timer and
in the open timer (``sta``), each once with the flow's SPEF and once with the SPEF that sign-off
extracted from the same layout (its ``parasitics`` folder). Each session loads one corner, the
same libraries, the same SDC and its derates (``scripts/gap_timing.tcl``), and the gap table of
``make timing-gap`` is taken for every column. On the release layout (clean build ``clean_3``,
``build/gap/four_release/four_way.txt``), worst slack per class in ps:

=========  =========  ==========  ==========  ==========  ==========  ========
class      check      tool, flow  tool, s-o   sta, flow   sta, s-o    sign-off
=========  =========  ==========  ==========  ==========  ==========  ========
write bus  setup SS   171.2       188.1       171.4       188.5       188.5
forward    setup SS   49.1        14.0        49.3        14.1        14.1
result     setup SS   57.3        18.0        57.4        18.2        18.2
drain      setup SS   49.0        13.2        48.9        13.1        13.1
release    setup SS   50.1        11.8        50.2        12.1        12.1
forward    hold FF    38.5        28.2        36.2        28.1        28.1
drain      hold FF    43.2        36.5        43.2        36.5        36.5
=========  =========  ==========  ==========  ==========  ==========  ========

("tool" is the layout tool's timer, "s-o" sign-off's SPEF.) The figures move with the SPEF and
not with the timer: with the same SPEF the two timers agree within 0.4 ps on every chain class for setup (2.3 ps on the forward class for hold),
and the open timer on sign-off's SPEF gives sign-off's own figures to 0.1 ps. So the delay
calculation was never the cause, and neither were the slow edges, which follow from the wires.

Extraction
----------

Both SPEFs come from the same rules file and the same cut resistances (V1 to V8 read 17.2 to
6.3 ohm in the flow's database, as sign-off sets them), but from two extractors. The flow
extracted in the layout tool, whose own extractor builds its network differently (1.87 million
pieces of metal and 2.29 million couplings, against 0.92 million resistors and 1.40 million
couplings from the open extractor that sign-off runs on the DEF). Over the 88,122 nets the flow
put 435 pF of capacitance against sign-off's 408 pF, with 251 pF to ground against 184 pF and
184 pF of coupling against 224 pF, and 1% less resistance. The totals point the wrong way for
the chains, so the difference lies in where the capacitance sits along the long resistive links,
which the layout tool's network placed nearer their drivers.

Fix
---

The flow now extracts as sign-off does. ``flow/extract.tcl`` reads the routed DEF with the kit's
LEFs in the open tool, sets the cut resistances, selects the one process corner of the rules and
extracts (about a minute at the top). The ECO reads that SPEF of ``8_route`` to judge setup and
hold, the final stage writes ``final.spef`` with it, and the final timing
(``flow/final_timing.tcl``) and every view read it.

Gap after the fix
-----------------

The first top built this way (``top_c1``), against ``signoff run --only slack``
(``c1_slack``), with ``make timing-gap`` (``build/gap/c1_slack.txt``), in ps:

=========  =========  ==========  ==========  ========  =========  ==========  ==========  ========
class      endpoints  flow SS     sign-off    gap       endpoints  flow FF     sign-off    gap
           (setup)                                      (hold)
=========  =========  ==========  ==========  ========  =========  ==========  ==========  ========
write bus  4968       180.3       180.7       -0.4      4968       53.7        53.7        -0.0
forward    578        43.8        49.4        -5.6      514        26.6        26.5        0.1
result     12         171.4       171.7       -0.2      12         37.8        37.8        -0.0
drain      653        58.9        58.9        -0.0      641        36.9        36.9        -0.0
release    9          83.0        83.0        -0.1      9          44.7        44.7        -0.0
other      14334      57.2        53.0        4.2       14369      9.0         9.0         -0.0
=========  =========  ==========  ==========  ========  =========  ==========  ==========  ========

The chains now agree within 0.4 ps, or read pessimistic in the flow. The forward class reads
5.6 ps worse in the flow, on a tag path that the flow's session, with both corners loaded and
scan_en live, times through another launch; we left it, since it errs on the safe side. The
other class reads 4.2 ps better in the flow, on a link-port path whose budget counts from the
mean register arrival, which the two sessions take from slightly different trees of reference.
The bank's gap in the same run (``c1_bank_slack``) is 0.1 ps for setup (flow 50.35, sign-off
50.45 ps) and 0.1 ps for hold (8.13 against 8.06 ps).

On the next layout, with the hold changes of the run record on hold buffers (``top_c2``, sign-off
``c2_slack``), every chain class read within 0.4 ps at both corners and both checks, and the
other class 10.7 ps worse in the flow than at sign-off for setup at SS (43.7 against 54.4 ps)
and 0.1 ps for hold. Hold at FF was +1.10 ps in the flow and +1.10 ps at sign-off.

With the chains stitched by clock branch as well (``top_c3``, sign-off ``c3_slack``), the chain
classes read within 0.6 ps again, and the other class 7.7 ps better in the flow (48.3 against
40.6 ps, on host_rd_valid into ``u_host_input.read_main``). That class is bound by an input's
budget, which counts from the register at the mean clock arrival; the flow's session, with both
corners loaded, takes that register's arrival from its own pick, so the figure follows the pick
and not the wires. Hold at FF read +3.05 ps in the flow and +3.01 ps at sign-off.

Margins
-------

A margin is the worst gap over the classes at the binding corner plus the 3 ps allowance, as
before.

=======  ===========================  =============================================
level    setup                        hold
=======  ===========================  =============================================
top      7.7 + 3 = 11 ps (was 50)     0.1 + 3 = 3 ps (was 10)
bank     0.1 + 3 = 3 ps (was 0)       0.1 + 3 = 3 ps, plus 5 ps that flat timing
                                      reads worse inside a bank: 8 ps (unchanged)
=======  ===========================  =============================================

Views that read the flow's SPEF
-------------------------------

Every view from the final stage read the layout tool's extraction: the bank's timing models, which
the top's flow and sign-off read, and the hand-off Liberty and SPEF of both levels. The flat-timing
check reads sign-off's SPEFs and was not affected. We wrote the bank's models again from the
release layout with the new extraction and compared them with the release's, arc by arc (ps,
new minus old, over all pins):

=====================  ===============  ===============
arc                    SS               FF
=====================  ===============  ===============
clock to output        -7.9 to +1.0     -3.7 to +2.5
setup                  -3.8 to +3.0     -2.7 to +1.5
hold                   -3.0 to +2.9     -1.2 to +2.3
minimum period         -9.4             -2.4
clock tree path        -1.3 to +1.2     -0.7 to +1.4
=====================  ===============  ===============

The old models read the bank's outputs up to 3.7 ps late at FF, so the top's hold on the return
chains was up to 3.7 ps optimistic in the flow and in sign-off alike; that is part of the few ps
by which flat timing read hold worse than the top with the models. Every view is now written from
the new extraction, and doc/integration.rst says what changed for an integrator.
