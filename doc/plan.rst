================
Aktobe-WDB plan
================

Aktobe-WDB is the CXL.mem write data path of one x16 root port, built on
ASAP7 for a 952 ps core clock. The home agent sends 64-byte line writes with
byte enables, at up to one per cycle. We combine them per line in eight banks
interleaved on address bits [8:6], and send each line to the link layer as an
M2S RwD once it is full, once it has aged out, or once a read needs it. Host
reads are looked up in the same banks. A read that hits a full line gets the
data back at once, a read that hits a partial line waits until that line has
completed and then leaves as an M2S Req, and a read that misses leaves as an
M2S Req straight away.

The block has two levels. ``wdb_bank`` is one bank, hardened once and placed
eight times (``u_bank0`` to ``u_bank7``). ``wdb_top`` holds the banks, the
steering, the drain arbiter, the hold table, the configuration registers and
the crossings to the link clock. The ports and registers are specified in
Aktobe-WDB interface, and this document explains how the design behind them
works and how big it is.

Bank entries
============

A bank has ENTRIES entries (24 in the package, any value from 8 to 28 is
allowed). Each entry holds one line: its tag (address bits [51:9], 43 bits),
a 64-bit byte mask, a full bit, a poison bit, an age counter, a generation, a
youngest flag and a link to the next older entry of the same line. The line
data lives in row ``e`` of the bank's SRAMs, where ``e`` is the entry index,
and rows ENTRIES to 63 stay unused.

.. list-table:: Entry states
   :header-rows: 1
   :widths: 15 85

   * - state
     - meaning
   * - FREE
     - holds nothing and can be allocated
   * - OPEN
     - takes further writes of its line (merges)
   * - CLOSED
     - waits to drain, no longer takes merges
   * - SENT
     - granted to the link as an RwD, waits for its completion

.. list-table:: State transitions
   :header-rows: 1
   :widths: 18 18 64

   * - from
     - to
     - when
   * - FREE
     - OPEN
     - a write allocates the entry and leaves the line partial
   * - FREE
     - CLOSED
     - a write allocates the entry and fills the line, or combining is off
   * - OPEN
     - CLOSED
     - a merge fills the line, the entry's age runs out, a read hits the
       partial line, a flush arrives, or a younger entry of the line
       allocates
   * - CLOSED
     - SENT
     - the drain arbiter grants the entry (the generation advances)
   * - SENT
     - FREE
     - a completion arrives with the entry's current generation
   * - SENT
     - CLOSED
     - requeue is asserted (link domain in reset)
   * - any
     - FREE
     - the bank reset

A write looks for the OPEN entry of its line. If there is one, and combining
is on, the write merges into it. Otherwise it allocates a FREE entry, even
when CLOSED or SENT entries of the same line exist. The new entry becomes the
line's youngest, and its older link points at the previous youngest. Only the
youngest entry of a line takes merges and answers reads, so when combining is
off and a write allocates behind an OPEN entry of its line, that entry is
CLOSED in the same cycle.

The age counter of an entry is loaded with AGE_LIMIT when the entry is
allocated and counts down each cycle while the entry is OPEN. The entry is
CLOSED at the edge after the counter reaches 0, so a write issued up to
AGE_LIMIT + 1 cycles after the one that allocated the entry still merges (one
cycle with AGE_LIMIT = 0), and a new AGE_LIMIT applies to entries allocated
after it. We keep
the full bit in a flop rather than reducing the 64-bit mask in the loop, and
a line that becomes full is CLOSED in the same cycle, and no full line stays
OPEN.

A CLOSED entry is drainable only when no older entry of its line is still
live (not FREE). RwDs of one line therefore leave and complete in the order
the lines were allocated. A line that waits for an older one stays out of the
drain register and does not block the other lines of its bank.

Pipeline
========

Latency inside the bank is counted in clk edges from edge 0, the edge at which
the bank's input flops capture a request. The top drives the bank inputs
from flops one cycle earlier, and the bank outputs come straight from
flops, so both sides of the strip-long buses get most of a cycle.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 10 20 70

   * - stage
     - place
     - work
   * - T0
     - top, north middle
     - host input registers with skid, configuration decode
   * - T1
     - top, north band
     - steering register, issue in arrival order, host_wack, broadcast of
       the write and read buses
   * - B0
     - bank, north edge
     - input registers (edge 0)
   * - B1
     - bank
     - tag compare for the write and the read, youngest-hit select, merge or
       allocate, forward, hold or miss decision, entry state update
       (edge 1)
   * - B2
     - bank
     - SRAM write of row, data and mask, or SRAM read launch (edge 2)
   * - B3
     - bank
     - SRAM read data, parity check, forward and drain output registers
       (edge 3)
   * - T2
     - top, middle
     - last merge stage, forward output register, drain capture into the
       RwD FIFO

The bank answers a read with its result at edge RES_LAT = 1, and a forward
of a full line with its data at edge FWD_LAT = 3. A completion frees its entry
and reports the release at edge REL_LAT = 1. A granted drain drives its return
at edge 1 after the grant. The north merge chain adds one stage, so a result
reaches the hold table at edge 2 and a forward reaches host_fwd at edge 4,
five cycles after the read was issued at T1. A release travels the south
chain with the same one stage, so it also reaches the hold table at edge 2 of
its completion.

For example, take a partial write W of line A to bank 3, issued at T1 in
cycle 10, so that bank 3 captures it at edge 11. In the B1 cycle after edge 11
the bank finds no OPEN entry of A, allocates the pre-chosen entry 5 as OPEN and
sets its mask. The SRAM write of row 5 happens at edge 13. A read R of A
issued in cycle 11 is captured at edge 12, sees entry 5 in its B1 cycle, finds
it partial, closes it and returns RES_HOLD on entry 5 at edge 13. The hold
table sees it at edge 14.

B1 is the one loop that must close in one cycle, because a write's state
update must be seen by the next cycle's read compare. It holds the two 43-bit
compares over ENTRIES entries, the one-hot youngest-hit select (the youngest
flag makes the hit one-hot with no priority chain), the decision and the
update. A write and a read captured at the same edge do not see each other.
A read captured one edge after a write sees it.

Allocation uses a free entry chosen in the cycle before. The chooser keeps a
choice and a valid bit. It takes the lowest FREE entry other than the current
choice while that choice is valid (an invalid choice excludes nothing), and it
loads in any cycle in which an allocation used the choice and in any cycle in
which the choice is not valid. Two allocations in consecutive
cycles therefore get different entries, and a bank that has filled up
recovers its choice in the cycle after a completion frees an entry. A freed
entry's credit reaches the steering at least two cycles later, so the choice
is always valid by the time the next allocating write arrives.

SRAM ports
----------

Each SRAM has one write port and one read port. B2 uses the write port for
the write captured at the previous edge. The read port serves forwards first,
because their latency is fixed, and drain loads take the cycles that no
forward uses. A row is never read and written at one edge. A forward reads
only a full line, which is CLOSED or SENT and takes no writes, and a line that
a write has closed is read for its drain only after that write has reached
the SRAM.

Constant reads of a full line would otherwise hold the read port for ever. So
when the drain has waited for the read port for 8 cycles in a row, the bank
raises rd_throttle. The steering then issues no read to that bank, the read
port gets a free cycle for the drain load, and the bank lowers rd_throttle
when the load has launched. Reads already issued when rd_throttle rose still
arrive, which is why the bank keeps it high until the load is on its way.

Order
=====

The steering issues writes and reads in arrival order across both channels,
one write and one read at most in each cycle. A read and a write accepted in
the same cycle are ordered read first, so the read does not see that write. A
read accepted after a write is issued no earlier than the cycle after that
write, and a read therefore waits behind an earlier write that is waiting for
a credit. Configuration packets take the write slot of their cycle and act at
issue, in order with the writes.

A forwarded read sees exactly the writes accepted before its cycle. A read
that leaves as a Req (a miss, or a hold that was released) sees all writes
accepted before its cycle, because all older entries of its line have
completed at the device by the time its Req can leave. It may or may not also
see writes accepted in its cycle or later, because the link orders Req and RwD
independently of each other. The home agent does not write a line that it is
reading, so we leave that order free.

Credits
=======

