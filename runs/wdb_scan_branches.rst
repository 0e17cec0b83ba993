Scan chains by clock branch
===========================

Each bank has four scan chains of about 1,600 flops and the top four more, three on clk and one
on lclk. The chains are stitched in the scan stage, after a first global placement and before
the clock tree exists. Until this change they followed location alone: each clock's flops were
cut into vertical stripes, one chain a stripe, and a chain snaked through its stripe.

Cause
-----

The bank has 101 clock gates, so its 6,448 flops hang on 102 branches (the gates' outputs and
the ungated ``clk``). A chain stitched by location passed from one branch to another wherever
the placement took it, 4,116 times in the bank's four chains and 1,936 times at the top. Two
branches can differ by the whole skew of the tree, and hold repair paid for each crossing that
ran from an early branch to a late one with a string of hold buffers. On the last layout before
the change, 4,175 of the bank's 5,422 hold buffers ended at an SI pin::

  level          hold   scan functional   port
  wdb_bank       5422   4175        767    480
  wdb_top       23077   4109      14249   4719

Fix
---

A chain now takes the flops of one branch together. Each clock's branches are taken west to east
by the mean x of their flops, and each chain takes them in turn up to an even share of the flops
left. A branch that would overfill the chain by more than 8 flops is passed over for a later
one, and a branch is split only when no whole branch fills the gap, which happened once, at the
top (9 of the 620 flops of one branch go to chain 32). Within a chain the branches follow one
another nearest first, and within a branch each flop is followed by the nearest one left. A
chain of n branches has n - 1 crossings, the fewest that four chains allow.

Every crossing gets a lockup latch, ``DLLx1_ASAP7_75t_L``, clocked by the launching flop's branch.
It is transparent while its clock is low, so it holds the launched bit through the high phase
and the next flop gets half a cycle of hold. The latch is LVT like the rest of the flow's cells,
and the flow's list of cells kept out of use does not name it. We put a latch on every crossing
because hold on a crossing depends on a tree that is not built yet and that every ECO can move.

The tree builder hung each of these latches on a leaf buffer of its own, since it is
transparent while its clock is low. On the bank that came to 636 clock buffers, where chains by
branch without latches took 398. The clock tree stage now takes the latches off the root before
the tree is built and hangs each on the leaf net of its launching flop afterwards, which gave
460.

Three things that follow the chains changed with them. The chain tracer passes a latch from D to
Q, and the floorplan and scan check wants a latch on the launching flop's clock net wherever a
chain changes clock net (exception ``lockup``, which the bank's failing case now holds). The
hand-off chain files list each latch in its place. The netlist that the equivalence check reads
has each latch written as a buffer from D to Q. With scan_en held at 0 the latches feed only SI
pins that no flop selects, but the checker took the first latch for a pulse on a control with no
partner in the RTL and gave no answer::

  Verdict: INCONCLUSIVE (exit 2): control-hazard scan_lockup_0_0 has no partner of its own in the golden

Sign-off's own structure check reads the real netlist, and both levels list the latches by name.

Results
-------

Hold buffers are counted by ``make hold-classes``, which follows each hold buffer's string of
buffers to its ends: scan when every end is an SI pin or a latch's D, port when the string
reaches an output port or starts at an input port, functional otherwise (58 strings of the old
bank ended both at SI pins and in the logic and count as functional). Placed cells leave out
fill, taps and macros. Timing is the flow's own at the final stage, slow corner for setup.

=========================  ==============  ==============  ==============  ==============
item                       bank before     bank after      top before      top after
=========================  ==============  ==============  ==============  ==============
hold buffers               5,422           1,985           23,077          21,619
on scan paths              4,175           225             4,109           1,039
on functional paths        767             1,534           14,249          10,575
on port paths              480             226             4,719           10,005
placed cells               32,106          28,685          77,222          74,289
clock tree buffers         469             460             449             459
lockup latches             0               98              0               29
branch crossings           4,116           98              1,936           29
setup, flow                +40.4 ps        +56.6 ps        +48.2 ps        +52.1 ps
hold, flow                 +8.1 ps         +9.8 ps         +10.6 ps        +10.1 ps
design area                6,789 um2       6,521 um2       89,303 um2      88,827 um2
=========================  ==============  ==============  ==============  ==============

==============  =============================  ===========================
chain           flops before                   flops after
==============  =============================  ===========================
bank 0 to 3     1,612 each                     1,608, 1,619, 1,617, 1,604
top 32 to 34    1,785 each                     1,785, 1,780, 1,790
top 35 (lclk)   1,064                          1,064
==============  =============================  ===========================

The longest bank chain is 7 flops over the even share, and the longest top chain 5, so a shift
takes 0.4% and 0.3% more cycles than with chains of equal length.

The scan paths keep about 225 hold buffers in the bank, all between flops of one branch that
hang on different leaves, and none at a latch. The other classes move by hundreds or thousands
between layouts that differ only in the placement, so their change here is not the chains'
doing alone. Two trials on the bank show the spread. Chains by branch with no latches took
1,536 hold buffers (369 on scan paths) and 398 clock buffers, with setup +51.2 ps. With the
latches left on the tree builder's own leaves they took 1,285 (211 on scan paths) and 636.

A change of the bank's views makes the top synthesized again, so the top's figures above also
carry a new top netlist. With the same bank views and the old stitching at the top, the top
took 21,206 hold buffers (4,483 on scan paths) and closed at +50.8 ps, against 21,619 (1,039) and
+52.1 ps with chains by branch.

Checks
------

All on the layouts of the table, with ``THREADS=6``:

* ``make floorplan-check``: bank 98 crossings between clock nets and 98 lockup latches, top 29 and
  29, no exception. ``make floorplan-test`` finds every kind in both bad cases, ``lockup`` included.
* ``make scan-shift`` and ``scan-shift-test``, with ``SCAN_BANK_NETLIST`` and ``SCAN_TOP_NETLIST``
  set to the flow's ``final.v``, since no sign-off run had made its copies: all 36 chains shift
  through (``SCAN PASS: 36 chains``), and the broken bank and top fail.
* ``make equivalence-wdb_bank equivalence-wdb_top``: both EQUIVALENT.
* ``signoff run ... --only structure``: PASS at both levels, 98 and 29 latches listed.
* ``make hold-classes-test``: the count refuses ``tests/cases/hold_bad.v``.
* ``make rules-final-wdb_bank rules-final-wdb_top``: both PASS, no exception.
* ``signoff run signoff/wdb_bank.toml --only slack``: PASS, setup +58.4 ps, hold +9.0 ps.

What failed or was not checked
------------------------------

``signoff run signoff/wdb_top.toml --only slack`` fails hold at every corner, by 18.6 ps at SS on
51 endpoints, all from host inputs into ``u_host_input.read_skid``::

  fail hold/func/SS: -0.018591 ns (at least 0), host_rd_addr[40] to u_host_input.read_skid[57]$_DFFE_PP_/D; 51 of 19252 endpoints miss

The flow reads +10.1 ps on the same layout. The capture flops sit behind a BUFx2 of the top's tree
(``clkbuf_4_3_0_clk``) that drives 46 fF with a 306 ps slew in sign-off's timing, and are clocked
163 ps after the reference register of the host ports. The tree builder drew that buffer on this
placement, and it is not in the tree of the layout before. The top's setup in sign-off is
+69.0 ps. No whole sign-off run was made at either level, and the bank's views were not
compared with sign-off's. The scan shift ran on the flow's netlists, not on sign-off's copies.
