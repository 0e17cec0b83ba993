=======================
Aktobe-WDB integration
=======================

The block is delivered as one hardened macro, ``wdb_top``, a 5:1 strip that holds its eight
``wdb_bank`` partitions in a row and ten RwD FIFO SRAMs. The chip places it between the home
agent (north) and the link layer (south), connects two clocks, two resets, the host and link
channels, the scan ports and the supply, and feeds the M9 straps from its bumps. Port meanings
and transfer rules are in Aktobe-WDB interface. This note covers what the chip must provide
around the block and what the hand-off views hold.

Figures change with every layout. Each one below names the run or report that gives it. The
tables are refreshed from the final build, and ``build/handoff/MANIFEST.csv`` lists the files
that the figures come from, with the commit that wrote each one.

Hand-off views
==============

``make handoff`` writes the views of both levels from their final databases into
``build/handoff/LEVEL/`` and lists them in ``build/handoff/MANIFEST.csv``, with the stage that
writes each file, its corner and mode, the commit, its size and hash, and what the view leaves
out. Each view is written again only when the content of its inputs changes. On the seeded
build the whole target took 1 min 58 s from an empty ``build/handoff`` and 1.4 s when nothing
had changed (4 threads).

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - view
     - files (LEVEL is ``wdb_bank`` or ``wdb_top``)
     - notes
   * - layout
     - ``LEVEL.gds``
     - streamed again without dates. The top holds the bank's hand-off layout, and the stage
       checks that the two agree. The SRAM is an empty cell, since the kit has no layout for it.
   * - abstract
     - ``LEVEL.lef``
     - pins, and every used layer closed over the block except the reserved tracks
       (see Routing over the block)
   * - timing models
     - ``LEVEL_{ss,tt,ff}.lib``, ``wdb_top_shift_{ss,tt,ff}.lib``
     - one session a corner, from the hand-off SDC without drivers and loads
   * - netlist
     - ``LEVEL.v``
     - routed netlist with the stitched scan chains, fill and taps included
   * - parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_ff.spef``
     - extracted from the routed DEF with the open extractor and the settings that sign-off
       uses. The kit has one set of extraction rules, so max RC (SS) and min RC (FF) are the
       same extraction
   * - constraints
     - ``LEVEL_{func,shift}_{ss,tt,ff}.sdc``
     - standalone, port budgets as numbers (see Port timing)
   * - scan chains
     - ``LEVEL_chains.txt``
     - every chain in shift order, traced from the routed database

Up to release 1.1 the SPEFs and the timing models came from the layout tool's own extractor,
which read the top's long links up to 39 ps faster than sign-off (run record "Flow timing
correlated with sign-off"). From release 1.2 every view reads the extraction that sign-off
makes. On the same bank layout the bank's models changed by these amounts (new minus old): clock
to output -7.9 to +1.0 ps at SS and -3.7 to +2.5 ps at FF, setup and hold checks within 3.8 ps,
and the minimum period 9.4 ps shorter at SS. An integrator who kept the release 1.1 views would
read the bank's outputs up to 3.7 ps late at FF, which is optimistic for hold downstream. The
views of both releases must not be mixed.

The top's timing models cover the functional mode. Shift mode has models of its own,
``wdb_top_shift_*.lib``, in which the scan ports are timed with scan_en at 1. The functional
models also carry the scan ports' arcs, because a scan flop checks its scan input whatever
scan_en holds. What the functional models leave out of shift mode is its 10 ns periods and
scan_en itself. scan_en has no arc in any model of the top, since it is held by case analysis
in both modes. The layout flow repaired hold on scan_en against a zero input delay on clk and
left its setup untimed, so its switch between shift and capture is not timed by the block. The bank's models are written in functional mode, which also times scan_en and
the scan ports at the core period. Its shift mode differs only in its period.

Every model leaves out paths from port to port (the block registers every port, so none is
expected) and the drivers and loads of the neighbours, because a driving cell in the model's
SDC is counted into every arc.

Placing and connecting
======================

Pins
----

The strip is 1003.05 x 200.61 um (sign-off run ``clean_2``, figures ``die_width_um`` and
``die_height_um``). Signal pins alternate between M3 and M5 on each edge, except clk, which
enters on M7. The counts below come from ``build/wdb_top/final.odb``.

