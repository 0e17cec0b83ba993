=========================
Aktobe-WDB design review
=========================

The plan was reviewed against concrete cases, each worked through it step by
step, once and then a second time. Each row below is a case that showed a
fault, and each fault was fixed in the plan before the RTL. Every run named
below exists. The bench and model runs pass. Layout runs give their result
where it is not a pass. The stimulus and checks of each test are in
Aktobe-WDB plan, section Review cases.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A write to bank 3 waits for a credit, and a read of the same line
       accepted a cycle later overtakes it and returns old data. A
       configuration packet decoded at T0 would also act ahead of that write.
     - high
     - Writes and reads issue in arrival order across both channels, and
       configuration packets act at issue.
     - top bench run directed (credit stall), pipeline model
   * - R2
     - The pre-chosen entry is allocated in one cycle and still looks free,
       so a second write in the next cycle takes the same entry and the first
       line is lost.
     - high
     - The chooser takes the lowest free entry other than its current choice
       and loads only when an allocation used the choice.
     - bank bench run alloc, top bench run directed, pipeline model
   * - R3
     - A result and a release from two banks collide on one bus, a hold
       inserted after its own release hangs, and a merge and a free in one
       cycle return a single credit.
     - high
     - Separate result, forward and release fields, a two-bit credit, and a
       read whose entry is freed in its lookup cycle is a miss.
     - bank bench run sweep, top bench run directed
   * - R4
     - A read that misses waits behind a full Req FIFO while a later full
       write of its line leaves first, so the read returns the newer data.
     - high
     - None needed in the design. The order of a Req against writes of its
       cycle or later is free, stated in Aktobe-WDB interface, and forwards
       stay exact.
     - top bench run directed (Req against a later write), message model
   * - R5
     - A line waiting for an older SENT entry of its address sits in the
       single drain register and blocks its bank for about 150 cycles.
     - medium
     - Only lines with no live older entry enter the drain register.
     - bank bench run order, top bench run repeat_line
   * - R6
     - After lrst_n an entry is sent again with the same tag, and the late
       completion of its first send frees it, and later a new line in it.
     - high
     - A generation in the RwD tag, advanced at each grant and cleared only
       while both resets are asserted.
     - top bench run reset_link, bank bench runs requeue and genclear
   * - R7
     - rst_n alone resets only the read side of the completion FIFO, so old
       completions replay into emptied banks and credits pass ENTRIES.
     - high
     - Either reset empties both sides of each crossing FIFO through a
       handshake, and stale completions fail the state and generation check.
     - top bench run reset_core (completion, RwD and Req crossing sweeps,
       handshake sweep)
   * - R8
     - lrst_n alone drops the misses waiting in the Req FIFO, and the home
       agent waits for them for ever.
     - high
     - A read stays in the hold table until the link has taken its Req, and
       reads not taken are pushed again after lrst_n.
     - top bench run reset_link (Req FIFO full and empty)
   * - R9
     - The scan flops have no reset pin, and an entry behind a clock gate
       that no write opens during reset stays SENT.
     - medium
     - Clock gates in front of flops that reset are enabled during reset.
     - four-state run of the top bench, bank bench run reset
   * - R10
     - With the bumps taken as points, the top's IR drop scales to about
       4.1% against a 1.5% share.
     - high
     - The bumps are 16 um pads with sources under each, a dense M8 and M9
       mesh, and a split of 0.5% in a bank and 2.0% at the top.
     - static IR drop in sign-off: the bank passes (0.28%), the top passes
       at 1.65% on VSS and 1.57% on VDD (clean_2)
   * - R11
     - An 8-way OR at T2 puts four forward returns and both request buses
       through the cut beside the middle, 2,755 wires against about 2,000
       tracks.
     - high
     - The returns are chains with one merge stage beside each bank, kept
       through synthesis and placed by script.
     - top global route trials top_groute_1 to top_groute_5 (runs table)
   * - R12
     - At 108 x 85 um the bank leaves too little room for its cells at 60%,
       and with hold buffers it starts near 70%.
     - medium
     - The bank is sized from placed cell area, first 115 x 92 um, and
       ENTRIES is set against placed cells.
     - floorplan check and bank sign-off utilization (bank_place_1, bank
       sign-off)
   * - R13
     - 3.6 um SRAM channels have 175 tracks for 206 nets at the north
       mouth, and hold buffers crowd the same mouths.
     - medium
     - 4.4 um channels, one mask net per byte, and forward data taken north
       over the SRAMs on M5, about 90 nets a mouth.
     - bank global route trial bank_place_1 (2 M5 gcells over) and the bank
       sign-off routing
   * - S1
     - The link holds RwD A=v0 when a reset of either domain ends. A new
       write A=v1 leaves at once, and the device may apply v1 before v0.
     - high
     - No RwD is granted after a reset until link_clean has been seen high.
     - top bench runs reset_core and reset_link (old RwD against a new write),
       message model
   * - S2
     - A joint reset clears the generations, line B takes entry 0 with the
       first generation again, and the late completion of line A frees B.
     - high
     - The same link_clean rule, counted only once the completion FIFO is
       empty. Completions before it find no SENT entry and are dropped.
     - top bench run reset_both (old completion), message model
   * - S3
     - The link takes a Req in the cycles before the link side sees lrst_n,
       the core does not learn of it, and the Req is sent twice.
     - high
     - The link side stops link_req_valid and keeps its count of taken Reqs
       until the core has captured it and retired those reads.
     - top bench runs reset_link and generations (Req crossing sweeps),
       message model
   * - S4
     - The bank fills, the chooser finds nothing and never loads again, so
       the write after a completion takes a stale choice.
     - high
     - The choice has a valid bit, and the chooser also loads whenever the
       choice is not valid.
     - bank bench run full, top bench run directed (credit stall), pipeline
       model
   * - S5
     - Constant forwarded reads of a full line keep the read port busy, so
       no drain loads and a held read does not return.
     - high
     - After 8 lost cycles the bank raises rd_throttle and the steering
       leaves it one free read slot.
     - bank bench run starve, top bench run directed (forward storm), pipeline
       model
   * - M1
     - Found by the message model. After a joint reset the link delivers the
       old completion of entry 0 and then raises link_clean. The completion
       is still in the completion FIFO when the first new grant makes entry 0
       SENT with the cleared generation, and it frees the new line.
     - high
     - The link side counts link_clean only while its view of the completion
       FIFO is empty, so every completion taken before link_clean has been
       popped before grants resume.
     - message model (fault variant 3), top bench run reset_both
   * - M2
     - Found by the pipeline model. With the chooser told to skip its current
       choice always, a full bank whose choice register still names a busy
       entry keeps skipping the one entry that is freed, and a write reaches
       B1 with no choice.
     - high
     - The current choice is skipped only while it is valid.
     - pipeline model (fault variant 4), bank bench run full
   * - P1
     - Found at the top's first routing. The write bus, the forward and
       result returns and the drain return cross up to 550 um of the strip in
       one cycle. After routing they miss 952 ps by up to 167 ps, with the
       gates and repeaters taking 400 to 700 ps of each path.
     - high
     - Partly fixed in the layout, with no change to the pipeline. The
       broadcast buses get straight repeater trunks and the chain links one
       repeater each, and the timing stages read the bank's view of each
       corner. The banks' returns are zero without their valid, so the merge
       stages are a plain OR and the capture gates open ahead of the merged
       valid, and the late clocks are gone. With the top's ECO repairing to
       a 50 ps margin, every cross-strip class has at least 12.1 ps of
       sign-off setup slack (clean_2). A register stage in each half
       of the chains was not needed; it would add a cycle to every bank's
       latency and needs this review again before it is built.
     - runs wdb_top_route (top_groute_1 to top_final_1), wdb_top_closure,
       wdb_closure_returns (top_r2, r2_slack), wdb_top_drop (r6_slack),
       clean_2