The top keeps a credit count for each bank, ENTRIES after rst_n. Issuing a
write to a bank spends one. Each cycle the bank returns on credit[1:0] one
credit for a write that merged instead of allocating and one for an entry
that a completion freed, so a merge and a free in the same cycle return two. At all
times the credits held by the top plus the live entries of the bank, with the
writes and returns in flight counted, equal ENTRIES. A write whose bank has no
credit waits at the steering, and everything accepted after it waits with it.

Hold table
==========

The hold table has 16 slots. Each bank read is given a slot at issue and
sends the slot number with it to the bank. The bank's result then decides
what happens to the slot. Configuration reads take no slot. One of them is in
flight at a time, and the steering holds the next until its answer has left.

.. list-table:: Read results
   :header-rows: 1
   :widths: 15 85

   * - result
     - slot
   * - RES_FWD
     - freed when the forward leaves on host_fwd
   * - RES_MISS
     - pushed to the Req FIFO and kept until the link has taken the Req
   * - RES_HOLD on entry e
     - waits for the bank's release of entry e, then pushed like a miss

Misses and released reads go to the Req FIFO one per cycle. Because a result
and a release travel with equal latency, a release always reaches the table
after the hold that it answers, and a read whose entry is freed in its
lookup cycle comes back as a miss. host_rd_ready is low unless the table has
room for all reads in flight.

Drain
=====

The bank loads its next drainable line into its drain register through the
SRAM read port, checks the parity of the bytes in its mask and raises drn_req
(a level). The bank picks among drainable lines round robin over the entry index.
The top's arbiter grants one bank per cycle, round robin, while the RwD FIFO
has room for all grants in flight. It never grants a bank in the two cycles
after granting it, which gives the bank time to lower drn_req or load its next
line. The grant is a one-cycle pulse on drn_gnt. At edge 1 after it the entry
becomes SENT, its generation advances and the drain return drives drn_valid
with the line for one cycle. drn_req drops at edge 1 unless the next line is
already loaded.

The forward, result, release and drain returns are OR chains. Beside each
bank's pins a merge stage (kept through synthesis) gates the bank's fields
with their valid and ORs them into the passing bus, banks 0 to 3 chaining east
and banks 7 to 4 west to the middle, where T2 ORs the two halves. The chain is
legal because at most one bank drives each return in a cycle: the steering
issues one read per cycle, the arbiter grants one bank per cycle, and one
completion per cycle is routed to the banks.

RwD tag and generation
======================

The RwD tag is {generation, bank, entry}, with GEN_W = 16 − 3 − ENTRY_W bits of
generation (8 bits for 24 entries). An entry advances its generation at
each grant. A completion frees an entry only if the entry is SENT and the
generation in the tag matches. Any other completion is dropped and counted.
The generations are not reset by rst_n. They clear only while both resets are
asserted, so that a completion from before a reset of one domain cannot
free a later send of the same entry.

Configuration
=============

Configuration packets arrive on the host write channel with cfg = 1. The
address field selects a register and data[63:0] holds the value. A read with
cfg = 1 is answered on host_fwd in the slot that a forward issued in the same
cycle would take. The registers are CTRL (combine enable, flush, parity error
injection, counter freeze), AGE_LIMIT and three saturating counters of parity
errors, poisoned lines and dropped completions. Their layout is in Aktobe-WDB
interface, section Configuration registers. The top sends combine, inject and
the age limit to all banks as static levels, and a flush as a one-cycle pulse that
travels with the write bus, so it closes the lines of all writes issued
before it and none issued after it.

Counter freeze
--------------

CTRL[3] stops all three counters at once, so that software can read them as
one snapshot or count over a known interval. The banks' event pulses
(ev_parity, ev_poison, ev_drop) are first captured in one register for each
bank and kind, 24 in all, and each counter adds up its eight registers in the
next cycle. While the freeze register is 1 these event registers load 0, so no
counter counts and the events of that time are lost. A write to a counter still
clears it, and a read returns the value held.

Every CTRL write loads the freeze register from data bit 3, together with bits
0 and 2, and it reads back as CTRL[3]. rst_n resets it to 0 and clears the
counters, and lrst_n leaves both alone. The freeze acts at issue, as every
configuration write does, and the events that meet it are given in Aktobe-WDB
interface, section Requests that meet.

Parity and poison
=================

SRAM 8 of each bank holds one even parity bit for each of the line's 64
bytes. A write stores the parity of the bytes it writes, or its complement
while parity error injection is on. Each SRAM read, for a forward or for a
drain load, checks the parity of the bytes in the line's mask. Bytes outside
the mask hold stale data from earlier lines and are not checked. A mismatch
sets the line's poison bit and the poison of the forward or RwD that carries
the data, and pulses ev_parity once for that read.

Poison is set on a line by a write with poison = 1 and by a parity error, and
stays until the entry is freed. The forward and the RwD carry it. A drain with
poison set pulses ev_poison, so a line that is sent twice after a link reset
counts twice.

Resets
======

rst_n resets the core domain and lrst_n the link domain. Both are active low
and asynchronous at the pins. Each is synchronized by two flops into every
domain that it resets and then acts as a synchronous reset, because the kit's
scan flops have no asynchronous reset. Clock gates in front of flops that
reset are enabled while the reset is asserted, so that those flops see it. The banks receive the core reset from the top, already synchronized, and
generation flops clear on gen_clear, which the top drives while both resets
are asserted.

Each crossing FIFO has two sides, and either reset empties both. Both pin
resets are synchronized into both clocks, so each side sees both resets
through its synchronizers and freezes at once. The link side stops its ports but keeps its
pointers. Once the resets are released, the core side runs a
request/acknowledge handshake with the link side, through two-flop
synchronizers in each direction. It waits until it sees the link side frozen,
captures the link side's count of taken Reqs and retires those reads, empties
the core sides and asks the link side to empty its sides. When that is
acknowledged, it lowers its request and waits for the link side to lower its
levels too. Each side runs again only when the handshake is back at rest, and
no port accepts a transfer while the logic behind it is in reset or in this
handshake.

.. list-table:: What each reset does to each unit
   :header-rows: 1
   :widths: 22 26 26 26

   * - unit
     - rst_n alone
     - lrst_n alone
     - both
   * - host input and steering
     - emptied, credits set to ENTRIES
     - keep working
     - as rst_n
   * - configuration registers
     - reset values
     - kept
     - reset values
   * - hold table
     - emptied, reads in flight are lost
     - retires reads whose Req the link took, pushes the others again
     - emptied
   * - banks
     - all entries FREE, outputs 0, generations kept
     - SENT entries go back to CLOSED (requeue), writes keep merging
     - all entries FREE, generations cleared
   * - drain arbiter
     - no grant until link_clean is seen high
     - no grant during requeue, then none until link_clean is seen high
     - as rst_n
   * - RwD, Req and completion FIFOs
     - both sides emptied
     - both sides emptied
     - both sides emptied
   * - link output registers
     - valids low during the handshake
     - valids low
     - valids low

rst_n alone loses the buffered lines, because the host side is reset with it.
lrst_n alone loses nothing that was accepted. Each line that was granted and
not completed goes back to CLOSED and drains again in its original order, and
each read whose Req the link had not taken is pushed again.

After any reset the arbiter grants nothing until it has seen link_clean high
through its synchronizer. The link layer asserts link_clean when it holds no
RwD from this port that has neither completed nor been discarded, and no
completion of one is still to come. Without this rule an RwD sent before a
reset could land after a newer RwD of the same line, and after a joint reset
an old completion could match a cleared generation and free a new line.
Completions that arrive before link_clean find no SENT entry and are dropped.

A completion that the block took just before link_clean rose is still in the
completion FIFO when link_clean arrives, and if it reached its bank after the
first new grant, it could free a new line whose generation matches after a
joint reset. So the arbiter counts link_clean as seen only in a cycle in
which the synchronized link_clean is high and the completion FIFO is empty.
For that check to hold, link_clean must pass at least one more lclk register
before its synchronizer than a taken completion passes before the FIFO's write
pointer moves, so that the pointers of all completions taken before link_clean
rose have crossed by the time link_clean is seen. A completion popped in that
cycle reaches its bank before any new grant can make an entry SENT.