.. list-table:: wdb_top pins
   :header-rows: 1
   :widths: 16 46 20 18

   * - edge
     - pins
     - layers
     - count
   * - north, middle 30 um
     - clk, rst_n, scan_en, scan_in[35:0], scan_out[35:0]
     - M7 (clk), M3, M5
     - 75
   * - north, west of middle
     - host_wr_*, host_wack_*
     - M3, M5
     - 659
   * - north, east of middle
     - host_rd_*, host_fwd_*
     - M3, M5
     - 595
   * - south, under the FIFO SRAMs
     - link_rwd_*
     - M3, M5
     - 642
   * - south, east of the SRAMs
     - lclk, lrst_n, link_clean, then link_req_*, link_cmp_*
     - M3, M5
     - 85
   * - top face
     - VDD, VSS
     - M9 straps
     - 2

clk sits at x = 501.648 um on the north edge and lclk at x = 593.505 um on the south edge
(``build/wdb_top/final.odb``). The bank, for a chip that places it on its own, has its signal
pins on the north (611 on M3 and 611 on M5) and south edges (332 and 332), clk on M5 at
x = 56.124 um, and VDD and VSS as M6 straps across its whole width.

Clocks
------

clk and lclk are asynchronous to each other. Each enters at its pin and reaches its registers
through the block's own tree. The insertion delay below is the mean clock arrival at the
block's registers, which is also the reference of the port budgets.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 12 20 12 12 12 20

   * - clock
     - period
     - pin
     - mean arrival SS
     - TT
     - FF
     - source
   * - clk
     - 952 ps
     - north, M7
     - 499.2 ps
     - 384.3 ps
     - 318.0 ps
     - ``clean_17``, ``clock_arrival_clk_func_*``
   * - lclk
     - 1000 ps
     - south, M3
     - 281.5 ps
     - 215.4 ps
     - 177.7 ps
     - ``clean_17``, ``clock_arrival_lclk_func_*``
   * - bank clk
     - 952 ps
     - north, M5
     - 201.9 ps
     - 148.7 ps
     - 119.9 ps
     - ``clean_17``, ``clock_arrival_clk_func_*``

The timing models give the tree's spread as the clock pin's ``max_clock_tree_path`` and
``min_clock_tree_path`` tables. At SS, clk spans 531 to 587 ps late and 329 to 381 ps early
across the input slews (``wdb_top_ss.lib``). In scan shift both clocks run at 10 ns with scan_en at 1.

Port timing
-----------

Every host and link port is a flop inside the block. The budgets give the neighbours a share of
each cycle outside the block, counted from the mean clock arrival at the block's registers.
host_fwd and host_wack have no ready, so the home agent must take one of each every cycle.

.. list-table:: Port budgets outside the block (from ``constraints/wdb_top.*.sdc``)
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - ports
     - clock
     - functional
     - shift
     - hold (-min)
   * - host_* inputs and outputs
     - clk
     - 380 ps
     - 380 ps
     - 0 ps
   * - link_* inputs and outputs
     - lclk
     - 450 ps
     - 450 ps
     - 0 ps
   * - scan_in, scan_out [34:0]
     - clk
     - 100 ps
     - 2000 ps
     - 0 ps
   * - scan_in, scan_out [35]
     - lclk
     - 100 ps
     - 2000 ps
     - 0 ps
   * - scan_en
     - clk
     - held at 0
     - 2000 ps
     - 0 ps
   * - rst_n, lrst_n
     - asynchronous
     - 952 ps to the synchronizers
     - 10 ns
     - none

The neighbours are taken to drive every input with a BUFx2 (clk and lclk with a BUFx4) and to
load every output with 10 fF.

The hand-off SDC of each mode and corner holds these budgets as plain delays from the clock
edge at the pin. The project's SDC counts them from one register near the mean arrival, and the
timer reads that register's late arrival for input setup and output hold and its early arrival
for input hold and output setup. The hand-off SDC adds those arrivals in, and its header names
the register and its arrivals.