Counter freeze
==============

The plan of the counter freeze (CTRL[3]) was reviewed against the requirements and the rest of
the project, and the cases below were worked through it. Each row gives the fix and the test or
run that covers it. The freeze tests run in the top testbench, in its freeze run and at the end
of its directed run, which is the one that sign-off runs. ``make freeze-bench-test`` runs the
freeze run on the RTL and on six mutants of the freeze (``tests/cases/freeze_mutant_*.patch``),
and fails unless the run passes on the RTL and catches each mutant.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The freeze put into ``rtl/`` and ``tb/`` makes ``make`` synthesize and lay out a new
       top, so the base layers, the placed cells and the XOR all differ. Built instead from
       release 1.4's tree, the base's synthesis lacks the freeze, so sign-off's equivalence of
       the changed netlist against it fails, and so does the bench.
     - high
     - The freeze is in ``rtl/`` and ``tb/``, and ``make`` synthesizes and lays out the top
       from it, so the netlist and the bench that sign-off checks both hold the freeze. The top
       is a layout of its own, base layers included. The banks are the bank's hand-off layout,
       equal to release 1.4's.
     - sign-off of ``wdb_top`` (equiv, rtl), ``make freeze-bench-test``, ``make bank-digests``
   * - E2
     - The change stage moves a spare's inputs off its tie net. The tie nets are dont_touch as
       well as the spares, so an edit that does not lift it is refused and the stage stops at
       its first edit.
     - medium
     - The freeze is in the RTL and takes no spare, so no tie net is edited. A change in metal
       lifts dont_touch on each net that a pin leaves or joins and sets it again straight after
       (Aktobe-WDB plan, section Metal-only changes).
     - the spare check of the top (``make spare-check-wdb_top``), which finds every spare
       tied to its group's TIELO cells and its outputs open
   * - E3
     - A freeze and a counter clear in one cycle. Both are configuration writes on the host
       write channel, which takes one packet a cycle, so the case cannot occur and its test
       would assert nothing.
     - low
     - The outcome table says that the case cannot occur. The freeze and a clear in
       consecutive packets are tested.
     - top bench run freeze: a clear in the packet after the freeze and in the packet before
       its release
   * - F1
     - An event caused near the freeze write or its release: the event reaches its register
       some cycles after its cause, so its count depends on where the cause lies.
     - medium
     - Within 8 cycles of either write the outcome is free, and outside it is fixed (counted
       before the freeze and after the release, lost between).
     - top bench run freeze, random_config with CTRL[3] written at random
   * - F2
     - A configuration read and a CTRL write accepted in one cycle.
     - low
     - The read is ordered first and returns the old CTRL[3], as for the other bits.
     - top bench run freeze
   * - F3
     - The freeze set over rst_n alone or lrst_n alone, with an access in the first cycle after.
     - medium
     - rst_n clears the freeze and the counters, and lrst_n keeps both.
     - top bench run freeze