On lrst_n the link side stops link_req_valid first, and keeps its count of
taken Reqs until the core side has captured it through the handshake and
retired those reads. A Req that the link took in the cycles before the link
side saw its reset is thus not sent again, and one that it did not take is
not lost.

Reset lengths
-------------

A two-flop synchronizer passes a level change within three cycles of its
receiving clock, counting a change that arrives just after an edge. The
handshake runs after the release, so it sets the time to recover but not the
minimum length. While the pin is low, the reset only has to reach each
domain and act there, and a joint reset must also clear the generations.

.. list-table:: What a reset must do while its pin is low
   :header-rows: 1
   :widths: 64 18 18

   * - path
     - cycles
     - time
   * - either reset to the core logic (synchronizer, one edge)
     - 4 clk
     - 3.81 ns
   * - either reset to the link logic (synchronizer, one edge)
     - 4 lclk
     - 4.00 ns
   * - joint reset to the generations (synchronizer, gen_clear register,
       bank pin register, one edge)
     - 6 clk
     - 5.71 ns

The longest path needs 5.71 ns, less than 6 lclk cycles. We set the minimum at
16 lclk cycles (16 ns) for rst_n alone, for lrst_n alone, and for the overlap
of both when they are asserted together. The spare 10 cycles leave room for
repeater registers on the 500 um reset runs to the banks if timing needs
them, and a longer reset costs nothing. Both clocks must run during a
reset.

The recovery is longest for lrst_n alone with the Req FIFO full of taken Reqs,
because the core side then retires eight reads, one per cycle, before it asks
the link side to clear.

.. list-table:: Recovery after lrst_n, worst case
   :header-rows: 1
   :widths: 64 18 18

   * - step
     - clk cycles
     - lclk cycles
   * - release reaches the core side
     - 3
     -
   * - link side seen frozen, its count settles
     - 2
     -
   * - taken reads retired
     - 8
     -
   * - clear request raised
     - 1
     -
   * - request reaches the link side
     -
     - 3
   * - link sides emptied, acknowledge raised
     -
     - 2
   * - acknowledge reaches the core side
     - 4
     -
   * - request lowered
     - 1
     -
   * - low request reaches the link side, link side runs and lowers its
       levels
     -
     - 5
   * - low levels reach the core side, core side runs
     - 4
     -
   * - total
     - 23 (21.9 ns)
     - 10 (10.0 ns)

The sum is 31.9 ns. The link ports open when the link side runs. The host
ports open as soon as the core reset is released after rst_n, and stay open
through lrst_n alone. Each port therefore accepts again within 40 cycles of
its clock after its reset pin rises. The arbiter grants only after the
core side runs and link_clean has been seen. The first reset after power-up
must be a joint one, because only that clears the generations.

Sizes and margins
=================

Throughput
----------

A line lives about 195 core cycles from its write to the return of its
credit, when the link returns each completion 160 lclk cycles after taking the
RwD.

.. list-table:: Lifetime of a full line
   :header-rows: 1
   :widths: 70 30

   * - step
     - clk cycles
   * - issue to allocation (T1, B0, B1)
     - 2
   * - closed at once, drain register loaded (B2, B3)
     - 3
   * - request, grant and drain return
     - 2
   * - merge chain, T2 capture, FIFO write
     - 2
   * - RwD FIFO crossing and link output register (5 lclk)
     - 5
   * - link to completion (160 lclk)
     - 168
   * - completion FIFO crossing
     - 5
   * - routing to the bank, release in B1
     - 3
   * - credit return to the steering
     - 3
   * - total, about
     - 193

With some arbitration wait we take 195 cycles. Eight banks of ENTRIES entries
then sustain 8 × ENTRIES / 195 lines per cycle, and the link caps the rate at
one RwD per lclk cycle, 952 / 1000 = 0.95 lines per core cycle. The target is
0.9 full-line writes per cycle at 24 entries and scales as 0.9 × ENTRIES / 24
below 24.

.. list-table:: Expected rate against target
   :header-rows: 1
   :widths: 25 25 25 25

   * - ENTRIES
     - 8 × ENTRIES / 195
     - expected (capped)
     - target
   * - 8
     - 0.33
     - 0.33
     - 0.30
   * - 16
     - 0.66
     - 0.66
     - 0.60
   * - 22
     - 0.90
     - 0.90
     - 0.83
   * - 24
     - 0.98
     - 0.95
     - 0.90
   * - 28
     - 1.15
     - 0.95
     - 0.90

The margin is about 5% at 24 entries and 9% at 8. The sign-off goal holds the
figure at 0.9, which needs ENTRIES of 22 or more.

The completion FIFO must take one completion per lclk cycle. Its pointer
round trip (write, three clk edges to see it, one to read, three lclk edges to
see the freed place) is about 8 lclk cycles, so we make it 16 deep. Reqs are
far rarer than RwDs, and the Req FIFO is 8 deep. The RwD FIFO is 64 deep, the
depth of its SRAMs, far more than the round trip.

Bank
----

The nine SRAMs (fakeregfile_64x64, 8.36 × 28 um) stand in one row with a
4.4 um channel on the west side of each, so the row is 9 × (8.36 + 4.4) =
114.8 um long and sets the bank width at 115 um. The height follows from the
placed cell area at 60% utilization. Our first estimate is 27,500 cells a bank,
6,000 of them scan flops at 0.365 um² (SDFHx1) and the rest at 0.135 um² on
average with padding and hold buffers, so 2,190 + 2,900 = 5,090 um² of cells.
At 60% that needs 8,480 um², and with the SRAMs' 2,110 um² the bank is
10,590 um², 92 um high. The first synthesis and placement reset these
figures, and ENTRIES is then set so that the placed total, hold buffers
included, comes nearest 260,000 cells.

The first synthesis and placement at 24 entries gave 20,788 cells in a bank
(5,814 flops, 100 clock gates, 9 SRAMs) and 5,890 um² of placed cells and
SRAMs. The bank is now 115.2 × 82.9 um, at 63% utilization after placement,
with 23,781 placed cells and 956 taps. The top synthesized to 25,902 cells and
placed at 58,478 (29,402 of them repair buffers on the long bus nets), so the
placed total is 8 × 23,781 + 58,478 = 248,726 before the clock trees and hold
repair, which add several thousand more. A trial synthesis at 28 entries gave
23,521 cells a bank, 2,733 more than at 24, so 28 entries would put the placed
total near 270,000 before the trees and hold repair. ENTRIES therefore stays
at 24, the count nearest 260,000 at that point.

After routing the total is higher than planned: 28,896 placed cells a bank
(3,968 of them hold buffers, most on scan paths between gated branches) and
82,709 at the top, about 313,900 in all. The top's excess is the repeaters on
the buses that cross the strip, about 18,000 of them on the broadcast trunks
and the links of the merge chains. Fewer entries cannot bring the total back,
since 22 entries would save only about 15,000 cells and fewer than 22 would
miss the sustained rate of 0.9 writes a cycle. A register stage in the long
chains (design review, row P1) would also cut most of those repeaters.

In release 1.2 the total came down to 8 × 27,660 + 60,885 = 282,165 placed cells, as sign-off
counts them, with the same RTL and ENTRIES. Three causes of hold buffers went. The chains now
cross between clock branches only through lockup latches (see Scan). The flow times its ECO on
the extraction that sign-off runs, so it no longer repairs the long chains to a 50 ps margin.
And hold repair no longer pads ends that meet their margin, nor repairs on estimated wires what
the extraction later reads as met. The bank keeps 846 hold buffers and the top 7,726, most of
the top's on the host and link inputs (Aktobe-WDB run records, hold buffers of the top).

Each SRAM channel carries the nets of the SRAM east of it. For SRAMs 0 to 7
the north mouth carries 64 data, 8 mask (one net per byte drives its eight
mask pins), 12 address, 2 enable and 2 clock nets, about 90 in all, because
the forward data goes north over the SRAMs on M5 from the read register south
of the row. SRAM 8 takes a separate mask bit for each byte, so its mouth
carries about 140. A 4.4 um channel has 122 M3 tracks (0.036 um pitch) and 91
M5 tracks (0.048 um pitch), about 190 after the supply straps and the clock,
so the busiest mouth is at about 75%. Over the SRAMs themselves, which block
only M1 to M4, the 515 forward wires have about 1,500 M5 tracks
(9 × 8.36 um at 0.048 um) less the supply straps.

