=======================
Aktobe-WDB integration
=======================

The block is delivered as one hardened macro, ``wdb_top``, which holds its
eight ``wdb_bank`` partitions and ten RwD FIFO SRAMs. Chip integration places
it as a 5:1 strip between the home agent (north) and the link layer (south),
connects two clocks, two resets, the host and link channels, the scan ports
and the supply, and feeds the M9 straps from its bumps. Port meanings and
transfer rules are in Aktobe-WDB interface. This note covers what the
integrator must provide around the block.

Views
=====

``make`` builds every view from the repository. Paths are under ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - files
   * - layout
     - ``wdb_top/final.gds``, ``wdb_bank/final.gds``
   * - abstract
     - ``wdb_top/wdb_top.lef``, ``wdb_bank/wdb_bank.lef``
   * - timing models
     - ``wdb_top/wdb_top_{ss,tt,ff}.lib``, ``wdb_bank/wdb_bank_{ss,tt,ff}.lib``
   * - netlist
     - ``wdb_top/final.v``, ``wdb_bank/final.v``
   * - parasitics
     - ``wdb_top/final_{ss,ff}.spef``, ``wdb_bank/final_{ss,ff}.spef``
   * - constraints
     - ``constraints/wdb_top.func.sdc``, ``constraints/wdb_top.shift.sdc``

The SRAM macro has a typical Liberty view only. Every timing figure that
passes through it takes a 10% derate and is an estimate.

Clocks and resets
=================

clk (952 ps) enters at the middle of the north edge on an M7 pin, and lclk
(1000 ps) at the middle of the south edge. They are asynchronous to each other. In scan shift
both run at 10 ns with scan_en at 1. rst_n and lrst_n are asynchronous, active
low, and synchronized inside the block. Each must be held low for at least the
minimum length that Aktobe-WDB plan gives in its section on reset lengths.

The link layer drives link_clean. After any reset of the block the drain
grants nothing until link_clean has been seen high, so the link layer must
raise it once it holds no RwD of this port that has neither completed nor
been discarded, and no completion of one is still to come. A link layer that
raises it early can let an RwD from before the reset land after a newer RwD
of the same line.

Port timing
===========

All host and link ports are registered at the pins inside the block. The
block's budgets assume the neighbours use 380 ps (host side, clk) and 450 ps
(link side, lclk) of each cycle outside it, counted from the mean clock
arrival at the block's port registers. host_fwd and host_wack have no ready,
so the home agent must take one of each every cycle.

Scan
====

The block has 36 chains, all at its north edge: bank b owns scan_in and
scan_out bits 4b to 4b+3, and bits 32 to 35 are the top's own chains (32 to 34
on clk, 35 on lclk). Chains invert, since the kit's scan flop has only an
inverted output. scan_en selects shift and also opens every clock gate.

Power
=====

The block's supply is a dense M8 and M9 mesh. The chip feeds the M9 straps at
its bumps, 16 um pads 50 um apart on each rail, and the block's static drop
is held to 2.0% at the top level and 0.5% in each bank, which together use
the 2.5% that the chip allows each rail. M8 and M9 carry power only. The
block's signals use M1 to M7, and every fourth M7 track over the block is
left empty for the chip's own routes.