An output check against the reference register also gets a credit from the timer. The output's
register and the reference register share the clock tree down to the buffer where they branch,
and the 5% derate cannot make that shared path late for one and early for the other (clock
reconvergence pessimism). A plain delay has no shared path, so the hand-off SDC puts the credit
back into each output delay, port by port, as the timer gives it for that port's register. The
credit ranges from a few ps for a register that branches off near the root to nearly the whole
early-to-late spread of the reference for one in the reference's own branch, so one figure for
a clock would be too large for some ports and too small for others. A port with several
registers would take the least credit among them. For example, at SS the reference on clk
arrives at 466.6 ps (early) to 538.0 ps (late), so host_wr_valid gets an input delay of
380 + 538.0 = 918.0 ps for setup and 466.6 ps for hold. The register of host_wr_ready has a
credit of 9.5 ps, so that port gets an output delay of 380 - 466.6 - 9.5 = -96.1 ps for setup
and -(538.0 - 9.5) = -528.4 ps for hold (``wdb_top_func_ss.sdc`` of run ``clean_17``, whose
header gives each clock's range of credits, 9.5 to 65.1 ps on clk).

Each hand-off SDC is read again in a fresh session with only the libraries, the hand-off netlist
and SPEF, and must read without a message (``build/handoff/LEVEL/checks/``). Every input and
output port must then read the setup and hold slack that the project's SDC gives it within
0.5 ps either way, and no slack may be negative where the project's SDC has none. A port with
several registers may read worse by the spread of their credits. ``make handoff-sdc-test`` shows
the check failing on the project's SDC itself, on budgets without the clock arrival and on
output delays with 5 ps more credit than the timer gives. At both levels, in both modes and at
every corner, each port reads within 0.01 ps of the project's SDC, so the worst slacks are the
sign-off ones. At the top the worst output hold is +60.5 ps at SS and +21.4 ps at FF
(``checks/sdc_func_ss.txt``, ``checks/sdc_func_ff.txt``).

Resets
------

rst_n (core) and lrst_n (link) are asynchronous, active low, and synchronized inside the block.
Each must be held low for at least 16 lclk cycles (16 ns), alone or, when both are asserted
together, for their overlap, with both clocks running. The first reset after power-up must be a
joint one. The derivation is in Aktobe-WDB plan, section Reset lengths, and the behaviour of
each port during each reset is in Aktobe-WDB interface, section Resets.

The link layer drives link_clean, a level on lclk. After any reset of the block the drain grants
nothing until link_clean has been seen high, so the link layer must raise it only when it holds
no RwD of this port that has neither completed nor been discarded, and no completion of one is
still to come. A link layer that raises it early can let an RwD from before the reset land after
a newer RwD of the same line.

Event counters
--------------

The three event counters (PARITY_ERRORS, POISONED_LINES, DROPPED_COMPLETIONS) count while events
go on, and a read returns one counter in one packet. CTRL[3] freezes all three at once
(Aktobe-WDB interface, section Configuration registers). Software takes a
consistent snapshot, or counts over a known interval, as follows:

#. Read CTRL and keep bits 0 and 2.
#. Write CTRL with bit 3 set and bits 0 and 2 as read (bit 1 at 0, or the write flushes).
#. Read CTRL again, which also shows that the freeze is set, then read the three counters. The
   counters stop changing two cycles after the freeze write issues, and each configuration
   read waits until the answer before it has left, so all three reads see the frozen values.
#. Write a counter to clear it, if the next interval should start from 0.
#. Write CTRL with bit 3 clear and bits 0 and 2 as before. Counting resumes, and events caused
   while the counters were frozen are lost.

Events caused within 8 cycles of the freeze write or of the release may be counted or lost
(Aktobe-WDB interface, section Requests that meet), so an interval is exact to 8 cycles at each
end.

rst_n clears the freeze with the counters, and lrst_n keeps both.

Scan
----

The block has 36 chains, all with their ports in the middle of the north edge. Bank b owns bits
4b to 4b+3, and at the top each of these chains passes exactly one bank's chain. Bits 32 to 34
are the top's own chains on clk and bit 35 its chain on lclk. The chains invert at every flop,
since the kit's scan flop has only an inverted output. scan_en selects shift and also opens
every clock gate. A chain takes the flops of one clock branch together, and where it passes to
the next branch it goes through a lockup latch (``scan_lockup_*``), which is transparent while
its clock is low. The latch neither inverts nor adds a shift cycle, and the next flop gets half
a cycle of hold.

.. list-table:: Scan chains (``wdb_top_chains.txt``, ``wdb_bank_chains.txt``)
   :header-rows: 1
   :widths: 16 10 18 12 44

   * - chains
     - clock
     - flops
     - latches
     - first and last flop
   * - 0 to 31 (4 a bank)
     - clk
     - 1,604 to 1,619
     - 98 a bank
     - bank chain 0 starts at ``g_entry[16].u_entry.tag[40]``, the others as the file lists
   * - 32, 33, 34
     - clk
     - 1,785, 1,780, 1,790
     - 10, 2, 16
     - ``u_host_input.write_skid[84]``, ``u_steering.wr_data[95]`` and
       ``u_steering.host_wack_tag[4]`` first
   * - 35
     - lclk
     - 1,064
     - 1
     - ``u_reset_sync.u_sync_link.stage1[1]`` to ``u_rwd_fifo.link_rwd_data[119]``

Each chain's full order stands in the chains file of its level, from scan_in to scan_out.

Power
=====

The block's supply is a dense M8 and M9 mesh, and its supply pins are the M9 straps (2 um wide,
VDD and VSS alternating every 4 um). The chip feeds them from bumps of 16 um, 50 um apart on each
rail, with the VDD and VSS columns interleaved. The drop figures assume three feed points on
each M9 strap of the bump's own net under each bump, 6 um apart, as ``signoff/wdb_top.toml``
lists them under ``[power]``. The top's static drop is held to 2.0% and each bank's to 0.5%,
which together use the 2.5% that the chip allows each rail.