Bands
-----

East-west buses run in the bands on M4 (0.048 um pitch) and M6 (0.064 um
pitch), both horizontal in the kit, which gives 20.8 + 15.6 = 36.4 tracks per
um of band height. M2 stays with the band's cells, and M7 (vertical) is
the only layer that can cross a bank.

The north band is sized by the cut beside the middle, where one half of the
band carries the whole write bus (620 shared wires, 11 configuration wires
and 4 write valids), the read bus (47 shared wires and 4 valids), one half's
forward and result chain (530 wires), 4 throttles and the four banks' scan and
reset wires (34). That is about 1,250 wires. At 55 um the band has 2,000
tracks, so the cut is at 63%. Below 70%, which we keep for vias and detours
down to the bank pins, the band could shrink to 49 um, and the remaining 6 um
is for the steering cells and the via stacks of the supply.

The south band carries at the same cut the drain chain (635 wires), the
release chain (6), the completion bus (13 shared wires and 4 valids), and
four banks' credits, events, requests and grants (28), about 690 wires
against 1,640 tracks at 45 um (42%). Its height is set by the row of ten RwD
FIFO SRAMs at its middle (28 um tall) and the link registers and arbiter next
to them, not by its tracks.

Strip
-----

Eight banks of 115 um with seven 10 um channels give 990 um, and the bands and
the bank row give 55 + 92 + 45 = 192 um. The strip is then about 990 × 192 um
(0.19 mm², a 5.2 to 1 outline). These are first figures and follow the bank
size when the first placement resets it. With the placed bank the floorplan
script makes the strip 1003.1 × 200.6 um (5.0 to 1), with a 65.88 um north
band and a 51.84 um south band.

RTL freeze and outline
----------------------

The RTL is frozen at commit 094b37a (Req FIFO output stage). Later RTL changes
need a reason from a report, a review finding or a failing test.

The outline at freeze follows from the bank. Its cells and SRAMs at 60%
utilization give 115.182 × 82.89 um. Eight banks, seven 10.098 um channels
(the bank pitch is rounded to the 0.144 um pin grid) and a 5 um edge at each
end need 1002.14 um. The 5:1 ratio gives a height of 200.43 um, which is
rounded up to whole rows (0.27 um) as 200.61 um, and the width is five times
that, 1003.05 um. The 117.72 um left over the bank row is split 55% north and
45% south in whole rows, 64.8 um and 52.92 um. The bank row must also stand on
the M6 grid, so that each bank's reserved M6 tracks (every eighth, at
y = 0.016 + 0.512k um in the bank) lie on the top's M6 tracks
(y = 0.016 + 0.064j um), where the chip's wires run. Its y is therefore a
multiple of 8.64 um, the least common multiple of the row height (0.27 um) and
the M6 pitch (0.064 um), and the south band is rounded to the nearest one,
51.84 um. That leaves 65.88 um north, and both bands stay above their floors of
55 um and 45 um from their tracks. The banks stand at x = 5.472 + 125.28b um and
y = 51.84 um, so their reserved M6 tracks lie at y = 51.856 + 0.512k um in the
top. The floorplan stage fails if a band falls below its floor or a bank's
tracks miss the top's. The die is 1003.05 × 200.61 um, 0.2012 mm².

Returns without valid masking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first change after freeze comes from the top's sign-off timing. Its worst
setup path at SS read::

  slack  max  setup  -0.002029  u_rwd_fifo.capture_data[487]$_DFF_P_/D  u_bank0/drn_valid

The merge stages ANDed each bank field with that bank's valid, so every
bank's drn_valid fanned out to about 640 gates at its stage before the data
could move on, and the merged valid then drove the RwD capture gate's enable
after crossing the strip. The forward return was built the same way. Three
clock gates had been delayed by about 40 ps and the end banks' clocks led by
up to 40 ps to cover these paths, which in turn broke the port skew limit on
the RwD capture registers (52.3 ps against 47.6 ps).

Now every bank drives its return fields at zero while their valid is low,
from flops at its pins (Aktobe-WDB interface, Bank returns). The drain moves
its held line into a return register at grant and zeroes it in the next
cycle, the forward register zeroes in the cycle after a forward, and the
result and release flops load zero without their valid. The merge stages are
a plain OR. The RwD capture gate opens on the drain arbiter's in_flight[2],
the cycle in which a granted return arrives, and the host_fwd register's gate
opens FWD_LAT + 1 edges after any bank read leaves the steering. The merged
valids now drive only a flop and a few gates each. The clock delays and leads
are removed from the tree stage. The bank gains about 600 return flops.

Floorplan
=========

The die is a 5:1 strip with the home agent north and the link layer south.
The eight banks stand in one row, ``u_bank0`` at the west, with 10 um channels
between them (12 um at most). The north band holds the write and read buses,
the forward and result chain and the steering at its middle, and the south
band holds the drain and release chain, the arbiter, the ten RwD FIFO SRAMs
and the link ports at its middle. The merge stages ``u_merge_north0`` to
``u_merge_north7`` and ``u_merge_south0`` to ``u_merge_south7`` are placed by
script beside each bank's north and south pins. Host ports lie on the north
edge, with clk, rst_n, scan_en and the scan ports at its middle, and the link
ports, lclk and lrst_n lie at the middle of the south edge.

In a bank the nine SRAMs stand in one row across the middle, oriented so that
their pins face west into the 4.4 um channels. Input registers, tag CAM and
entry state lie north of the row, and the read path, drain register and
forward register south of it. The bank's pins are on M3 and M5. The north edge
has the write and read inputs, the configuration levels, the results, the
forward return, rd_throttle, clock, reset and scan (about 1,220 pins). The
south edge has the drain, grant, requeue, gen_clear, completion, release,
credit and event pins (about 665). The north edge offers 3,190 M3 and 2,390
M5 tracks, so its pins use about a fifth of them. Pins follow the order of the
top's buses.

Banks route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power.

Power
=====

A bank's grid uses M1 and M2 rails with M5 and M6 straps and has its supply
pins on M6. M5 straps run over each SRAM's M4 supply pins. The top's grid is
a dense M8 and M9 mesh that reaches the banks' M6 pins through M7 vias placed
clear of the reserved M7 tracks. The chip feeds the M9 straps at its bumps,
16 um pads 50 um apart on each rail, and the points under each pad are the
top's power sources.

Sign-off draws a bank's current from the middle and both ends of each of its
M6 supply pins, so the top puts a short M7 stub at each of those points, from
the pin up to the nearest M8 strap of its net. Without them the nearest M7
strap could lie 1.5 um along a 0.288 um pin, behind a three-cut V6, and
``u_bank0`` read 13.1 mV on VSS (1.87%). In the RwD FIFO row the memory
grid's M6 straps run on across the channels between the memories, so the
cells there are not fed through several um of a 0.12 um M5 strap alone.
An M5 strap that runs beside a bank stops four M4 tracks short of the bank
row's south edge, which lies on an M4 track. Two tracks short, as the grid
tool leaves it, a wire into a bank pin near the corner ran beside the strap's
end closer than the 0.072 um that a 0.12 um strap needs.

The bank row draws about 5 W/mm², the SRAMs at 2.5 mW each and the logic, so a
bump feeds about 2,500 um² × 5 W/mm² = 12.5 mW, or 20 mA at 0.63 V. The static
drop allowed per rail is 2.5% of the supply, and since the drops of the two
levels add, we split it as 0.5% in a bank (M6 pins down to the rails, a short
path) and 2.0% at the top (bump down to the bank pins, where most of the path
lies).

Clocks
======

clk (952 ps) drives the host ports, the steering, the banks, the arbiter and
the core sides of the crossings. lclk (1000 ps) drives the link ports and
the link sides. The two are asynchronous. In the shift mode both
run at 10 ns with scan_en at 1.

clk enters at the north middle. Its top tree runs on M6 and M7 to the eight
bank clock pins and the top's registers, and is balanced to the bank's
insertion delay, which we take from the bank's timing model. Each bank has a
separate tree on M5 and M6. lclk has a small tree at the south middle. Per-entry
registers and wide pipeline stages are gated by ICG cells (ICGx2), whose test
enable is scan_en.

