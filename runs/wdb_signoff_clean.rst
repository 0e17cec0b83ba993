Sign-off from a clean checkout
==============================

``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`` ran in a fresh clone of commit
``cc8d8d6`` with an empty ``build/``. It rebuilt both levels from RTL to GDS and views, ran the
sign-off command's whole run at the bank and then at the top, the rules check of each level and
the project's own checks, in 59 minutes 40 seconds. ``runs/signoff.csv`` holds the figures that the
run recorded. The clean build's bank GDS and top DEF are byte-identical to those of the working
build that the earlier runs of this pass judged.

The steps::

  PASS wdb_bank-gds (63 s)
  PASS wdb_bank-views (8 s)
  PASS wdb_top-gds (257 s)
  PASS wdb_top-views (15 s)
  PASS signoff-whole-wdb_bank (405 s)
  PASS signoff-whole-wdb_top (2791 s)
  PASS rules-final-wdb_bank (1 s)
  PASS rules-final-wdb_top (1 s)
  PASS own-checks (39 s)
  ci: 9 passed, 0 failed

The verdicts::

  SIGNOFF PASS wdb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wdb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Some lines of the top's run::

  PASS  slack        36 of 36 items passed, 346 s
  PASS  clocks       16 of 16 items passed, 828 s
  PASS  mutants      2 of 2 items passed, 932 s
  PASS  lvs          7 of 7 items passed, 942 s
  PASS  ir           2 of 2 items passed, 1341 s
  PASS  drc          3 of 3 items passed, 2784 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s

The own checks were floorplan-test, floorplan-check, slvt-test, slvt-share, scan-shift,
scan-shift-test, reset-x, reset-x-test, flat-timing-test and flat-timing, all passing.

======================================  ===========================  ===========================
figure                                  v4 whole run (top_v4)        clean run
======================================  ===========================  ===========================
top verdict                             FAIL (4 items pending)       SIGNOFF PASS
bank verdict                            SIGNOFF PASS                 SIGNOFF PASS
top setup, func SS                      -2.0 ps (1 endpoint)         +37.9 ps
top hold, func FF                       +9.7 ps                      +9.6 ps
top port skew, clk                      52.3 ps (limit 47.6)         15.4 ps
top drop, worst rail                    2.17% VSS                    1.87% VSS
top DRC markers judged                  977 (M4.W.3)                 0
bank setup SS / hold FF                 +48.3 / +9.0 ps              +50.5 / +7.8 ps
bank drop                               0.28%                        0.28%
power, typical                          bank 82.1, top 791.1 mW      bank 82.96, top 793.0 mW
top outline                             201,222 um²                  201,222 um² (goal 201,222)
bank outline                            9,547.4 um²                  9,547.4 um² (goal 9,548)
placed cells, top and eight banks       313,877                      73,204 + 8 x 32,106 = 330,052
top mutants, control mutants            90%, 85%                     93.3%, 85%
top line coverage                       98.6%                        98.6%
======================================  ===========================  ===========================

Not covered by this run: the top bench's checks inside the design (the return rule at every bank's
pins, the clock gate checks that kill mutants 19, 25 and 90), which run in ``make bench-top`` since
the sign-off bench may not reach inside the design, and the survivor proofs of ``make
mutant-proofs``; both came after the run's commit, and ``make bench-top`` passed on them. The
VSS drop keeps 0.13 points to its share, short of the 0.2 points aimed for.

Sign-off's function items ran again on the release commit, after the testbench commits
(``signoff run signoff/wdb_top.toml --only design,bench,coverage,mutants -j 8 --out
build/signoff/rel_function``)::

  PASS  design       14 of 14 items passed, 34 s
  PASS  bench        16 of 16 items passed, 93 s
  PASS  coverage     3 of 3 items passed, 106 s
  PASS  mutants      2 of 2 items passed, 447 s