.. list-table:: Static drop
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - limit
     - measured
     - run
   * - wdb_top, VDD and VSS
     - 2.0%
     - 1.47% and 1.78%
     - ``clean_17``
   * - wdb_bank
     - 0.5%
     - 0.29% and 0.33%
     - ``clean_17``

M8 and M9 carry power only.

Routing over the block
======================

The block's signals use M1 to M7. Every fourth M7 track over the top is left empty for the
chip's own routes, and every eighth M6 track over each bank (``build/rules/rules.tcl``, derived
from the kit's technology LEF and track script). The M7 tracks have a pitch of 0.064 um with
the first at x = 0.016 um, so the reserved ones stand at x = 0.016 + 0.256k um, 3,919 of them
across the die. In the bank's own frame the reserved M6 tracks stand at y = 0.016 + 0.512k um,
162 of them. The banks are placed at x = 5.472 + 125.28b um and y = 51.84 um (b = 0 to 7), and
51.84 um is a multiple of the 0.064 um M6 pitch, so in the block's frame bank b's reserved M6
tracks stand at y = 51.856 + 0.512k um, from x = 5.472 + 125.28b um to x = 120.654 + 125.28b um,
on the top's own M6 tracks. The top's floorplan puts a routing obstruction on each of these
tracks, so the top's wires keep off them.

The top's LEF leaves each reserved M7 track open over the die's whole height, and each bank's
reserved M6 tracks open over that bank's whole width. A track is open between the nearest
shapes of its layer on either side, and never wider than the gap between the wires of the
neighbouring tracks (0.096 um). A track whose full opening would leave its region (the die for
M7, the bank for M6) is not opened, and the step that writes the LEF fails when a shape of the
block closes a reserved track or when a region's tracks miss the block's own tracks of the
layer. On the final top 3,917 of the 3,919 reserved M7 tracks are open, each 0.096 um wide, and
the other two lie too near the die's edges for the full opening. Over each bank 161 of its 162
reserved M6 tracks are open, each 0.096 um wide, and the one at y = 0.016 um in the bank's frame
lies too near the bank's edge (``build/handoff/wdb_top/logs/lef.log``, one line for the die and
one for each bank, run ``clean_17``). The bank's own LEF opens the same 161 tracks, and the top
reads that same abstract of the bank.

Manufacturability rules
=======================

The project checks three rules on every routed level. The chip can check the same rules on its
own layout around the block.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - rule
     - what must hold
   * - clock layers
     - A clock net between the root and the last buffer stage's inputs routes on M5-M6 in a
       partition and on M6-M7 at the top. Other layers are allowed only within 2 um of the
       net's own pins.
   * - padding
     - Every core cell with six or more signal pins keeps at least one free site on each side.
       Fill and decap cells do not count.
   * - reserved tracks
     - No wire, via or supply strap touches the centre line of a reserved track. At the top
       this holds for the top's M7 tracks over the die and for each bank's M6 tracks over that
       bank. Reserved tracks must also lie on the level's own tracks of their layer.

The check runs on any DEF or database of either level with one command:

.. code-block:: sh

   make rules-check DEF=build/wdb_top/final.def
   make rules-check DEF=chip.def ROLE=top MACRO_LEFS='fakeregfile_64x64.lef wdb_bank.lef wdb_top.lef'