The SDC counts the port budgets from the register nearest the mean arrival of
all the top's registers. The flat timing check, which times the top with the
banks' netlists, counts them from the register nearest the mean of the port
registers alone. The two can lie tens of ps apart, so hold repair at routing
and in the ECO times the host and link inputs from both.

Memory clocks
-------------

The two clock pins of an SRAM draw most of its power, on every edge that
reaches them, whether the port is used or not. So each SRAM port has a clock
gate of its own (``wdb_clock_gate``, test enable scan_en), and its clock pin
sees an edge only in a cycle in which that port writes or reads.

.. list-table:: Memory clock gates
   :header-rows: 1
   :widths: 30 22 48

   * - SRAM port
     - clock
     - the gate opens when
   * - bank, data SRAM k, write (``g_data[k].u_gate_wclk``)
     - clk
     - ``write_enable_q`` is high and ``write_mask_q`` sets at least one of
       bytes 8k to 8k+7
   * - bank, parity SRAM, write (``u_gate_parity_wclk``)
     - clk
     - ``write_enable_q`` is high and ``write_mask_q`` sets any byte
   * - bank, every SRAM, read (``u_gate_rclk``, ``u_gate_parity_rclk``)
     - clk
     - ``read_enable_q`` is high
   * - RwD FIFO macro m, write (``g_macro[m].u_gate_wclk``)
     - clk
     - ``write``: a push (a captured return while the core runs)
   * - RwD FIFO macro m, read (``g_macro[m].u_gate_rclk``)
     - lclk
     - ``read``: a fetch of the next row

Each enable is the signal that already drives the SRAM's own enable pin, so
it is set up a cycle before the edge that it passes, and it comes from the
domain of the clock that it gates. A write with no byte of an SRAM set would
change none of its bits, and a port that is not enabled keeps its contents and
its read data, so the gates change the SRAM's power and not what it holds or
returns. The tree hangs each gate beside its SRAM's clock pin, ahead of the
pin's own clock buffer, and feeds it from the register tree so that the pin
keeps its lead over the flops (Layout flow, section Clock tree).

Scan
====

Each bank has four chains (scan_in[3:0], scan_out[3:0], scan_en), about 1,500
flops each for 6,000 flops, so a load takes about 15 us at 100 MHz. The flops of the
top level form four more chains, three on clk (32 to 34) and one on lclk (35),
so no chain changes clock. Bank b uses chains 4b to 4b + 3, and all 36 reach
the top's ports. No chain ends on the first stage of a synchronizer. Chains
are stitched in the layout, and the RTL ties scan_out to 0. A chain takes the
flops of one clock-gate branch together, in order of place, and passes to the
next branch through a lockup latch clocked by the branch that it leaves, which
gives the next flop half a cycle of hold whatever the skew between branches.
Chains stitched by location alone changed branch at two flops in three and carried
4,175 hold buffers a bank.

Sign-off holds scan_en at 0 in the functional mode and at 1 in shift, so the
switch between shift and capture is timed apart (``make scan-enable``). The
tester gets the chains' 2 ns of the 10 ns shift period to drive scan_en, and a
bank leaves 6 ns of it outside, as for every bank pin. At SS the scan_en tree
must therefore reach every SE pin of a scan flop or clock gate within 8 ns of
the top's port, and within 4 ns of a bank's pin when the bank is timed alone.

Manufacturability rules
=======================

The product's rules apply at both levels:

* Clock nets from the root to the inputs of the last buffer stage route on M6
  and M7 at the top and on M5 and M6 in a bank.
* Every cell with six or more signal pins gets one site (0.054 um) of padding
  on each side. AO222x2 (seven signal pins) is padded and NAND2 is not.
* Every fourth M7 track over the top (0.256 um apart at the 0.064 um pitch)
  and every eighth M6 track over each bank (0.512 um apart) stay empty for
  the chip's routes. The top keeps three quarters of its M7 and a bank
  seven eighths of its M6.

One script derives these settings from the installed kit at build time
(layers, pitches and offsets from the technology LEF, signal pin counts from
the cell LEFs), and the flow applies them at both levels. A second script
reads each routed database and fails on any exception: a clock segment off
its layers, a padded cell with a neighbour inside its padding, a wire, via or
supply strap on a reserved track, or reserved tracks that miss the level's own
tracks of their layer. At the top it judges the M7 tracks over the die and each
bank's M6 tracks over that bank. The top's floorplan puts a routing obstruction
on each of these tracks, so the router leaves them empty.

Spare cells
===========

A functional fix found after the base layers have been made is done in metal. Its new logic
comes from spare cells that stand in the layout from the start, tied off and unused, and only
M1 and the layers above it change. Each level carries its own spares, because a bank is
hardened once and its layout is placed eight times.

Groups
------

A group holds the gates that the level's netlist uses most and the cells that a small fix
usually needs: an inversion, a decode term, an enable or a select, and a bit of state. The bank's
netlist is mostly scan flops (6,423 SDFHx1), inverters (6,155) and AND-OR gates (2,203 AO32x1,
1,561 AO21x1, 991 AO221x1), and the top's is mostly OR2x2 (9,435, the merge chains), scan flops
and inverters. An AO32 or AO21 makes a two-way select with an enable, NAND2, NOR2, AND2 and OR2
make decode terms, and XNOR2 compares a bit. The flops are SDFHx1, the scan flop of both levels,
so that a spare flop can join a chain. BUFx4 drives a new load further than a gate can.

.. list-table:: Spare group of each level
   :header-rows: 1
   :widths: 14 62 12 12

   * - level
     - cells
     - cells
     - inputs
   * - bank
     - 4 SDFHx1, 5 INVx1, 3 NAND2x1, 3 NOR2x1, 2 AND2x2, 2 OR2x2, 2 AO21x1, 2 AO32x1,
       AO221x1, 2 OAI21x1, XNOR2x2, BUFx4, 3 TIELOx1, TIEHIx1
     - 32
     - 71
   * - top
     - 2 SDFHx1, 3 INVx1, NAND2x1, NOR2x1, 2 AND2x2, 2 OR2x2, AO21x1, 2 AO32x1, OAI22x1,
       BUFx4, 2 TIELOx1, TIEHIx1
     - 19
     - 41

Every spare is LVT, as the flow's cells are. A group stands in four rows with one free site
between cells and at the group's edges, and two where a padded cell (six or more signal pins,
AO32x1 and AO221x1 here) meets another padded cell or the edge, so the padding rule holds
whatever is placed next to the group. The bank's block is 4.05 x 1.08 um and the top's
2.32 x 1.08 um.

Number and places
-----------------

A fix can only use spares near the logic that it changes, so every flop and logic gate of a
level (buffers, delay cells, taps, fill and the spares aside) must stand within 30 um of a group
in a bank and within 60 um at the top, measured along x and y from the cell's centre to the
group's box. Within that reach, the spares make between 1% and 2% of the level's placed cells.

The spare stage places the groups after the floorplan, before the first global placement, so
that the logic is placed around them. It finds the areas of rows from the floorplan, where a
stack of rows with the same span makes one area, and tiles every area that can hold a group
with the fewest tiles whose centre reaches each point of the tile within the reach less 4 um.
A group goes to the free place nearest each tile centre, clear of taps, of blockages (the
memory pin channels at the top) and of the merge fences. Points of the rows that are still out
of reach get more groups, and a group whose points are all reached by others is dropped. The
stage then checks the reach once more on a grid of points over every area.

In a bank the rows north of the SRAM row (115.2 x 30.5 um) take six groups and the rows south
of it (115.2 x 18.9 um) four, 10 groups and 320 cells in all. The rows in the SRAM pin channels
are reached from the groups above and below. At the top the north band takes one line of groups
along its middle, the south band groups above and beside the FIFO memories, and the channels
between banks are reached from the bands where a group stands near their mouth, or hold a
group of their own. The top has 55 groups and 1,045 cells. The figures of the final layouts
are in the release records.

Holding a spare
---------------

Every input of a spare, the flops' clock, scan input and scan enable included, is tied to one
of its group's TIELO cells, each of which takes at most 24 inputs. Every output is left open,
and the TIEHI cell is kept for a fix that needs a constant one. A spare flop therefore sees no
clock, stays off the tree and off the scan chains. Putting spare flops on the chains would
lengthen every chain that passes them and tie the test patterns to cells that do nothing, and a
fix that uses a flop must rewire its clock and data in any case.

