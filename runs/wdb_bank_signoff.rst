Whole sign-off of the bank
==========================

After the grid change of ``bank_ir_1`` we ran the whole sign-off of the bank
twice with ``signoff run signoff/wdb_bank.toml -j 6``. The first run passed
every check but ``record``, because the grid had moved the cell area (4,223.6
to 4,310.9 um²) and the wire length (231,766 to 239,580 um) past the 2% that
the record allows, and the power figure was not recorded yet. The second run,
with ``--record``, wrote the new figures to ``runs/signoff.csv`` and ended::

  SIGNOFF PASS wdb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

====================  ===========  ==========
figure                first run    record run
====================  ===========  ==========
setup slack (SS)      +48.3 ps     +48.3 ps
hold slack (FF)       +9.0 ps      +9.0 ps
static IR drop        0.28%        0.28%
power (TT)            82.1 mW      82.1 mW
cell area             4,310.9 um²  4,310.9 um²
verdict               FAIL record  PASS
====================  ===========  ==========

The DRC deck ran on 36 of the die's 108 windows, as the command draws them,
and the SRAM is a black box taken at its LEF pins. Paths and power through the
SRAM rest on its typical-only view, so those figures are estimates.

The bank was streamed again (same layout, new GDS date) after the top's flow
changes, and a second whole run with ``--record`` on that GDS gave SIGNOFF PASS
with the same figures, 27 checks passing. The top's whole run and its levels
item use that GDS. None of the windows drawn in the bank's runs held an SRAM
supply bar, which the top's run marks under rule M4.W.3.
