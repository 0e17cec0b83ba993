Memory clocks gated by access
=============================

Release 1.2 signed off at 82.63 mW a bank and 787.37 mW for the block, at the typical corner on
the workload runs (``clean_5``). Of a bank's SRAM power, 5.66 mW an SRAM was internal power of its
two clock pins, which toggled on every cycle, while sign-off's activity of the final netlist had
the SRAM write enable high in 16.2% of cycles and the read enable in 18.4%. This release gives
every SRAM port a clock gate of its own (Aktobe-WDB plan, section Memory clocks). This record
follows the change through the flow and sign-off.

The RTL
-------

``bank_line_store`` and ``top_rwd_fifo`` gained one ``wdb_clock_gate`` for each SRAM clock pin:
18 a bank (nine write, nine read) and 20 at the top. A gate's enable is the signal that drives
its port's enable pin, with the write mask folded in for the data SRAMs of a bank. Both benches
passed on the RTL (bank 12 runs, top 12 runs), and the RTL sign-off subset (lock, design, bench,
coverage, mutants) passed at both levels. The mutant draw at the top left the same six survivors
as release 1.2 (18, 25, 28, 90, 96 and 100 of the plan's table); none of the drawn mutants held a
memory gate open, so no new equivalence proof was needed. The bank's survivors were 92 and 95 of
the control set, as before.

The tree
--------

``flow/cts.tcl`` takes a gated SRAM clock pin off the root together with its gate, moves the gate
beside the pin once the tree stands, puts the pin's BUFx12f between gate and pin, and chooses the
tree net that feeds the gate for the same lead at the pin as before (``CTS_MACRO_LEAD``, 70 ps).
The log of the tree stage reads ``18 macro clock pins taken off the root, 18 of them with their
memory clock gates`` in the bank and 20 of 20 at the top. The gate's output net to the buffer is
an inner clock net and keeps to the clock layers (the router's clock-layer hook found 0 off
them on both levels).

The final timing now writes ``final_memory_clocks.txt``: every SRAM clock pin's arrival at the
slow corner on the extracted wires, the mean over the flops of its clock, and the gate ahead of
it. The same section was run on the final databases of release 1.2 (``clean_6``) for the left
column. Figures in ps, slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.2 (``clean_6``)
     - gated (``top_mem_4``, release)
   * - bank: clock buffers, clock gates
     - 460, 101
     - 417, 119
   * - bank: flops min / mean / max
     - 175.4 / 205.3 / 231.3
     - 215.6 / 230.1 / 240.9
   * - bank: SRAM clock pins (18)
     - 145.9 to 156.1
     - 135.0 to 143.4
   * - bank: lead of the SRAMs over the flops' mean
     - 49.2 to 59.3
     - 86.7 to 95.1
   * - top: clock buffers, clock gates
     - 522, 30
     - 467, 50
   * - top clk: flops min / mean / max
     - 277.5 / 508.0 / 620.9
     - 230.3 / 490.9 / 567.2
   * - top clk: FIFO write clock pins, lead
     - 388.3 to 503.3, lead 4.7 to 119.7
     - 450.5 to 520.0, lead -29.0 to 40.4
   * - top lclk: flops min / mean / max
     - 276.9 / 294.0 / 322.9
     - 266.2 / 280.1 / 287.0
   * - top lclk: FIFO read clock pins, lead
     - 191.2 to 208.9, lead 85.2 to 102.9
     - 157.2 to 214.9, lead 65.3 to 123.0

The bank's gates all hang on the net below the root buffer, 50 to 65 um from their pins, and
clock the SRAMs 87 to 95 ps ahead of the flops' mean, against 49 to 59 ps before; the new tree
clocks the flops later and closer together (spread 25 ps against 56 ps). At the top the read
clocks keep their lead. The write clocks of the FIFO macros 0 to 3 lead by 33 to 40 ps, and those
of macros 4 to 9 lag the mean by 16 to 29 ps: the only tree nets that clock them earlier stand
150 to 230 um away, and hanging the gates there broke the slew limit (below). A repeater on such
a branch would give those pins their lead back; it was not tried in this release.

Timing of the gates
-------------------

Sign-off times each gate's enable against its clock at every corner in both modes, with the 5%
derate and the uncertainty. Its timing tables of ``clean_10`` give, over the 18 bank gates and
the 20 top gates (``ENA`` pins of ``u_gate_wclk``, ``u_gate_rclk`` and the parity gates):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - bank
     - top
   * - setup, func, SS
     - +228.8 ps
     - +23.0 ps (the top's worst path)
   * - hold, func, FF
     - +130.5 ps
     - +111.2 ps

Shift mode holds the gates open through ``scan_en``, and its enable checks read over 9 ns.

The top's layouts, one fix at a time
------------------------------------

All four were built in the working build from the same bank, whose layout stayed byte-identical
from ``bank_mem_1`` on; each was judged by the flow's final reports and by sign-off.

``top_mem_1``: one ECO round. It came out with setup +20.2 ps and hold -2.0 ps in the flow, and
sign-off read the same (``--only slack``)::

  FAIL  slack        34 of 36 items passed, 219 s
        fail hold/func/FF: -0.001988 ns (at least 0), u_bank4/fwd_data[397] to
        u_forward_out.host_fwd_data[397]$_DFF_P_/D; 4 of 19272 endpoints miss, by 0.004841 ns in all

Before the ECO the top read -36.5 ps of hold, on the RwD FIFO's write data. The ECO put in 1,194
hold buffers and 454 on the return links and reached +3.1 ps on the routed extraction; its new
wires then moved the coupling of their neighbours, and four forward ends of ``u_bank4`` fell to
-2.0 ps on the final extraction.

``top_mem_2``: a second ECO round on a fresh extraction of the first round's layout
(``flow/top.mk``, ``9_eco.odb``), with the same margins (11 ps setup, 3 ps hold). It put 41 BUFx2
on return links and 11 hold buffers elsewhere, and sign-off read setup +22.3 ps and hold +3.2 ps.
The whole clean run of that commit (``clean_9``) then failed one check at the top::

  FAIL  electrical
        slew/func/SS 5 pins over; worst u_rwd_fifo.g_macro[4].u_gate_wclk.u_icg/CLK 0.3522 ns
        (at most 0.32), u_rwd_fifo.g_macro[5].u_gate_wclk.u_icg/CLK 0.3498 ns (at most 0.32)

The tree stage had hung the write gates of macros 4 to 9 on one net, 150 to 230 um from its
BUFx12f, because that net gave them the lead on estimated wires. Routed, the net ran 248 um,
61 um of it on M2, and sign-off's SPEF gives it 6.1 kOhm in all. The flow's own final report
showed the same five pins (``final_electrical.txt``); it was not read before the clean run.

``top_mem_3``: the tree stage takes a pin's feed only from tree nets whose driver stands within
100 um of the pin (``CTS_MACRO_REACH``). No pin broke the slew limit, but the read gate of macro 0,
whose nearest leaf net stood 150 um away and was kept as the fallback, was clocked at 380 ps,
107 ps after the lclk flops' mean.

``top_mem_4``: where no net is within reach, the one with the nearest driver is taken (for that
read gate the net below the lclk root, 118 um away, as on ``top_mem_2``, within the slew limit
there). The flow reads setup +21.9 ps and hold +2.9 ps, no pin over its slew or capacitance
limit, 567 and 46 hold buffers and 569 and 98 on the return links in the two ECO rounds, and
60,371 placed cells. This is the release layout.

Setup moved down at both levels and stays over the 5 ps that this release asks for:

* bank +57.4 to +42.6 ps: the worst path is the scan_en port budget into the SE pin of an entry's
  control gate. The new tree clocks the flops 25 ps later on average (mean 230 against 205 ps)
  while the gates hang where they did, and the port budget counts from the flops' mean.
* top +58.3 to +23.0 ps: on ``top_mem_4`` the worst path is the enable of the FIFO read gates
  on lclk, whose gates are clocked about 100 ps ahead of the flops for the SRAM lead. On ``top_mem_2`` the worst path was link_req_ready into the Req
  FIFO's output registers on lclk. The reference register of the port budget was clocked within
  15 ps of where it was, but the tree reached the Req FIFO's output registers 41 ps earlier (1,234
  against 1,276 ps at the capture edge), with the read gates of the ten FIFO macros on the same
  tree.

Power
-----

From the sign-off runs of release 1.2 (``clean_5``) and of this release (``clean_10``), typical
corner, the same workload runs (bank ``test=random,seed=1``, top ``test=workload,seed=1``), in mW.
Memories are ``macro_power_mw`` (the top's counts the eight banks at the bank's own figure),
clock is ``clock_power_mw``, logic is the sequential and combinational power.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.2
     - release 1.3
   * - bank total
     - 82.63
     - 39.71
   * - bank memories, clock, logic
     - 74.75, 1.59, 6.28
     - 32.08, 1.38, 6.25
   * - top total
     - 787.37
     - 439.68
   * - top: eight banks, own memories, clock, logic
     - 661.00, 81.74, 4.02, 40.61
     - 317.71, 77.90, 3.68, 40.39
   * - static drop, bank VDD / VSS
     - 0.27% / 0.28%
     - 0.22% / 0.25%
   * - static drop, top VDD / VSS
     - 1.56% / 1.85%
     - 1.47% / 1.36%

A bank's SRAM now takes 3.56 mW: the 2.5 mW that the specification fixes, 0.13 mW of leakage,
0.92 mW of internal power and 0.02 mW on its input nets, against 5.66 mW of internal power
before (sign-off's power table of each instance). The write clock of a data
SRAM pulses in 13.5% of cycles, below the write enable's 16.2%, since a write that sets none of
its bytes leaves it closed. The top's FIFO macros save 0.38 mW each. Both drops fell with the
current; the top's worst points are now at FIFO macros (VDD 10.3 mV at macro 7, VSS 9.51 mV at
macro 3).

The memory clock check
----------------------

``make memory-clocks`` reads the activity that sign-off writes for its power analysis and the
final netlist of each level, and fails if any SRAM clock pin pulses in more cycles than its
port's enable is high, by more than 1%. On release 1.2 every pin fails (bank ratio 6.16 on the
write clocks and 5.43 on the read clocks, top 1.10 and 1.05); on the gated layouts:

::

  PASS wdb_bank: 18 clock pins of 9 fakeregfile_64x64 macros pulse within their enable
  (limit 1.01), worst ratio 1.000 at u_store.g_data[0].u_sram.u_macro.rclk
  PASS wdb_top: 20 clock pins of 10 fakeregfile_64x64 macros pulse within their enable
  (limit 1.01), worst ratio 1.000 at u_rwd_fifo.g_macro[0].u_sram.u_macro.rclk

A data SRAM's write clock reads 0.135 pulses a cycle against a write enable high in 0.162 of
cycles (ratio 0.83), the parity SRAM's 0.162 (1.000), every read clock 0.184 (1.000); at the top
the write clocks read 0.908 and the read clocks 0.954 a cycle of their own clocks (1.000). The
check counts cycles, not which cycles: a gate that opened in the wrong cycles as often as its
enable is high would pass it, and so would a gate stuck closed, whose SRAM the benches would
then fail.