Spares are placed as FIRM and marked dont_touch, as are their tie nets, so global and
detailed placement, electrical and timing repair, the clock tree and the ECO rounds leave them
where they were put, with their masters and their ties. The tool reports the tie nets as
constant outputs that it may not split, which is expected. The final stage compares
every spare with the spare stage's record and stops on any spare that moved, changed master or
gained a connection.

Metal-only changes
------------------

The base layers are those below M1: well, fin, gate, dummy gate, gate cut, active, the N and P
selects, the Vt implants (LVT, SLVT), SDT, LIG, LISD and V0. They stay as released. M1 to M9
and the vias V1 to V8 may change. A change therefore moves no cell and changes no master, and a
swap of Vt is not a metal-only change.

A change is made on the released routed database of the level:

#. The RTL is changed and synthesized, and the changed registers' fan-in cones are compared
   with the released netlist to find the new logic.
#. The new logic is built from spares of the groups nearest it: their inputs leave the tie
   nets for the function's nets, their outputs drive the new loads, and dont_touch is taken off
   only the spares that are used. Each net that a pin leaves or joins, a tie net included, has
   its dont_touch lifted for the edit and set again straight after.
#. A spare flop joins the tree on the leaf net of the nearest flop of its clock and branch, so
   it needs no new clock buffer. If the fix must be testable, the flop is put into the chain
   between two neighbouring flops of its branch (SI from the one, QN to the next) and the
   chains file is written again. Otherwise SE and SI stay tied and the flop is listed as
   unscanned in the change's record.
#. Only the touched nets are routed again, with every cell fixed in place.

The change must then show three things: the new netlist is equivalent to the changed RTL
(``make equivalence-LEVEL``), the level passes sign-off, and the base layers of the new GDS
equal those of the released GDS, layer by layer (``make base-layers RELEASED=... CHANGED=...``,
which XORs every layer below M1 and fails on any difference).

Verification
============

The specification and a reference model of the block at its ports come
before the RTL. The top testbench is written from this specification and
checks the block against the reference model, not against the RTL. Bench runs
are named by their test, and each ends in a pass or fail line. The layout
runs are planned.

.. list-table:: Bench and flow runs
   :header-rows: 1
   :widths: 30 70

   * - run
     - what it checks
   * - bank bench, run random
     - merges, partial and full lines, reads hitting full, partial and
       missing lines, ages, flush, combining off, parity injection and
       poison, against the bench's model of the entries, at the bank
       latencies
   * - bank bench, runs nocombine, alloc, sweep, order, full and starve
     - combining off, and the bank cases of the review table below
   * - bank bench, runs requeue, genclear and reset
     - SENT entries drain again in order after requeue with the old
       completion dropped, generations kept by rst_n and cleared by
       gen_clear, and all entries FREE with all credits usable after a reset
       in mid-traffic
   * - top bench, runs random_wide, random_narrow and random_config
     - writes, partial writes, reads, poison and configuration against the
       reference model, with the order rules of Aktobe-WDB interface
   * - top bench, run workload
     - one full-line write offered per cycle to consecutive lines,
       link_rwd_ready high, completions 160 lclk cycles after each RwD.
       Prints FIGURE writes_per_cycle and fails below 0.9 × ENTRIES / 24
       (ENTRIES taken at most 24). Its activity feeds the power analysis.
   * - top bench, run repeat_line
     - every 50th write repeats a line written 40 writes earlier, with the
       same rate check
   * - top bench, runs reset_core, reset_link and reset_both
     - the reset cases of Aktobe-WDB interface, section Resets, as mapped in
       the table of reset cases below
   * - top bench, run directed
     - the top cases of the review table below, registers and line closing,
       and at its end the tests of the freeze run
   * - top bench, run freeze
     - the counter freeze: CTRL[3] written and read back, counting stopped
       and resumed, clears next to the freeze and the release, events swept
       across the freeze and release windows of each kind, and rst_n and
       lrst_n with the freeze set. ``make freeze-bench-test`` runs it on the
       RTL and on six mutants of the freeze
       (``tests/cases/freeze_mutant_*.patch``) and fails unless it catches
       each one
   * - four-state simulation, run short of the top bench
     - no control output is unknown after a joint reset from power-up
   * - scan shift simulation
     - a pattern shifted through each chain of the routed netlists
   * - top and bank global route
     - M4 and M6 overflow at the band cuts, M3 and M5 overflow at the SRAM
       channel mouths
   * - memory clock check, each level's final netlist
     - every SRAM clock pin pulses in no more cycles than its port's enable
       is high, within 1%, in the workload activity that sign-off writes for
       the power analysis (``make memory-clocks``)

Throughout the top bench, each accepted read tag must leave exactly once,
on host_fwd or on link_req. The data of each forward and the device's final
memory must match the reference model, RwDs of one line must leave in order,
and no port may accept a transfer while the logic behind it is in reset.
After each reset a bank must take ENTRIES writes of new lines with no
completion returned, and no more.

Two checks of the top bench are bound inside the design and follow every run
made with ``make bench-top``. They stay out of the sign-off bench, which may
not reach inside the design.

.. list-table:: Checks bound inside the top
   :header-rows: 1
   :widths: 30 70

   * - check
     - what fails it
   * - return rule (``tb/wdb_return_rule.sv``)
     - at the pins of any of ``u_bank0`` to ``u_bank7``, once the bank is out
       of reset, a field of the result, forward, drain or release return that
       is not 0 while its valid is low
   * - return probe (``tb/wdb_return_probe.sv``)
     - a forward at a bank's pins that is not on host_fwd at the next edge
       with the same data and poison, a drain whose tag never leaves as an
       RwD, a miss or a released hold whose line never leaves as a Req, and
       two banks driving one return in the same cycle

The bank bench checks the same return rule at its DUT's outputs in every
run. Without the probe a lost return would show only when a run settles at
its end, as a line never sent (drain) or a read left open (forward, miss or
hold result, release), and the probe names the return and the bank at the
edge where it was lost. A RES_FWD result is not
followed, because the hold table frees such a slot on the forward itself.

Clock gating checks
-------------------

Clock gating is a requirement, so the top bench also binds checks into the
clock gates (``tb/wdb_gate_checks.sv``), and every ``make bench-top`` run
carries them. Each check reports its first breach with the instance path.

.. list-table:: Clock gate checks
   :header-rows: 1
   :widths: 34 66

   * - gates
     - the stage loads only with
   * - every ``wdb_clock_gate``
     - the gated clock rises with clk (it never rises while clk is low)
   * - ``bank_entry.u_gate_tag``
     - a write offered to the chosen entry
   * - ``bank_entry.u_gate_bytes``
     - a write offered to the chosen entry, or a merge
   * - ``bank_entry.u_gate_control``, entry FREE or SENT
     - an allocation load, a write compare hit, a completion, a requeue of a
       SENT entry or a parity error (an OPEN or CLOSED entry may keep it open)
   * - ``bank_entry.u_gate_gen``
     - a grant or gen_clear
   * - ``bank_drain.u_gate_fields`` and ``u_gate_data``
     - a drain read at the SRAM, and its data one cycle later
   * - ``top_host_input.u_write_main_gate``
     - a free main register and a write from the pins or the skid

Mutant survivors
----------------

The last sign-off run of the top left six mutants alive. Each is answered by
a check that kills it or by an equivalence proof, and each change is kept as
a patch in ``tests/cases`` (``mutant_NUMBER.patch``). Mutants were checked on
a copy of the RTL with the change applied, against the same copy without it,
where all twelve top runs pass.

