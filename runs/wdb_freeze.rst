Counter freeze made in metal
============================

Release 1.5 adds the counter freeze (CTRL[3]) to release 1.4's top without touching a base
layer. The frozen design (release 1.4's RTL, testbench and flow) builds release 1.4's layout
again, and the change is made on that layout with spare cells and new wiring (Aktobe-WDB plan,
section Counter freeze in metal). The figures below are from the clean run ``clean_14``
(``make signoff --record`` from a fresh clone of ``3d8a4eb``), whose changed top is byte for
byte that of the working build, unless a line names another run.

The bench
---------

The patch changes the reference model and the top testbench of the copy, and leaves release
1.4's files as they are. The model keeps every counter event with its cause (the forward with a
parity error, the completion taken on link_cmp, the span from a drain's last write to its RwD),
every clear, freeze and release, and every reset, and checks each counter read against the range
that the 8-cycle window allows. The new freeze run (``+test=freeze``) holds:

* the register: reset value, read back of CTRL writes with bit 3 set and clear, writes above bit
  3, and a CTRL read and write accepted in one cycle both ways (the read sees the old value);
* counting: one event of each kind counted while free, lost while frozen with the held values
  read twice, and counted again after the release;
* clears in the packet right after the freeze write and right before its release, in
  consecutive cycles, for each counter;
* sweeps of the freeze and the release against one event of each kind, with the outcome checked
  outside the 8-cycle window;
* rst_n alone and lrst_n alone with the freeze set and an access in the first cycle after each.

The sweeps give the window that the design needs: a dropped completion reaches its register 7
cycles after its transfer on link_cmp in 564 of 600 probes and 8 cycles in 36, so 7 cycles
suffice for the freeze and the release, and a clear needs all 8. Forwards with a parity error
change sides at the issue of the toggle, and drains inside their own span.

Release 1.4 tests that changed, and why: ``random_config`` now writes CTRL bit 3 in one CTRL
write of three, so its random stream for seed 3 differs; a flush write carries the model's freeze
bit, so that a flush does not release a freeze; the model's CTRL read value holds bit 3; and every
run now checks its counter reads against the model at each settle, which all release 1.4 runs
pass. No release 1.4 test expected CTRL bit 3 to read 0. The design description allows at most 12
bench runs, so sign-off runs the freeze tests at the end of the directed run, and ``make
bench-top-freeze`` runs them on their own as well. On the release 1.4 RTL the freeze run fails at
its first CTRL read (``expected 0000000000000009, seen 0000000000000001``), and each of six
mutants of the patched copy (freeze not applied to parity, poison or drop events, not read back,
left out of rst_n, or a clear ignored while frozen) fails it (``make freeze-bench-test``).

The base
--------

``make base-digests`` compares the final DEF and GDS of both levels, as the frozen design
rebuilds them, with those of release 1.4's clean run ``clean_13`` (``runs/wdb_base_digests.sha256``).
A clean build of ``63af57f`` with 8 threads is reported with the same two GDS digests:

.. code-block:: text

   c3f8f59a777d3617e08c6e6ae02cf0ebe1c10f5e9e678f6ba7751d537b0595df  wdb_bank/final.def
   a45efdf2a81f144c2df618914aeb07c3a9cc83cc4af056041675534655ea4d70  wdb_bank/final.gds
   42d2e72c7b51d380c13f9aa60de4816a345409fde4fe410d81afe4bea822b15b  wdb_top/final.def
   d7031473b6897af4809f45a386b737d2786694c266c4c1f592c419b593f9f702  wdb_top/final.gds

``clean_14`` rebuilt all four files from an empty ``build/`` with these digests, so the change
starts from release 1.4's layout byte for byte.

The change
----------

The change stage (``flow/freeze.tcl``) reads the base's final top database, finds each point of
change by the released netlist's names and checks the gate that it expects there. It then takes
the nearest unused spare of each kind from the spare stage's record. Its log:

.. code-block:: text

   freeze: CTRL select _32474_ from _42672_ (AND3x1_ASAP7_75t_L)
   freeze: freeze_register  spare_g26_sdfh_0  SDFHx1_ASAP7_75t_L  46.1 um from its logic
   freeze: freeze_next      spare_g26_ao32_1  AO32x1_ASAP7_75t_L  23.7 um from its logic
   freeze: freeze_inverter  spare_g26_inv_0   INVx1_ASAP7_75t_L   24.9 um from its logic
   freeze: answer_bit3      spare_g29_ao21_0  AO21x1_ASAP7_75t_L  47.7 um from its logic
   freeze: count_driver     spare_g26_buf_0   BUFx4_ASAP7_75t_L    0.6 um from its logic
   freeze: count_enable_0   spare_g22_and2_1  AND2x2_ASAP7_75t_L  30.4 um from its logic
   freeze: count_enable_1   spare_g30_and2_1  AND2x2_ASAP7_75t_L  12.8 um from its logic
   freeze: count_enable_2   spare_g32_and2_1  AND2x2_ASAP7_75t_L  39.7 um from its logic
   freeze: count_repeater   spare_g28_buf_0   BUFx4_ASAP7_75t_L   15.7 um from its logic
   freeze: scan chain u_config.dropped_completions[20] -> freeze register -> u_steering.rd_valid[3],
           clock clknet_leaf_23_clk (branch clk)
   freeze: count_enable_0 from net62624, 12 event registers
   freeze: count_enable_1 from net62626, 3 event registers
   freeze: count_enable_2 from net62626, 9 event registers
   freeze: 9 spares used, 34 nets touched, 11 of them dont_touch
   freeze: 2 touched nets ran above M4 before the change (net59999, net59997)

The distance is from the spare's centre to the point that it serves, in x plus y: the CTRL[2]
register for the freeze register and the driver, the midpoint of CTRL[2]'s next-state gate and
the new register for the next-state gate, the midpoint of the register and the answer bit 3 gate
for the inverter, that gate for the AO21, the centre of each cluster of event gates for its AND2,
and the centre of the three AND2 gates for the repeater.

.. list-table:: Spares used
   :header-rows: 1
   :widths: 22 14 8 10 46

   * - spare
     - kind
     - group
     - distance
     - nets
   * - spare_g26_sdfh_0
     - SDFHx1
     - g26
     - 46.1 um
     - D freeze_next, CLK clknet_leaf_23_clk, SE net59825, SI _04859_, QN freeze_n
   * - spare_g26_ao32_1
     - AO32x1
     - g26
     - 23.7 um
     - A1 _34815_, A2 net59996, A3 _27822_, B1 freeze, B2 _34814_, Y freeze_next
   * - spare_g26_inv_0
     - INVx1
     - g26
     - 24.9 um
     - A freeze_n, Y freeze
   * - spare_g29_ao21_0
     - AO21x1
     - g29
     - 47.7 um
     - A1 _32474_, A2 freeze, B _32503_, Y answer_value_3
   * - spare_g26_buf_0
     - BUFx4
     - g26
     - 0.6 um
     - A freeze_n, Y freeze_n_south
   * - spare_g28_buf_0
     - BUFx4
     - g28
     - 15.7 um
     - A freeze_n_south, Y freeze_n_band
   * - spare_g22_and2_1
     - AND2x2
     - g22
     - 30.4 um
     - A net62624, B freeze_n_band, Y count_enable_0
   * - spare_g30_and2_1
     - AND2x2
     - g30
     - 12.8 um
     - A net62626, B freeze_n_band, Y count_enable_1
   * - spare_g32_and2_1
     - AND2x2
     - g32
     - 39.7 um
     - A net62626, B freeze_n_band, Y count_enable_2

Every edit lifts dont_touch on the nets that a pin leaves or joins and sets it again after. Eleven
of the 34 touched nets had it, all of them tie nets of the groups used (two each of g22, g26,
g29, g30 and g32, one of g28). No bus trunk was touched. The change's
record (``build/wdb_top_freeze/1_change.tsv``) lists every touched net with that mark.

The first version held every new wire to M2 to M4. The net south from the register (about 110 um
down a channel between banks and 240 um along the south band, one BUFx4 driving it) reached the
AND2 gates with 0.56 to 0.58 ns edges against the 0.32 ns limit. On M2 to M7 they were 0.35 to
0.40 ns, and with the repeater among the gates all slews pass. That version also routed the scan
enable net of the register's neighbour and CTRL[2]'s reset input again, which ran on M5 to M7.
The stage now takes for each joined net a copy that runs on M2 to M4 alone, so only the two event
reset nets that must lose pins still reach the upper layers.

Wires
-----

Only the 34 touched nets lost their wires and were routed again, each held to M2 to M4, or to
M2 to M7 for the three long nets and the two nets that ran there before. The router finished with
0 violations in four rounds. It also moved the wires of two nets that the change does not touch,
``_32047_`` and ``_32051_``, to clear the new ones; ``make freeze-wires`` compares every net's
wiring in the base's and the changed top's DEF:

.. code-block:: text

   nets whose wires changed: 36
   of them touched by the change: 34 of 34
   others: 2
   layer       added    removed  (um of wire, or vias)
   V1            101         96
   V2            300        181
   M2         399.45     115.46
   V3            129         26
   M3         280.15      78.80
   V4             58         17
   M4         353.50     190.26
   V5             20          2
   M5          46.82       6.22
   V6             32          2
   M6         222.20       4.66
   M7         152.96       0.13

Sign-off's frozen check counts the same 36 nets rerouted (``nets_rerouted``). ``make
base-layers-freeze`` on the two GDS files found every layer below M1 equal and these layers
changed (449 s):

.. code-block:: text

   base-layers: other layers changed: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4,
                45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6, 65/0 V6, 70/0 M7
   base-layers: verdict: PASS, 18 base layers equal, 3 of them unused

M1 is unchanged in the GDS, since each new V1 lands on a pin's own M1, though the DEF lists the
vias' M1 enclosures (the M1 row above, with no wire). Sign-off's frozen check counts those
enclosures as M1 changes, so its [frozen] table holds V7, M8, V8 and M9, which pass with 0
changes.

.. image:: wdb_top_freeze_change.png
   :alt: the changed top around the touched nets, with the nine used spares named

Timing of the new paths
-----------------------

Slack of the worst path through each touched net that carries a timed signal, on the final
layout's parasitics, in functional mode (``make freeze-final``, ``final_paths_change.txt``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - net
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - freeze_next (register D)
     - 207.3 ps
     - 66.9 ps
     - 542.5 ps
     - 36.0 ps
   * - freeze_n (register QN)
     - 249.0 ps
     - 66.9 ps
     - 553.6 ps
     - 29.0 ps
   * - freeze (inverter)
     - 573.0 ps
     - 157.3 ps
     - 745.0 ps
     - 69.9 ps
   * - freeze_n_south, freeze_n_band
     - 249.0 ps
     - 328.8 ps
     - 553.6 ps
     - 170.5 ps
   * - count_enable_0 to 2
     - 188.3 ps
     - 328.8 ps
     - 521.6 ps
     - 170.5 ps
   * - answer_value_3
     - 330.0 ps
     - 146.0 ps
     - 613.4 ps
     - 72.8 ps
   * - clknet_leaf_23_clk (the leaf joined)
     - 110.9 ps
     - 40.5 ps
     - 503.0 ps
     - 11.9 ps

Spares after the change
-----------------------

``make spare-check-wdb_top_freeze`` lists the nine used spares with their nets, as above, and
finds the 1,036 unused ones tied and open, with 0 exceptions. Their share is 1.69% of the top's
61,251 placed cells (1.71% before). Every flop and gate is still within 53.9 um of a group. By
kind, the unused spares of the masters used still reach every cell within 60 um for SDFHx1,
AO32x1, INVx1 and AND2x2, but not for the two kinds that a group holds once: AO21x1 falls short
for 93 cells of ``u_merge_north4`` (worst 74.4 um), and BUFx4 for 906 cells around groups g26 and
g28 (worst 78.1 um).

Sign-off of the changed top
---------------------------

``clean_14`` signed off the bank and the changed top (``runs/wdb_signoff_clean.rst``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        6 of 6 items passed
   figures: ... power_mw=437.98 period_ns=0.952 setup_slack_ns=0.033464 hold_slack_ns=0.003164 ...
   SIGNOFF PASS wdb_top_freeze: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen figures are 0 cells added, removed, moved and resized, and 36 nets rerouted. Before and
after, against release 1.4's clean run ``clean_12``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.4 (``clean_12``)
     - release 1.5 (``clean_14``)
   * - placed cells of the top
     - 61,251
     - 61,251, each as placed
   * - spares used and unused
     - 0 and 1,045
     - 9 and 1,036
   * - top wire length
     - 2,391,690 um
     - 2,392,750 um
   * - timed endpoints of the top
     - 41,206
     - 41,210
   * - setup at SS
     - +33.471 ps
     - +33.464 ps
   * - hold at FF
     - +3.164 ps
     - +3.164 ps
   * - flat timing with the banks, setup SS and hold FF
     - +35.9 and +2.7 ps
     - +35.9 and +2.7 ps
   * - power, typical corner
     - 437.97 mW
     - 437.98 mW
   * - static drop VDD / VSS
     - 1.48% / 1.36%
     - 1.48% / 1.36%

The top's worst setup path (``link_req_ready`` into the Req FIFO) and hold path are the same as
release 1.4's. The change's own paths are far from both (section Timing of the new paths).

Sign-off's gatesim ran every bench run of the patched copy on the changed top's final netlist
from three random starts and from all ones, and all passed; the directed run among them ends
with the freeze tests, so the spares' logic was simulated at gate level with the freeze set,
released and met with each reset.