A DEF whose design is ``wdb_bank`` is judged as a partition and any other as a top. ``ROLE``
overrides that, and a database (``.odb``) needs it. ``CLOCK_PORTS`` names the clock roots to
trace (``clk`` in a partition, ``clk lclk`` at the top), and ``MACRO_LEFS`` the LEFs of the
macros that the DEF places. At the top, ``PARTITIONS`` names the masters of the partitions
(``wdb_bank`` by default), and each of their instances is judged on its own reserved tracks.
The report is written to ``build/rules/check_NAME.txt`` (or ``RULES_REPORT``) and printed, one
line each, as below. The command exits with 1 if any exception is found, and also when the
check cannot finish.

.. code-block:: text

   note: clock layers M6-M7: 138 clock nets above the last buffer stage, 138 of them routed
   note: padding: 2272 padded cells placed
   note: reserved tracks over u_bank0: every 8 M6 track, 2360 M6 shapes checked
   ...
   note: reserved tracks over u_bank7: every 8 M6 track, 2340 M6 shapes checked
   note: reserved tracks over die: every 4 M7 track, 219607 M7 shapes checked
   exception: clock_layer NET LAYER (X0 Y0) (X1 Y1)
   exception: padding INSTANCE west|east NEIGHBOUR
   exception: reserved_track NET LAYER (X0 Y0) (X1 Y1) over REGION
   exception: reserved_grid LAYER (x|y OFFSET + STEP k) over REGION
   exceptions: 0

Coordinates are in database units (1 nm), and REGION is ``die`` or a bank instance. The notes
above are from the final top of run ``clean_17``, on which the check found no exception. The
final bank gave none either (199 clock nets, 5,170 padded cells, 19,780 M6 shapes).
``make rules-check-test`` runs the command on three small bad layouts, a partition
(``tests/cases/rules_bad.def``), a top (``rules_bad_top.def``) and a top with two placed
partitions (``rules_bad_banks.def``), and passes only if each fails with exactly the exceptions
listed beside it (``tests/cases/NAME.exceptions``).

Spare cells
===========

Both levels carry spare cells for a functional fix made in metal only (Aktobe-WDB plan, section
Spare cells). Each bank holds 10 groups of 32 cells and the top 55 groups of 19 (run
``clean_17``), so the block has 8 x 320 + 1,045 = 3,605 spares. Every spare is fixed, its inputs
are tied to its group's own TIELO cells and its outputs are open. Spare flops see no clock and
are on no scan chain.

``make handoff`` writes the spare list of each level, ``wdb_bank_spares.csv`` and
``wdb_top_spares.csv``, from the final database and names it in the manifest. A line gives the
instance, its cell, its group, its lower left corner in um, its orientation, its state (used or
unused) and the nets on its inputs and outputs (the tie nets for an unused spare). A bank's spares stand in each of the eight bank instances under the same names, so
group ``g04`` of ``u_bank5`` is ``u_bank5/spare_g04_*``.

A metal-only change keeps every layer below M1 as released: well, fin, gate, dummy gate, gate
cut, active, the N and P selects, the Vt implants, SDT, LIG, LISD and V0. It may change M1 to M9
and the vias V1 to V8. A change inside a bank changes the bank's layout, so all eight instances
change with it and the top's GDS is merged again with the new bank. The change takes spares of
the groups nearest the logic it alters (the list gives their places), moves their inputs from
the tie nets to the function's nets, drives the new loads from their outputs and routes only the
touched nets again. A spare flop's clock pin goes on the leaf net of a neighbouring flop of the
same clock, and it joins a scan chain only if the fix must be testable, in which case the chains
file is written again. A changed level must show that its new netlist is equivalent to the
changed RTL, that it passes sign-off, and that the base layers of its new GDS equal those of the
released GDS layer by layer (``make base-layers RELEASED=old.gds CHANGED=new.gds``).

Estimates
=========

The SRAM has a typical Liberty view only, which serves every corner under a 10% derate. Every
timing figure through an SRAM is therefore an estimate. That covers the bank's read path and the
minimum periods of its models (903 ps at SS), the top's FIFO paths and the minimum periods of
its models (868 ps on clk at SS, ``logs/lib_func_ss.log``, run ``clean_17``). In each bank the SRAMs draw 32.08 of
its 39.55 mW (``clean_17``, ``macro_power_mw``), and the top's 440.33 mW counts the eight
banks at that figure (``clean_17``), so power and the drop figures that follow from it are
estimates too. Each SRAM clock pin is gated by its port's access (Aktobe-WDB plan, section
Memory clocks), so a workload that writes or reads more often than the sign-off workload draws
more SRAM power, up to 8.3 mW an SRAM with every port used in every cycle.