.. list-table:: Top survivors
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - answer
   * - 19
     - clock inverted at the CLK pin of the tag gate of
       ``u_bank3.g_entry[22]``
     - Killed by the gate phase check. The tag then loads half a cycle early
       with the value it would load anyway, so no port differs.
   * - 25, 90
     - the requeue term of the control gate enable of entry 15 (bank 7 and
       bank 0) stuck at 1
     - Killed by the control gate check. The extra loads keep the same values,
       so no port differs.
   * - 28
     - the write mark of ``order_next`` not written
     - Proved equal from reset by induction on
       ``tests/proofs/host_issue_miter.sv``, which runs the clean and the
       patched ``host_issue_view`` (host input with the steering) on the same
       inputs. The mark is already 0, because bits of ``order`` at and above
       ``order_count`` are always 0. The invariant below makes this explicit,
       and with it and every register equal in both copies the induction
       closes in one step (about 2 minutes in ``mutant-induction``). The
       equivalence proof from reset on the same view ended with no answer
       after 13 minutes. On the host input alone the pops are free and the
       two differ, so the steering's pops are part of the argument.
   * - 99
     - ``order_count != 0`` stuck at 1 in ``read_is_oldest``
     - Proved equal from reset on the same view as 28.
   * - 96
     - ``cand_entry`` loaded with no candidate found
     - Proved equal from reset on ``tests/proofs/drain_view.sv``, which shows
       the drain row only in a cycle that launches a drain read. The row
       reaches only the SRAM read address, which is read in no other cycle.
       The same change with ``last_pick`` loaded too is not equal, and the
       proof finds that.

The invariant for 28 holds on the clean copy in every cycle after the reset.