Lines 98.6%, branches 97.5%, mutants 90%, control mutants 85%. The survivors there are the same
kinds as on v4 (clock inverted at a tag gate, 'is_sent && requeue' stuck at 1, the host input's
write skid gate and 'order_count != 3'd0', and pick_found stuck at 1), since sign-off's bench
does not carry the checks inside the design that kill the first two in ``make bench-top``.

Clean run after the grid change (clean_2)
-----------------------------------------

The same command ran in a fresh clone of commit ``220b5bd``, which has the top's bank stubs, the
memory channel straps and the 50 ps ECO margin (run record "Top drop inside the aim, and the ECO
margin that it cost"), in 63 minutes 15 seconds. Its bank GDS and top DEF are byte-identical to
those of the working build (``top_r7``). The clone had no lock folder beside it, so the command
judged the lock N/A in this run; ``make lock`` passes on the same commit in the working tree.

::

  PASS wdb_bank-gds (57 s)
  PASS wdb_bank-views (10 s)
  PASS wdb_top-gds (270 s)
  PASS wdb_top-views (15 s)
  PASS signoff-whole-wdb_bank (440 s)
  PASS signoff-whole-wdb_top (2949 s)
  PASS rules-final-wdb_bank (1 s)
  PASS rules-final-wdb_top (2 s)
  PASS own-checks (50 s)
  ci: 9 passed, 0 failed

  SIGNOFF PASS wdb_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wdb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

  PASS  ir           2 of 2 items passed, 1216 s
  PASS  routing      6 of 6 items passed, 2069 s
  PASS  drc          3 of 3 items passed, 2941 s

======================================  ===========================  ===========================
figure                                  clean_1 (``cc8d8d6``)        clean_2 (``220b5bd``)
======================================  ===========================  ===========================
top setup, func SS                      +37.9 ps                     +12.1 ps
top hold, func FF                       +9.6 ps                      +9.5 ps
top port skew                           15.4 ps                      32.3 ps (limit 47.6)
top drop VDD / VSS                      1.74% / 1.87%                1.57% / 1.65%
worst VSS point                         ``u_bank0``, 13.1 mV         ``u_bank0``, 11.6 mV
bank setup SS / hold FF                 +50.5 / +7.8 ps              +50.5 / +7.8 ps
bank drop                               0.28%                        0.28%
power, typical                          bank 82.96, top 793.0 mW     bank 82.96, top 793.4 mW
placed cells, top and eight banks       73,204 + 8 x 32,106          77,222 + 8 x 32,106
top DRC markers judged, LVS             0, pass                      0, pass
top mutants, control mutants            93.3%, 85%                   90%, 85%
top line coverage                       98.6%                        98.6%
======================================  ===========================  ===========================

Setup at the top fell from 37.9 to 12.1 ps, because the new layout's chains read 35 to 39 ps
slower at sign-off than in the flow, where the ECO now keeps 50 ps. The ECO of ``top_r7``
inserted 245 setup buffers and 4,505 hold buffers. The survivors of the top's mutant draw are 18,
25, 28, 90, 96 and 100, answered as the Open items of the README say. clean_1 read 93.3% on the
same draw, but its mutant list was not kept, so which survivor it caught is not known.

Clean run of the release commit (clean_3)
-----------------------------------------

The same command ran in a fresh clone of the release commit ``161a542`` (tag ``v1.1``), this time
with the lock folder beside the clone, in 58 minutes 40 seconds. Its bank GDS and top DEF are
byte-identical to those of clean_2, and the figures it recorded equal clean_2's line for line
(``runs/signoff.csv`` is unchanged).

::

  PASS wdb_bank-gds (67 s)
  PASS wdb_bank-views (9 s)
  PASS wdb_top-gds (267 s)
  PASS wdb_top-views (16 s)
  PASS signoff-whole-wdb_bank (411 s)
  PASS signoff-whole-wdb_top (2705 s)
  PASS rules-final-wdb_bank (0 s)
  PASS rules-final-wdb_top (1 s)
  PASS own-checks (45 s)
  ci: 9 passed, 0 failed

  SIGNOFF PASS wdb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wdb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release 1.2, first clean run (clean_4)
--------------------------------------

``make signoff`` in a fresh clone of ``cc345f4`` (the flow on sign-off's extraction, the chains by
clock branch, the new hold repair) took 57 minutes 26 seconds. Its bank and top layouts were
byte-identical to the working build's ``bank_c3`` and ``top_c3``. The bank passed; the top failed
two checks, both on the lockup latches, which no earlier run had judged with the whole command::

  PASS signoff-whole-wdb_bank (422 s)
  SIGNOFF FAIL wdb_top (not signed off): 27 passed; failed: crossings, clocks

  crossings: u_req_fifo.write_gray[2] to u_req_fifo.u_sync_write.stage1[2]: stage 1 of 2
    (u_req_fifo.u_sync_write.stage1[2]) must feed one flip-flop of its own clock and nothing
    else, and feeds scan_lockup_35_0, u_req_fifo.u_sync_write.q[2]
  clocks: slew/func/TT: 107.5 ps (at most 60), scan_lockup_34_0/CLK; 20 of 6448 pins over

The first is a synchronizer's first stage that ended a branch run of chain 35, so it launched
into a latch. Into a scan flop's SI that was allowed, since the SI pin is dead with scan_en held,
but a latch's D is live. The stitch now swaps such a stage with the flop of its branch before it,
as it already did at the end of a chain. The second is a latch hung on its launching flop's leaf
net while it stood where the placer had put it, between the two branches, up to half the strip
away. The tree stage now moves each latch beside its launching flop when it hangs it there. The
bank's chains cross within a 115 um block and passed both checks.

Figures of clean_4 that the fix does not touch: bank setup +56.2 ps and hold +8.1 ps, bank drop
0.28%, bank 82.60 mW, 27,503 placed cells in a bank; top setup +40.6 ps, hold +3.0 ps, drop 1.64%,
788.66 mW, 60,766 placed cells, port skew 24.8 ps (clk) and 41.0 ps (lclk). CI from a fresh clone
of the same commit with an empty HOME passed 21 of 21 steps in 25 minutes 49 seconds.

Release 1.2 clean run (clean_5)
-------------------------------

The same command in a fresh clone of ``df85b0e``, with the lock folder beside it and the testbench
locked, took 55 minutes 46 seconds. Its top DEF and bank GDS are byte-identical to the working
build on which ``signoff run --only crossings,clocks,slack`` had passed after the latch fix.

::

  PASS wdb_bank-gds (73 s)
  PASS wdb_bank-views (10 s)
  PASS wdb_top-gds (297 s)
  PASS wdb_top-views (13 s)
  PASS signoff-whole-wdb_bank (387 s)
  PASS signoff-whole-wdb_top (2520 s)
  PASS rules-final-wdb_bank (1 s)
  PASS rules-final-wdb_top (1 s)
  PASS own-checks (44 s)
  ci: 9 passed, 0 failed

  SIGNOFF PASS wdb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wdb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks passed 12 of 12, ``scan-enable`` and its failing case among them. Flat timing read
setup +57.5 ps at SS and hold +3.1 ps at FF in the functional mode. ``make handoff`` on the same
build wrote 33 views, and every hand-off SDC read each port within 0.006 ps of the project's SDC
with no fault (top FF output hold +16.7 ps).

======================================  ===========================  ===========================
figure                                  release 1.1 (clean_3)        release 1.2 (clean_5)
======================================  ===========================  ===========================
bank setup SS / hold FF                 +50.5 / +7.8 ps              +57.4 / +8.1 ps
top setup SS / hold FF                  +12.1 / +9.5 ps              +58.3 / +3.0 ps
top port skew, worst of clk / lclk      32.3 ps                      23.5 / 27.8 ps
bank drop                               0.28%                        0.28%
top drop VDD / VSS                      1.57% / 1.65%                1.56% / 1.85%
bank power, typical                     82.96 mW                     82.63 mW
top power, typical                      793.4 mW                     787.4 mW
placed cells, top and eight banks       77,222 + 8 x 32,106          60,885 + 8 x 27,660
top DRC markers judged, LVS             0, pass                      0, pass
top mutants, control mutants            93.3%, 85%                   93.3%, 85%
top line coverage                       98.6%                        98.6%
======================================  ===========================  ===========================

Clean run of the release commit (clean_6)
-----------------------------------------

The same command in a fresh clone of the release commit ``803fc1d`` (tag ``v1.2``), with the lock
folder beside it, took 52 minutes 57 seconds. Its bank GDS and top DEF are byte-identical to those
of clean_5, and the figures it recorded equal clean_5's line for line (``runs/signoff.csv`` is
unchanged). CI from a fresh clone of the same commit with an empty HOME passed 21 of 21 steps in
23 minutes 36 seconds.

::

  PASS wdb_bank-gds (79 s)
  PASS wdb_bank-views (8 s)
  PASS wdb_top-gds (393 s)
  PASS wdb_top-views (17 s)
  PASS signoff-whole-wdb_bank (449 s)
  PASS signoff-whole-wdb_top (2184 s)
  PASS rules-final-wdb_bank (1 s)
  PASS rules-final-wdb_top (1 s)
  PASS own-checks (46 s)
  ci: 9 passed, 0 failed

  SIGNOFF PASS wdb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wdb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release 1.3, first clean runs (clean_8, clean_9)
------------------------------------------------

``clean_8`` ran ``make signoff THREADS=8 SIGNOFF_JOBS=10`` in a fresh clone of ``fd65886``, with the
memory clocks gated and the top's second ECO round, but without ``SIGNOFF_RECORD=--record``. The
bank passed every check but one, which compares the main figures with ``runs/signoff.csv``::

  FAIL  record       13 of 14 items passed, 0 s
        fail power_mw: 39.714, recorded as 82.626 (within 1.65)
  SIGNOFF FAIL wdb_bank (not signed off): 28 passed; failed: record; not applicable: frozen,
  antenna, rebuilt, levels, faults

The figures had moved as this release meant them to, so the record is renewed by a run with
``--record``, as the README's command does; the run was stopped during the top's sign-off. Its bank
layout is byte-identical to the working build's at 4 threads (``bank_mem_1``).

``clean_9`` ran the same with ``SIGNOFF_RECORD=--record`` in a fresh clone of ``577507b`` and took
66 minutes 12 seconds::

  PASS wdb_bank-gds (71 s)
  PASS wdb_bank-views (8 s)
  PASS wdb_top-gds (545 s)
  PASS wdb_top-views (15 s)
  PASS signoff-whole-wdb_bank (418 s)
  FAIL signoff-whole-wdb_top (2839 s)
  PASS rules-final-wdb_bank (0 s)
  PASS rules-final-wdb_top (3 s)
  PASS own-checks (74 s)
  ci: 8 passed, 1 failed

  SIGNOFF PASS wdb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL wdb_top (not signed off): 28 passed; failed: electrical; not applicable: frozen,
  antenna, rebuilt, faults, record

The top's failure was the slew at the clock pins of five FIFO write gates (352 ps against 320 ps),
hung by the tree stage on one far net; the cause and the fix (``CTS_MACRO_REACH``) are in
``runs/wdb_memory_clocks.rst``. The own checks passed 14 of 14, ``memory-clocks`` and its failing
cases among them. The bank's layout of this run is the release's.

Release 1.3 clean run (clean_10)
--------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`` in a fresh clone of ``d11ea77``,
with the lock folder beside it and the testbench locked, took 67 minutes 35 seconds. Its bank GDS
and top DEF are byte-identical to the working build's ``bank_mem_1`` and ``top_mem_4``, and the
figures it recorded are the ``runs/signoff.csv`` of the release.

::

  PASS wdb_bank-gds (69 s)
  PASS wdb_bank-views (8 s)
  PASS wdb_top-gds (523 s)
  PASS wdb_top-views (17 s)
  PASS signoff-whole-wdb_bank (443 s)
  PASS signoff-whole-wdb_top (2930 s)
  PASS rules-final-wdb_bank (1 s)
  PASS rules-final-wdb_top (2 s)
  PASS own-checks (62 s)
  ci: 9 passed, 0 failed

  SIGNOFF PASS wdb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wdb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Some lines of the top's run::

  PASS  electrical   13 of 13 items passed, 350 s
  PASS  slack        36 of 36 items passed, 351 s
  PASS  power        4 of 4 items passed, 468 s
  PASS  clocks       16 of 16 items passed, 820 s
  PASS  mutants      2 of 2 items passed, 906 s
  PASS  lvs          7 of 7 items passed, 1130 s
  PASS  ir           2 of 2 items passed, 1170 s
  PASS  drc          3 of 3 items passed, 2923 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared

The own checks passed 14 of 14: floorplan-test, floorplan-check, slvt-test, slvt-share,
scan-shift, scan-shift-test, reset-x, reset-x-test, flat-timing-test, flat-timing,
scan-enable-test, scan-enable, memory-clocks-test and memory-clocks. Flat timing read setup
+23.1 ps at SS and hold +2.7 ps at FF in the functional mode.

======================================  ===========================  ===========================
figure                                  release 1.2 (clean_5)        release 1.3 (clean_10)
======================================  ===========================  ===========================
bank setup SS / hold FF                 +57.4 / +8.1 ps              +42.6 / +8.4 ps
top setup SS / hold FF                  +58.3 / +3.0 ps              +23.0 / +2.9 ps
bank drop VDD / VSS                     0.27% / 0.28%                0.22% / 0.25%
top drop VDD / VSS                      1.56% / 1.85%                1.47% / 1.36%
bank power, typical                     82.63 mW                     39.71 mW
top power, typical                      787.4 mW                     439.7 mW
placed cells, top and eight banks       60,885 + 8 x 27,660          60,371 + 8 x 27,654
hold buffers, bank and top              846 and 7,726                816 and 7,971
top DRC markers judged, LVS             0, pass                      0, pass
top mutants, control mutants            93.3%, 85%                   90%, 85%
top line coverage                       98.6%                        98.6%
======================================  ===========================  ===========================

The top's mutant draw caught 27 of 30 against 28 of 30 (clean_5). Its survivors are the six of
the plan's table (18, 25, 28, 90, 96, 100), none of them in a memory gate. Mutant 28, the write
mark of ``order_next`` not written, had been set aside by sign-off's rule and redrawn in clean_5;
here it counts as a survivor. It is the plan's survivor 28, proved equal by induction in
``make mutant-proofs``.

Clean run of the release commit (clean_11)
------------------------------------------

The same command in a fresh clone of the release commit ``d854402`` (tag ``v1.3``), with the lock
folder beside it, took 65 minutes 22 seconds at a lower scheduling priority beside the CI run
below. Its bank GDS and top DEF are byte-identical to those of clean_10, and the figures it
recorded equal clean_10's line for line (``runs/signoff.csv`` is unchanged in the clone).

::

  PASS wdb_bank-gds (88 s)
  PASS wdb_bank-views (8 s)
  PASS wdb_top-gds (697 s)
  PASS wdb_top-views (17 s)
  PASS signoff-whole-wdb_bank (488 s)
  PASS signoff-whole-wdb_top (2560 s)
  PASS rules-final-wdb_bank (1 s)
  PASS rules-final-wdb_top (1 s)
  PASS own-checks (62 s)
  ci: 9 passed, 0 failed

  SIGNOFF PASS wdb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wdb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

CI (``.ci/run``) from a fresh clone of the same commit with an empty HOME passed 22 of 22 steps in
29 minutes 44 seconds, beside clean_11; ``memory-clocks-test`` is the new step. ``make handoff``
on the clean_10 build wrote 33 views, and ``make mutant-proofs`` passed on the new RTL (survivor
28 by induction, 96 and 99 equal from reset, the wrong-index case found apart).

Release 1.4 clean run (clean_12)
--------------------------------

The same command in a fresh clone of ``d01e1cb``, with the spare stage, the spare check and the
annotation check in place and the lock folder beside it, took 56 minutes 44 seconds beside the CI
run below. Its bank and top DEFs are byte-identical to those of the working build that the
spare record (``runs/wdb_spares.rst``) describes.

::

  PASS wdb_bank-gds (76 s)
  PASS wdb_bank-views (11 s)
  PASS wdb_top-gds (444 s)
  PASS wdb_top-views (16 s)
  PASS signoff-whole-wdb_bank (392 s)
  PASS signoff-whole-wdb_top (2407 s)
  PASS rules-final-wdb_bank (1 s)
  PASS rules-final-wdb_top (2 s)
  PASS own-checks (54 s)
  ci: 9 passed, 0 failed

  SIGNOFF PASS wdb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wdb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks passed 17 of 17, the 14 of release 1.3 and spare-check-test, spare-check and
annotation-test. Flat timing read setup +35.9 ps at SS and hold +2.7 ps at FF in the functional
mode, with 285,062 of 291,814 drivers annotated and the other 6,752 open outputs (spare outputs
and full adders' CON pins), none with a load.

======================================  ===========================  ===========================
figure                                  release 1.3 (clean_11)       release 1.4 (clean_12)
======================================  ===========================  ===========================
bank setup SS / hold FF                 +42.6 / +8.4 ps              +47.6 / +8.2 ps
top setup SS / hold FF                  +23.0 / +2.9 ps              +33.5 / +3.2 ps
bank drop VDD / VSS                     0.22% / 0.25%                0.29% / 0.33%
top drop VDD / VSS                      1.47% / 1.36%                1.48% / 1.36%
bank power, typical                     39.71 mW                     39.55 mW
top power, typical                      439.7 mW                     438.0 mW
placed cells, top and eight banks       60,371 + 8 x 27,654          61,251 + 8 x 27,625
of them spares                          none                         1,045 + 8 x 320
hold buffers, bank and top              816 and 7,971                484 and 7,864
bank routed utilization                 68.4%                        68.5%
top DRC markers judged, LVS             0, pass                      0, pass
top mutants, control mutants            90%, 85%                     90%, 85%
top line coverage                       98.6%                        98.6%
======================================  ===========================  ===========================

CI (``.ci/run``) from a fresh clone of the same commit with an empty HOME passed 26 of 26 steps in
26 minutes 44 seconds; ``spare-check-test``, ``annotation-test``, ``spare-check-wdb_bank`` and
``spare-check-wdb_top`` are the new steps, each taking a second or two. ``make handoff`` on the
working build, whose layouts equal clean_12's, wrote 35 views, the two spare lists among them.

Clean run of the release commit (clean_13)
------------------------------------------

The same command in a fresh clone of the release commit ``bd184ac`` (tag ``v1.4``), with the lock
folder beside it, took 51 minutes 11 seconds beside the CI run below. Its bank and top DEFs and
GDS files are byte-identical to those of clean_12, and the figures it recorded equal clean_12's
line for line (``runs/signoff.csv`` is unchanged in the clone). The own checks passed 17 of 17.

::

  PASS wdb_bank-gds (66 s)
  PASS wdb_bank-views (6 s)
  PASS wdb_top-gds (386 s)
  PASS wdb_top-views (13 s)
  PASS signoff-whole-wdb_bank (362 s)
  PASS signoff-whole-wdb_top (2177 s)
  PASS rules-final-wdb_bank (1 s)
  PASS rules-final-wdb_top (1 s)
  PASS own-checks (58 s)
  ci: 9 passed, 0 failed

  SIGNOFF PASS wdb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wdb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

CI (``.ci/run``) from a fresh clone of the same commit with an empty HOME passed 27 of 27 steps in
23 minutes 12 seconds, beside clean_13; ``base-layers-test`` is the step added since clean_12's CI.

Release 1.5: the base and the change (clean_14)
------------------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`` in a fresh clone of
``3d8a4eb``, with the lock folder beside it and an empty ``build/``, took 65 minutes 3 seconds.
It built the bank and the base top from the frozen design, checked their final DEF and GDS
against release 1.4's digests (all four equal), made the counter freeze in metal on the base
top, signed off the bank and the changed top, checked the rules of both and the base layers of
the change, and ran the own checks, 17 of 17. The changed top's DEF and GDS are byte-identical
to those of the working build that ``runs/wdb_freeze.rst`` describes. ``runs/signoff.csv`` now
holds the changed top's rows beside the earlier ones, which the run left as they were.

::

  PASS wdb_bank-gds (98 s)
  PASS wdb_bank-views (9 s)
  PASS wdb_top-gds (371 s)
  PASS base-digests (1 s)
  PASS freeze-gds (89 s)
  PASS freeze-wires (15 s)
  PASS signoff-whole-wdb_bank (360 s)
  PASS signoff-whole-wdb_top_freeze (2457 s)
  PASS rules-final-wdb_bank (0 s)
  PASS rules-final-wdb_top_freeze (1 s)
  PASS base-layers-freeze (451 s)
  PASS own-checks (51 s)
  ci: 12 passed, 0 failed

  SIGNOFF PASS wdb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wdb_top_freeze: 30 passed; not applicable: antenna, rebuilt, faults, record

The base top was not signed off again in this run; it is release 1.4's, which ``clean_12`` and
``clean_13`` signed off, byte for byte. CI (``.ci/run``) from a fresh clone of the same commit
with an empty HOME passed 30 of 30 steps in 24 minutes 14 seconds. Against release 1.4's CI it
runs the changed top's layout subset (``signoff-layout-wdb_top_freeze``, 815 s) in place of the
base top's, and adds ``signoff-rtl-freeze`` (73 s), ``base-digests``, ``freeze-gds`` (90 s),
``rules-final-wdb_top_freeze`` and ``spare-check-wdb_top_freeze``.

Clean run of the release commit (clean_15)
------------------------------------------

The same command in a fresh clone of the release commit ``22f9771`` (tag ``v1.5``), with the lock
folder beside it, took 60 minutes 27 seconds, and ``make handoff`` after it 66 seconds (35 views in
the manifest). The base's digests equal release 1.4's again, the changed top's DEF and GDS are
byte-identical to clean_14's, and the figures that it recorded equal clean_14's (``runs/signoff.csv``
is unchanged in the clone). The own checks passed 18 of 18, with ``freeze-bench-test`` added.

::

  PASS wdb_bank-gds (59 s)
  PASS wdb_bank-views (7 s)
  PASS wdb_top-gds (386 s)
  PASS base-digests (1 s)
  PASS freeze-gds (83 s)
  PASS freeze-wires (13 s)
  PASS signoff-whole-wdb_bank (337 s)
  PASS signoff-whole-wdb_top_freeze (2203 s)
  PASS rules-final-wdb_bank (1 s)
  PASS rules-final-wdb_top_freeze (2 s)
  PASS base-layers-freeze (464 s)
  PASS own-checks (70 s)
  ci: 12 passed, 0 failed

  SIGNOFF PASS wdb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wdb_top_freeze: 30 passed; not applicable: antenna, rebuilt, faults, record

CI (``.ci/run``) from a fresh clone of the same commit with an empty HOME passed 31 of 31 steps in
22 minutes 54 seconds, beside clean_15; ``freeze-bench-test`` (20 s) is the step added since
clean_14's CI.

Release 1.6: a failed run (clean_16)
------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_RECORD=--record`` in a fresh clone of ``d584725``,
the top laid out again from the RTL with the freeze (``runs/wdb_top_reserved.rst``, run
reserved_r3), failed after 26 minutes 13 seconds. The bank's digests equal release 1.4's and the bank
signed off, and the rules check of both levels and both hand-off abstracts passed. The top's
sign-off run was killed by the kernel's out-of-memory killer 501 s in, while CI ran beside it on
the same machine (a 14 GB Python process), after its electrical group had failed::

  FAIL  electrical   12 of 13 items passed, 421 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: host_rd_valid

and the own checks failed on flat timing at FF, in both modes::

  FAIL func FF: setup 249.4 ps, hold -24.0 ps, 8 blocks (u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7)

::

  PASS wdb_bank-gds (51 s)
  PASS wdb_bank-views (8 s)
  PASS bank-digests (0 s)
  PASS wdb_top-gds (375 s)
  PASS wdb_top-views (24 s)
  PASS signoff-whole-wdb_bank (508 s)
  FAIL signoff-whole-wdb_top (501 s)
  PASS rules-final-wdb_bank (2 s)
  PASS rules-final-wdb_top (9 s)
  PASS handoff-lef (15 s)
  FAIL own-checks (80 s)
  ci: 9 passed, 2 failed

CI (``.ci/run``) from a fresh clone of the same commit with an empty HOME passed 31 of 31 steps in
28 minutes 36 seconds; its layout subset of the top does not hold the electrical group. Both
faults were mended in the layout (reserved_r6), and the later runs keep CI off the machine while the
top's sign-off runs.

Release 1.6 (clean_17)
----------------------

The same command in a fresh clone of ``9fc3a26`` (reserved_r6 of ``runs/wdb_top_reserved.rst``), with
the lock folder beside it and an empty ``build/``, took 57 minutes 6 seconds with nothing else on
the machine. The bank's final DEF and GDS equal release 1.4's by digest, the top's DEF is
byte-identical to reserved_r6's working build, and ``runs/signoff.csv`` now holds this top's figures.
The rules check of both levels and both hand-off LEFs passed, and the own checks passed 21 of 21,
flat timing among them::

  PASS func FF: setup 249.3 ps, hold 3.3 ps, 8 blocks (u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7)
  PASS func SS: setup 45.3 ps, hold 24.9 ps, 8 blocks (u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7)

::

  PASS wdb_bank-gds (73 s)
  PASS wdb_bank-views (10 s)
  PASS bank-digests (0 s)
  PASS wdb_top-gds (486 s)
  PASS wdb_top-views (22 s)
  PASS signoff-whole-wdb_bank (349 s)
  PASS signoff-whole-wdb_top (2401 s)
  PASS rules-final-wdb_bank (0 s)
  PASS rules-final-wdb_top (6 s)
  PASS handoff-lef (14 s)
  PASS own-checks (65 s)
  ci: 11 passed, 0 failed

  SIGNOFF PASS wdb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wdb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's electrical group now passes at the top (13 of 13 items, port_buffers among them), and
its drop check reads 1.4726% on VDD at a FIFO macro and 1.7751% on VSS at ``cts_macro_clock_6``
(limit 2%).

CI (``.ci/run``) from a fresh clone of ``d76e6f9`` (clean_17's flow, with one comment of the ECO
hold script dropped) with an empty HOME passed 31 of 31 steps in 20 minutes 48 seconds, alone on
the machine. ``make handoff`` in the clean_17 clone wrote 35 views in 72 seconds.

Clean run of the release commit (clean_18)
------------------------------------------

The same command in a fresh clone of the release commit ``1cfde8c`` (tag ``v1.6``), with the lock
folder beside it, took 52 minutes 21 seconds. The bank's digests equal release 1.4's again, the
top's DEF and GDS are byte-identical to clean_17's, and the figures that it recorded equal
clean_17's (``runs/signoff.csv`` is unchanged in the clone). The own checks passed 21 of 21.

::

  PASS wdb_bank-gds (49 s)
  PASS wdb_bank-views (6 s)
  PASS bank-digests (1 s)
  PASS wdb_top-gds (357 s)
  PASS wdb_top-views (20 s)
  PASS signoff-whole-wdb_bank (378 s)
  PASS signoff-whole-wdb_top (2244 s)
  PASS rules-final-wdb_bank (1 s)
  PASS rules-final-wdb_top (7 s)
  PASS handoff-lef (12 s)
  PASS own-checks (66 s)
  ci: 11 passed, 0 failed

  SIGNOFF PASS wdb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wdb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
