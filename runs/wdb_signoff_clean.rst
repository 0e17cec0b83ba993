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