.. list-table:: Order queue invariant
   :header-rows: 1
   :widths: 45 55

   * - rule
     - why the induction needs it
   * - ``order_count`` equals the beats held in the main and skid registers of
       both channels
     - the steering pops only a channel that holds a beat, so the count never
       wraps and stays at 4 or less
   * - bits of ``order`` at and above ``order_count`` are 0
     - the write mark lands on such a bit
   * - the ones in ``order`` equal the reads held
     - the marks agree with the channels (not needed for 28, kept for the
       queue's own sake)
   * - a skid register is full only behind a full main register, and a
       channel whose ready is high has an empty skid
     - an accepted beat adds exactly one to its channel

For example, with one read waiting (``order`` = 0001, ``order_count`` = 1), a
read and a write taken in the same cycle set bit 1 and clear bit 2, and bit 2
was 0 already. The proof takes the flops behind the library clock gates as
enable flops on clk, loading when the gate's enable or scan_en is high
(``tests/proofs/gated_flops.py``), and leaves scan_en free.

The same proof must fail on ``tests/cases/mutant_28_wrong_index.patch``, which
puts the write mark at the tail, over the mark of a read taken in the same
cycle. Its induction gives no proof, and the search from reset then finds the
outputs apart in the third cycle after the reset, where the clean copy holds the read
as oldest and the patched one pops the write (``write_pop``).

The proofs run with ``make mutant-proofs`` in about 7 minutes. It fails when
a proof is not reached, and when the wrong-index case is not found apart at the
ports. A time-out or any other answer counts as no proof.

Reset cases
-----------

Each reset case of Aktobe-WDB interface, section Resets, has a run. The
minimum length is RESET_CYCLES, 16 lclk cycles. Throughout every run the
bench also checks that no port accepts a transfer while the logic behind it
is in reset and that each port is ready again within 40 cycles of its clock.

.. list-table:: Reset cases and runs
   :header-rows: 1
   :widths: 34 22 44

   * - case
     - run
     - how
   * - rst_n alone in mid-traffic, with an access in the first cycle after
       it ends
     - top reset_core, bank reset
     - Six resets during random traffic. A write and a read are offered
       through each reset and taken in the first cycle in which the host
       ports are ready. The bank bench resets eight times in traffic and
       offers a write, a read and a completion in the first cycle.
   * - lrst_n alone in mid-traffic, with an access in the first cycle
     - top reset_link
     - Four resets during random traffic. The host ports stay open, and the
       link model keeps its completions through the reset, so link_cmp is
       offered in the first cycle that link_cmp_ready is high.
   * - both together in mid-traffic
     - top reset_both
     - Four joint resets during random traffic, with the same accesses.
   * - each reset alone at the minimum length
     - top reset_core, reset_link
     - The first and last reset of each traffic phase and every swept reset.
   * - both together at the minimum length
     - top reset_both, every top run
     - Every swept joint reset, and the power-up reset of every run.
   * - the resets at their minimum length, alone and together, from a
       random start state
     - every top and bank run, ``make bench-reset-random``
     - Each Verilator run starts from random register values
       (``+verilator+rand+reset+2``, seeded by the run) under the joint
       power-up reset, and the four-state run starts from unknown values.
       ``make bench-reset-random`` runs the top's reset_core, reset_link and
       reset_both and the bank's reset in the simulator from random two-state
       values of the whole design under test, for seeds 1 to 16, and opens
       each run with two resets of minimum length (below).
   * - in each cycle of the RwD crossing
     - top reset_core, reset_link, reset_both
     - A reset starts 0 to 19 clk cycles after a write is accepted.
   * - in each cycle of the completion crossing
     - top reset_core, reset_link, reset_both
     - A reset starts -3 to 10 lclk cycles around the third of six
       completions.
   * - in each cycle of the Req crossing
     - top reset_core, reset_link, reset_both, generations
     - A reset starts in 8 half lclk steps after the link takes a Req, and
       lrst_n in 12 steps of a third of a cycle in run generations.
   * - in each cycle of the FIFO reset handshake
     - top reset_core, reset_link, reset_both
     - A second reset starts 0 to 38 clk cycles, in steps of 2, after the
       first ends, with writes and reads in flight.

The Req crossing under rst_n and under both resets, and the sweep over the
handshake, were added with this table. All runs pass on the current RTL.

Random start
~~~~~~~~~~~~

In ``make bench-reset-random`` every register and SRAM word of ``wdb_top``
or ``wdb_bank`` starts from a value drawn from the run's seed, which is also
the bench's seed. The first thing each run does is the pair of resets in the
table below (the bench option ``+opening``), and then the test goes on as in
its Verilator run, with every check of the bench, the return rule and the
return probe.

.. list-table:: Opening resets
   :header-rows: 1
   :widths: 28 36 36

   * - run
     - first reset, on the power-up state
     - second reset
   * - top reset_core
     - rst_n alone
     - both together
   * - top reset_link
     - both together
     - lrst_n alone
   * - top reset_both
     - both together
     - rst_n alone
   * - bank reset, first set
     - rst_n alone
     - rst_n with gen_clear
   * - bank reset, second set
     - rst_n with gen_clear
     - rst_n alone

A top reset lasts 16 lclk cycles. The first one is timed from power-up and
is released 16.3 ns in, and the second starts as soon as the first one's
access has left as an RwD. A write and a read are offered through each reset,
and the bench fails the run unless both are taken in the first cycle in which
the host ports are ready. Completions come back 20 lclk cycles after their
RwD during the opening, so the completion of that RwD waits through the
second reset. After lrst_n alone it must be taken in the first cycle of
link_cmp_ready. A bank reset lasts 16 clk cycles, the shortest that the top's
minimum reset gives a bank, and each is followed by the write, read and
completion in the first cycle and the fill of all 24 entries, as in the bank's
reset rounds.

lrst_n alone never opens a run. It leaves the banks, the steering, the hold
table and the configuration in their power-up state, which is why the first
reset after power-up must be a joint one. rst_n alone is outside that rule
too, but it resets everything except the generations, so reset_core shows
that nothing else in either domain waits for a joint reset. Until the first
joint reset the bench takes any generation on the first RwD of each entry,
and the bank bench learns each entry's generation from its first drain. From
some start states the synchronizers raise gen_clear for a cycle at power-up,
which clears the generations early and is harmless.

.. list-table:: make bench-reset-random, four threads
   :header-rows: 1
   :widths: 40 20 20 20

   * - runs
     - seeds
     - result
     - time
   * - top reset_core
     - 1 to 16
     - 16 pass
     - 49 s
   * - top reset_link
     - 1 to 16
     - 16 pass
     - 46 s
   * - top reset_both
     - 1 to 16
     - 16 pass
     - 37 s
   * - bank reset, both sets
     - 1 to 16
     - 32 pass
     - 5 s
   * - whole target
     -
     - 80 pass
     - 138 s and 159 s in two runs

The first version of the target failed seeds 2, 4 and 8 of every top test
and seed 7 of reset_core, and none of these was a fault of the design. On 2,
4 and 8 the return rule and the return probe judged the banks' outputs in the
first two edges, because the reset synchronizer's power-up state can drive a
bank's rst_n high before the pin reset arrives, and the probe followed a Req
that left the link side before any reset had reached it. Both now wait for
the first reset, as the bench does. On seed 7 the bench set lrst_n low and
then high at time 0 for a run that opens with rst_n alone, and that step
counted as a joint reset, so the bench expected generation 1 of an entry
that still held its random one. Each pin is now set once. ``make bench-top``
and ``make bench-bank`` pass with these changes.

``make bench-reset-random-test`` shows that the target can fail. It applies
``tests/cases/reset_random_bad.patch``, which leaves the steering's credit
counters out of rst_n, to a copy of the RTL and requires seed 1 of
reset_core to fail. The run fails after the opening, 10 µs in::

  ERROR 10017.420 ns: core reset, before the RwD sweep: still busy after 3000 cycles (2 reads open, 2 writes not sent, 0 RwDs outstanding, 4 host items queued)
  ERROR 12017.572 ns: nothing moved at any port for 6000 cycles

Since the return rule and the return probe wait for the first reset, ``make
return-checks-test`` shows that each still fires after it. Each has a fault of
its own, patched into a copy of the RTL and run as seed 1 of reset_core, which
opens with rst_n alone. For the rule, the drain's byte enables are cleared in
reset but stay set once a drain has gone
(``tests/cases/return_rule_bad.patch``). For the probe, the RwD FIFO takes each
drain's tag with the lowest entry bit inverted
(``tests/cases/return_probe_bad.patch``). The run must fail, and the first
message of the check must come after the bench's report of the first reset,
which is released 16.3 ns in.

.. list-table:: make return-checks-test
   :header-rows: 1
   :widths: 16 34 50

   * - check
     - first message
     - messages in the run
   * - return rule
     - 36.652 ns, ``u_bank2``
     - 84,802, from the first drain of each bank on, outside resets
   * - return probe
     - 41.5 ns, RwD tag 0141
     - 260, until the bench stops the run

The first messages read::

  ERROR: tb/wdb_return_rule.sv:43: wdb_top_tb.dut.u_bank2.u_return_rule: drain fields not 0 while drn_valid is low: line 00000000000 entry 0 gen 0 be ffffffffffffffff partial 0 poison 0 data 0000...
  ERROR: tb/wdb_return_probe.sv:245: return probe: RwD with tag 0141 left, but no bank returned that drain

Review cases
------------

Each case of Aktobe-WDB design review has a directed test or a run.

.. list-table:: Test plan for the review cases
   :header-rows: 1
   :widths: 10 90

   * - case
     - test
   * - R1
     - Top bench. Hold completions until bank 3 has no credit, write line A
       of bank 3, read A in the next cycle, send a CTRL flush after it, then
       release the completions. The read must see the write and the flush
       must act after it.
   * - R2
     - Bank bench. Two misses to one bank in consecutive cycles. The two RwDs
       carry different entries and both lines arrive intact. An assertion
       checks that each allocated entry was FREE.
   * - R3
     - Bank and top benches. A read of a partial line swept over ±3 cycles of
       its entry's completion, and a merge in the cycle of a free. All holds
       are released, and credits plus live entries equal ENTRIES.
   * - R4
     - Top bench. link_req_ready low for 30 cycles, a read that misses on
       line A, then a full write of A. The checker accepts exactly the two
       outcomes, the Req before or after the RwD.
   * - R5
     - Top bench, repeated-line workload, and a bank bench run in which a line
       waiting behind an older SENT entry of its line does not delay other
       lines' drains.
   * - R6
     - Top bench with a link model that is not reset. lrst_n of minimum
       length started in each cycle of a completion's wait. The stale
       completion is dropped, DROPPED_COMPLETIONS counts it, and after the
       reset the bank again takes ENTRIES new lines with no completion.
   * - R7
     - Top bench. rst_n alone started in each cycle of a completion's
       crossing, with the completion FIFO partly full, and the bank fill
       check of R6.
   * - R8
     - Top bench. lrst_n with the Req FIFO full and with it empty. Each
       accepted read tag leaves on link_req or host_fwd.
   * - R9
     - Four-state simulation from power-up, and a bank bench assertion that
       all entries are FREE in the first cycle after any reset.
   * - R10
     - Static IR drop in sign-off at the bank and at the top, with the bump
       pads as the top's sources, against 0.5% and 2.0%.
   * - R11
     - Global route of the first placed top, overflow on M4 and M6 at the cuts
       between banks.
   * - R12
     - Early sign-off utilization and the floorplan check on the first placed
       bank.
   * - R13
     - Global route of the bank with its SRAM row placed, overflow on M3 and
       M5 at the channel mouths.
   * - S1
     - Top bench. The link takes an RwD of line A and delays its completion.
       rst_n alone (and in a second run lrst_n alone) of minimum length, then
       a new write of A. No RwD leaves before link_clean is high, and the
       device does not apply the old RwD after the new one.
   * - S2
     - Top bench. Line A leaves, both resets of minimum length, line B takes
       the same entry, and A's completion arrives. B is not freed by it, and
       a read of B is forwarded or held, not sent as a Req before B's RwD
       has completed.
   * - S3
     - Top bench. lrst_n falls in each lclk cycle around a Req taken by the
       link. Each host tag leaves on link_req at most once, and all reads
       are answered.
   * - S4
     - Bank bench. Fill all ENTRIES entries, complete one line, write a new
       line. It takes the freed entry. Top bench does the same through one
       bank.
   * - S5
     - Bank and top benches. Constant reads of full line B with line A
       waiting to drain and a read of partial line P held. rd_throttle rises,
       A, B and P drain, and the held read leaves as a Req.

Protocol models
===============

Two Murphi models check the protocol before the entry control's RTL is
written, at the smallest size at which requests collide. ``make model`` runs
them outside CI.

The message model (model/messages.m) covers host writes and reads, RwDs,
Reqs, completions, rst_n alone, lrst_n alone, both together and link_clean,
with two lines sharing one bank of two entries, two generations, two bytes a
line and two hold slots. A message that a state does not expect is an error.
It checks ownership (an entry is freed only by its own completion), data
(the device ends with the last acknowledged write of each line, and a forward
returns exactly the writes accepted before it), order (RwDs of one line complete in order, and no
RwD from before a reset lands after a newer one) and deadlock (each accepted
read is answered once, and no Req is sent twice after lrst_n).

The pipeline model (model/pipeline.m) follows one bank and the top's
steering, credits and hold table cycle by cycle, with all their tables: entry
state, mask, full bit, older links, generations, the allocation chooser with
its valid bit, the credits, the drain register and the hold table. It has two
lines, two entries, two generations, two bytes a line, two hold slots and a
steering queue of two, and it cuts the rd_throttle wait from 8 cycles to 2. It
has only the stalls and bypasses stated here (the credit stall with in-order
issue, the chooser, separate result and release returns with the two-bit
credit, the drain register rule, rd_throttle and the miss on a same-cycle
free). It leaves the resets to the message model. It checks that forwards and
Req answers equal the accepted writes, that two RwDs of one line are never
outstanding together, that no row is read and written at one edge, that
credits plus live entries equal ENTRIES, that a write holding a credit always
finds a chosen entry and that entry was FREE, and that all holds are
released. With two hold slots the host cannot keep the read port busy long
enough to raise rd_throttle, so forward starvation is left to the benches.

Both models pass (``make model``: 11,236,520 states in 55 s and 3,245,936
states in 131 s on four threads), and ``make model-faults`` shows each check
failing on a broken variant. Writing them settled three rules that stand
above.

* The chooser skips its current choice only while that choice is valid. With
  the first wording (skip it always) a bank that had filled up could reach B1
  with no choice: the chooser kept skipping the entry named by its stale
  register while the only other entry was freed one cycle too late.
* After a joint reset, link_clean alone does not close the reset. The old
  completion of entry 0 can still sit in the completion FIFO when link_clean
  rises, match the cleared generation of a new grant and free the new line.
  Grants therefore also wait for an empty completion FIFO.
* A read and a write of one line in one cycle: the read goes first. A
  completion that frees an entry in a read's lookup cycle makes the read a
  miss.

The generation compare never fired in the message model while link_clean
holds. It guards only against a link layer that breaks the link_clean rule.
