Spare cells for metal-only changes
==================================

Release 1.3 signed off with no cell outside the function at either level. This release places
spare groups in both levels so that a fix found after the base layers are made can be done in
metal (Aktobe-WDB plan, section Spare cells). The RTL, the testbench and the constraints are
unchanged. This record follows the spares through the flow, the checks and sign-off. The figures
are from the clean run ``clean_12`` (``make signoff --record`` from a fresh clone of ``d01e1cb``),
whose layouts are byte for byte those of the working build, unless a line names another run.

Placing the groups
------------------

The spare stage (``flow/spares.tcl``) runs after the floorplan and before the scan stage's first
global placement. Its log for each level:

.. code-block:: text

   wdb_bank  spares: a group holds 32 cells in 4 rows, 4.050 x 1.080 um
             spares: 20 areas of rows
             spares: 2496 sample points, each within 27.94 um of a group
             spares: 10 groups from the tiles
             spares: 0 groups added for points out of reach
             spares: 0 groups dropped as redundant
             spares: 10 groups, 320 cells, ..., worst row point 23.62 um from a group
   wdb_top   spares: a group holds 19 cells in 4 rows, 2.322 x 1.080 um
             spares: 22 areas of rows
             spares: 13794 sample points, each within 56.52 um of a group
             spares: 59 groups from the tiles
             spares: 4 groups added for points out of reach
             spares: 8 groups dropped as redundant
             spares: 55 groups, 1045 cells, ..., worst row point 55.48 um from a group

The bank's rows north of the SRAM row took six groups along their middle and the rows south of it
four. At the top the north band took one line of 20, the south band two lines around the FIFO
memories, and the channels between banks one group each at their middle. Four groups were added
for row points that the tiles' groups left out of reach, and eight were then dropped because
other groups reached all their points. The log does not say which groups these were.

The first top run stopped in placement: the legalizer's check found the second AO32x1 of every
group inside the padding of the first, since the stage left one free site between two padded
cells and each needs its own. The stage now leaves two sites where two padded cells meet or a
padded cell meets the group's edge. The bank's groups were not affected, since no two of its
padded cells fell side by side, and every figure of its sign-off run stayed the same.

Through the flow
----------------

Every spare is FIRM and dont_touch, and so are its tie nets. Global placement, repair, the tree,
hold repair and both ECO rounds left them alone. Repair reported the spare ties as constant
outputs held by dont_touch (30 in the bank, 110 at the top) and left them. The final stage
compared every spare with the spare stage's record:

.. code-block:: text

   wdb_bank  final: 320 spares as placed, none moved, resized or connected
   wdb_top   final: 1045 spares as placed, none moved, resized or connected

The spare check (``make spare-check``) on the final DEFs:

.. code-block:: text

   wdb_bank  nets: 710 spare inputs on 30 tie nets, 320 outputs checked
             record: 320 of 320 spares as recorded in build/wdb_bank/2_spares.tsv
             reach: worst 22.896 um from u_store.g_data\[0\].u_gate_rclk.u_icg to g00, 0 of 23735 cells beyond 30 um
             share: 320 spares of 27625 placed cells (27305 others), 1.16%, wanted 1% to 2%
   wdb_top   nets: 2255 spare inputs on 110 tie nets, 1045 outputs checked
             record: 1045 of 1045 spares as recorded in build/wdb_top/2_spares.tsv
             reach: worst 53.919 um from u_merge_north2/remap47818 to g21, 0 of 29035 cells beyond 60 um
             share: 1045 spares of 61251 placed cells (60206 others), 1.71%, wanted 1% to 2%

Three own checks needed a change for the spare flops, which stay off the chains with SE tied low.
The floorplan check asked every scan flop to be on a chain and found 40 that were not. The scan
enable check found 430 SE pins that scan_en does not reach (40 in each bank, 110 at the top).
Both now count spare flops apart, and the spare check holds their ties. The scan shift check at
gate level was not affected. The equivalence check of both levels passed with the spares
(``make equivalence-wdb_bank``, ``equivalence-wdb_top``), as did sign-off's own equivalence, LVS
and structure checks.

The spares' own power at the typical corner (``make spare-power``) is leakage alone, 0.236 uW a
bank and 0.739 uW at the top. Their area is 37.8 um2 a bank (0.9% of its cell area) and
114.7 um2 at the top.

Before and after
----------------

Release 1.3 from ``clean_11``, this release from ``clean_12``, typical corner for power. The
placed cells of sign-off count the spares, so the line below them gives the other cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.3
     - release 1.4
   * - spares, bank and top
     - none
     - 320 (10 groups) and 1,045 (55 groups)
   * - placed cells, bank and top
     - 27,654 and 60,371
     - 27,625 and 61,251
   * - placed cells other than spares, block
     - 8 x 27,654 + 60,371 = 281,603
     - 8 x 27,305 + 60,206 = 278,646 (-1.05%)
   * - bank routed utilization
     - 68.44%
     - 68.54%
   * - bank power
     - 39.71 mW
     - 39.55 mW
   * - top power
     - 439.68 mW
     - 437.97 mW
   * - static drop, bank VDD / VSS
     - 0.22% / 0.25%
     - 0.29% / 0.33%
   * - static drop, top VDD / VSS
     - 1.47% / 1.36%
     - 1.48% / 1.36%
   * - setup at SS, bank and top
     - +42.6 and +23.0 ps
     - +47.6 and +33.5 ps
   * - hold at FF, bank and top
     - +8.4 and +2.9 ps
     - +8.2 and +3.2 ps
   * - hold buffers, bank and top
     - 816 and 7,971
     - 484 and 7,864
   * - SLVT share, bank
     - 1.6%
     - 3.0%

The block's cells other than spares fell by 1.05%, just over the 1% that this release allows. The
bank gave 332 fewer hold buffers (484 against 816): the spares moved the first placement a
little, the tree that followed left fewer short paths, and hold repair needed less. The bank's
cell area rose by 9.6 um2, less than its spares' 37.8 um2, and the top's fell. The miss is on
the low side, so it costs nothing, but it is a miss of the target and is listed as such.

The bank's worst drop moved from the middle of the north band to the clock root buffer, which the
tree now placed in the row just above the SRAM row, where the grid is thinner (2.3 mV on VSS,
0.33% against the 0.5% allowed).

Pictures
--------

``build/LEVEL/spares.png`` of clean_12, scaled and cut to 64 colours with ImageMagick's
``convert``. The routed pictures of both levels (``wdb_bank_routed.png``, ``wdb_top_routed.png``
and ``wdb_top_small.png``) were drawn again from clean_12 in the same way, at 128 colours.

.. image:: wdb_bank_spares.png
   :alt: routed bank with its ten spare groups ringed in red

.. image:: wdb_top_spares.png
   :alt: routed top with its 55 spare groups ringed in red

What was not done
-----------------

No metal-only change was carried out on the released layouts. The procedure in the plan is not
tried end to end here, and the base-layer comparison (``make base-layers``) was run only on its
test cases and on the release 1.3 layouts against themselves (bank 27 s, top 250 s).
