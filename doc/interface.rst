=====================
Aktobe-WDB interface
=====================

``wdb_top`` sits between the home agent on its north edge, on clk, and the
link layer on its south edge, on lclk. It takes host writes and reads,
returns write acknowledges and forwarded lines to the host, and sends RwDs and
Reqs to the link, which answers the RwDs with completions. Inside, eight
``wdb_bank`` partitions hold the lines. The design behind the ports is
explained in Aktobe-WDB plan. Widths are given for the package values
(ENTRIES = 24, so ENTRY_W = 5 and GEN_W = 8), and RTL and tests must stay
generic in ENTRIES.

Top ports
=========

Host ports are on clk and link ports on lclk. Addresses are line addresses,
bits [51:6] of the byte address. The bank of a line is address bits [8:6]
(bits [2:0] of the 46-bit field) and its tag is bits [51:9]. Byte i of a line
is data bits [8i+7:8i], enabled by be bit i.

.. list-table:: wdb_top ports
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk
     - in
     - 1
     -
     - core clock, 952 ps
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - host_wr_valid
     - in
     - 1
     - clk
     - a write or configuration write is offered
   * - host_wr_ready
     - out
     - 1
     - clk
     - the block takes the offered write
   * - host_wr_addr
     - in
     - 46
     - clk
     - line address, or register index in bits [5:0] when cfg is 1
   * - host_wr_data
     - in
     - 512
     - clk
     - line data, or the register value in bits [63:0] when cfg is 1
   * - host_wr_be
     - in
     - 64
     - clk
     - byte enables (ignored when cfg is 1)
   * - host_wr_poison
     - in
     - 1
     - clk
     - the write is poisoned (ignored when cfg is 1)
   * - host_wr_tag
     - in
     - 16
     - clk
     - host tag, returned on host_wack
   * - host_wr_cfg
     - in
     - 1
     - clk
     - configuration write
   * - host_wack_valid
     - out
     - 1
     - clk
     - a write has been issued (configuration writes too)
   * - host_wack_tag
     - out
     - 16
     - clk
     - tag of the issued write
   * - host_rd_valid
     - in
     - 1
     - clk
     - a read or configuration read is offered
   * - host_rd_ready
     - out
     - 1
     - clk
     - the block takes the offered read
   * - host_rd_addr
     - in
     - 46
     - clk
     - line address, or register index in bits [5:0] when cfg is 1
   * - host_rd_tag
     - in
     - 16
     - clk
     - host tag of the read
   * - host_rd_cfg
     - in
     - 1
     - clk
     - configuration read
   * - host_fwd_valid
     - out
     - 1
     - clk
     - a forwarded line or a register value is returned
   * - host_fwd_tag
     - out
     - 16
     - clk
     - host tag of the read answered
   * - host_fwd_data
     - out
     - 512
     - clk
     - the line, or the register value in bits [63:0] with the rest 0
   * - host_fwd_poison
     - out
     - 1
     - clk
     - the line is poisoned (0 for a register value)
   * - lclk
     - in
     - 1
     -
     - link clock, 1000 ps, asynchronous to clk
   * - lrst_n
     - in
     - 1
     - async
     - link reset, active low
   * - link_rwd_valid
     - out
     - 1
     - lclk
     - an M2S RwD is offered
   * - link_rwd_ready
     - in
     - 1
     - lclk
     - the link takes the RwD
   * - link_rwd_addr
     - out
     - 46
     - lclk
     - line address
   * - link_rwd_tag
     - out
     - 16
     - lclk
     - {generation, bank, entry}, GEN_W, 3 and ENTRY_W bits (8, 3 and 5)
   * - link_rwd_data
     - out
     - 512
     - lclk
     - line data (bytes outside be have no meaning)
   * - link_rwd_be
     - out
     - 64
     - lclk
     - byte mask of the line
   * - link_rwd_partial
     - out
     - 1
     - lclk
     - 1 unless all 64 bytes are enabled
   * - link_rwd_poison
     - out
     - 1
     - lclk
     - the line is poisoned
   * - link_req_valid
     - out
     - 1
     - lclk
     - an M2S Req is offered
   * - link_req_ready
     - in
     - 1
     - lclk
     - the link takes the Req
   * - link_req_addr
     - out
     - 46
     - lclk
     - line address of the read
   * - link_req_tag
     - out
     - 16
     - lclk
     - host tag of the read
   * - link_cmp_valid
     - in
     - 1
     - lclk
     - a completion of an RwD is offered
   * - link_cmp_ready
     - out
     - 1
     - lclk
     - the block takes the completion
   * - link_cmp_tag
     - in
     - 16
     - lclk
     - tag of the completed RwD, as sent on link_rwd_tag
   * - link_clean
     - in
     - 1
     - lclk
     - the link holds no RwD of this port that is neither completed nor
       discarded, and no completion of one is still to come
   * - scan_en
     - in
     - 1
     - both
     - scan shift enable, also the test enable of the clock gates
   * - scan_in
     - in
     - 36
     - both
     - chain inputs, bank b on bits [4b+3:4b], the top on [35:32]
   * - scan_out
     - out
     - 36
     - both
     - chain outputs, numbered as scan_in

Chains 32 to 34 are on clk and chain 35 on lclk. In the RTL scan_out is tied to
0, and the chains are stitched in the layout.

Bank ports
==========

Each bank port is on clk and is a flop at the pin. The bank has no lclk. The
data fields of res, fwd, drn and rel are meaningful only while their valid is
high, and the top gates each field with its valid before merging it.

.. list-table:: wdb_bank ports
   :header-rows: 1
   :widths: 20 7 13 8 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk
     - in
     - 1
     -
     - core clock
   * - rst_n
     - in
     - 1
     - clk
     - synchronous reset, active low, synchronized by the top
   * - wr_valid
     - in
     - 1
     - clk
     - a write for this bank
   * - wr_line
     - in
     - 43
     - clk
     - line tag, address bits [51:9]
   * - wr_data
     - in
     - 512
     - clk
     - line data
   * - wr_be
     - in
     - 64
     - clk
     - byte enables
   * - wr_poison
     - in
     - 1
     - clk
     - the write is poisoned
   * - rd_valid
     - in
     - 1
     - clk
     - a read for this bank
   * - rd_line
     - in
     - 43
     - clk
     - line tag of the read
   * - rd_slot
     - in
     - SLOT_W (4)
     - clk
     - hold table slot of the read
   * - cfg_combine
     - in
     - 1
     - clk
     - level, writes merge into OPEN entries when 1
   * - cfg_inject
     - in
     - 1
     - clk
     - level, writes store inverted parity when 1
   * - cfg_age_limit
     - in
     - AGE_W (8)
     - clk
     - level, loaded into an entry's age counter at allocation
   * - flush
     - in
     - 1
     - clk
     - pulse, closes all OPEN entries
   * - res_valid
     - out
     - 1
     - clk
     - read result
   * - res_kind
     - out
     - 2
     - clk
     - RES_FWD (1), RES_HOLD (2) or RES_MISS (3), RES_NONE (0) when idle
   * - res_slot
     - out
     - SLOT_W (4)
     - clk
     - slot of the read
   * - res_entry
     - out
     - ENTRY_W (5)
     - clk
     - entry held on, with RES_HOLD
   * - fwd_valid
     - out
     - 1
     - clk
     - forward data
   * - fwd_slot
     - out
     - SLOT_W (4)
     - clk
     - slot of the read
   * - fwd_data
     - out
     - 512
     - clk
     - the full line
   * - fwd_poison
     - out
     - 1
     - clk
     - the line is poisoned or failed its parity check
   * - rd_throttle
     - out
     - 1
     - clk
     - level, the top must not issue reads to this bank
   * - drn_req
     - out
     - 1
     - clk
     - level, a drainable line is loaded
   * - drn_gnt
     - in
     - 1
     - clk
     - pulse, grant of the loaded line
   * - drn_valid
     - out
     - 1
     - clk
     - drain return
   * - drn_line
     - out
     - 43
     - clk
     - line tag
   * - drn_entry
     - out
     - ENTRY_W (5)
     - clk
     - entry of the line
   * - drn_gen
     - out
     - GEN_W (8)
     - clk
     - the entry's new generation
   * - drn_data
     - out
     - 512
     - clk
     - line data
   * - drn_be
     - out
     - 64
     - clk
     - byte mask
   * - drn_partial
     - out
     - 1
     - clk
     - the line is not full
   * - drn_poison
     - out
     - 1
     - clk
     - the line is poisoned or failed its parity check
   * - requeue
     - in
     - 1
     - clk
     - level, SENT entries return to CLOSED
   * - gen_clear
     - in
     - 1
     - clk
     - level, clears the generations
   * - cmp_valid
     - in
     - 1
     - clk
     - a completion for this bank
   * - cmp_entry
     - in
     - ENTRY_W (5)
     - clk
     - entry field of the completion tag
   * - cmp_gen
     - in
     - GEN_W (8)
     - clk
     - generation field of the completion tag
   * - rel_valid
     - out
     - 1
     - clk
     - an entry was freed
   * - rel_entry
     - out
     - ENTRY_W (5)
     - clk
     - the freed entry
   * - credit
     - out
     - 2
     - clk
     - credits returned this cycle, 0 to 2
   * - ev_parity
     - out
     - 1
     - clk
     - pulse, a read found a parity error
   * - ev_poison
     - out
     - 1
     - clk
     - pulse, a line drained with poison set
   * - ev_drop
     - out
     - 1
     - clk
     - pulse, a completion was dropped
   * - scan_en
     - in
     - 1
     - clk
     - scan shift enable
   * - scan_in
     - in
     - 4
     - clk
     - chain inputs (unused in the RTL)
   * - scan_out
     - out
     - 4
     - clk
     - chain outputs (0 in the RTL)

Transfer rules
==============

On the valid/ready ports (host_wr, host_rd, link_rwd, link_req, link_cmp) a
transfer happens at a clock edge at which valid and ready are both high. A
sender that raises valid keeps valid and its fields steady until the transfer,
and the only exception is a reset of the sender's logic, which may drop valid.
Ready may change in any cycle. The block's ports are flops, so no ready
of the block depends on a valid in the same cycle.

host_wack and host_fwd have no ready, because the home agent takes one of
each per cycle. host_wack returns one pulse per accepted write, configuration
writes included, in issue order, when the steering issues the write.
host_fwd returns forwarded reads and configuration reads in issue order, each
at a fixed latency after its issue. Reads that hold or miss never appear on
host_fwd.

link_clean is a level. The link layer must lower it no later than the lclk
edge after it takes an RwD from this port, and may raise it again only when
that RwD has completed or been discarded and its completion, if any, has
been taken by the block.

Inside the block, the bank inputs are single-cycle pulses or levels as the
table gives, and a write reaches a bank only when the top holds a credit
for it. The top never grants a bank in the two cycles after granting it, and
issues no read to a bank from the second cycle after its rd_throttle rises
until it falls.

Bank returns
============

Latency is counted in clk edges from edge 0, the edge at which the bank's
input flops capture the request.

.. list-table:: Bank return timing
   :header-rows: 1
   :widths: 28 22 50

   * - request
     - edge
     - return
   * - read (rd_valid)
     - RES_LAT = 1
     - res_valid with kind, slot and entry
   * - read with RES_FWD
     - FWD_LAT = 3
     - fwd_valid with slot, data and poison, ev_parity on a parity error
   * - write that merged
     - 1
     - one credit on credit
   * - completion that frees
     - REL_LAT = 1
     - rel_valid with the entry, one credit on credit
   * - completion that is dropped
     - REL_LAT = 1
     - ev_drop, no credit and no release
   * - grant (drn_gnt)
     - 1
     - drn_valid for one cycle with the line, ev_poison if poisoned, drn_req
       low unless another line is loaded

A write in one cycle is visible to a read lookup in the next. A read captured
at the same edge as a write does not see it. A drain load's parity error
pulses ev_parity in the cycle the load is checked, which is not tied to any
request edge. After a bank reset all entries are FREE, drn_req is low and
all outputs are 0.

Every field of the result, forward, drain and release returns is 0 in each
cycle in which its valid (res_valid, fwd_valid, drn_valid, rel_valid) is low,
and each field comes straight from a flop at the pin. The top merges the eight
banks' returns with a plain OR of the fields, so a bank that broke this rule
would corrupt another bank's return. The bank and top testbenches assert the
rule at every bank's pins in every cycle out of reset.

The bank's rst_n passes a register at its pin like every other input, so the
bank enters and leaves reset one edge after the pin. At the first edge that
captures rst_n low the outputs may still carry traffic, and a request captured
at the first edge with rst_n high is dropped. The top never sends one then,
because its own registers leave reset later.

While requeue is high, SENT entries go back to CLOSED and keep their
generation, writes keep merging, and the top gives no grant. Lines requeued
this way drain again in their order per line, each with its generation
advanced once more at the new grant. The generations are not touched by
rst_n and clear while gen_clear is high.

Configuration registers
=======================

A configuration packet selects its register with address bits [5:0], and the
other address bits are ignored. A read
of a register returns its value in host_fwd_data[63:0]. Counters are 32 bits
wide, count up from 0, stop at 2\ :sup:`32` − 1, and clear on a write of any
value.

.. list-table:: Configuration registers
   :header-rows: 1
   :widths: 8 22 10 10 16 34

   * - index
     - name
     - bits
     - reset
     - access
     - meaning
   * - 0
     - CTRL
     - [0]
     - 1
     - read, write
     - combine enable
   * - 0
     - CTRL
     - [1]
     - 0
     - write 1, reads 0
     - flush all OPEN lines
   * - 0
     - CTRL
     - [2]
     - 0
     - read, write
     - parity error injection
   * - 0
     - CTRL
     - [3]
     - 0
     - read, write
     - counter freeze
   * - 1
     - AGE_LIMIT
     - [7:0]
     - 32
     - read, write
     - cycles an entry may stay OPEN, less one
   * - 2
     - PARITY_ERRORS
     - [31:0]
     - 0
     - read, write clears
     - reads that found a parity error
   * - 3
     - POISONED_LINES
     - [31:0]
     - 0
     - read, write clears
     - drains with poison set
   * - 4
     - DROPPED_COMPLETIONS
     - [31:0]
     - 0
     - read, write clears
     - completions dropped by a bank

Bits not listed read 0 and ignore writes. Indexes 5 to 63 read 0 and ignore
writes. The registers are reset by rst_n and kept through lrst_n.

A CTRL write sets bits 0, 2 and 3 together, and a 1 in bit 1 flushes.
While CTRL[3] is 1 no counter counts, and the events of that time are lost. A
write to a counter still clears it, and reads return the values held. The
freeze is reset to 0 by rst_n, which also clears the counters, and it is kept
through lrst_n, so the counters stay frozen. Release 1.4 has no CTRL[3], and
there the bit reads 0 and ignores writes.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one line,
entry or resource. "Issue" is the steering's issue to the banks, which
follows arrival order.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - write and read of one line accepted in one cycle
     - The read is ordered first and does not see the write.
   * - read accepted after a write of its line
     - The read sees the write, whether it forwards, holds or misses.
   * - write to a line with an OPEN entry, combining on
     - The write merges, later bytes replace earlier ones, and one credit
       returns. A line that becomes full is CLOSED.
   * - write to a line whose entries are CLOSED or SENT
     - The write allocates a new entry (OPEN, or CLOSED if it fills the line).
       It becomes the line's youngest, and it drains only after all older
       entries of the line have completed.
   * - write with combining off
     - The write allocates a new entry, CLOSED at once. An OPEN entry of its
       line is CLOSED in the same cycle.
   * - write with be = 0
     - Handled as any other write. An entry that only such writes reached
       drains as a partial RwD with be = 0.
   * - merge in the cycle that the entry closes by age or by a read hit
     - The write merges, then the entry is CLOSED. Its drain carries the
       merged bytes.
   * - read whose youngest entry is full (CLOSED or SENT)
     - RES_FWD. host_fwd returns the line with its poison.
   * - read whose youngest entry is partial
     - RES_HOLD. An OPEN entry is CLOSED. After that entry's completion the
       read leaves as a Req.
   * - read with no live entry of its line
     - RES_MISS. The read leaves as a Req.
   * - completion freeing the youngest entry in the read's lookup cycle
     - RES_MISS. A completion one cycle earlier also gives a miss. One a cycle
       later gives the normal result, a forward of a full line or a hold
       that is then released.
   * - completion with a stale generation, to an entry that is not SENT, to
       an entry index of ENTRIES or more, or a second completion of one send
     - Dropped. ev_drop, DROPPED_COMPLETIONS counts one, no credit and no
       release.
   * - merge and free in one bank in one cycle
     - credit is 2.
   * - two allocations in one bank in consecutive cycles
     - They take two different entries, both FREE before.
   * - write to a bank with no credit
     - The write waits at the steering, and all writes and reads accepted
       after it wait too. host_wr_ready and host_rd_ready fall when the
       input registers fill, and rise again after a completion returns a
       credit.
   * - bank full, then one entry freed
     - The next allocating write takes the freed entry.
   * - reads that would put more than 16 bank reads in the block
     - host_rd_ready is low. A read counts from its acceptance until its
       host_fwd or until the link takes its Req.
   * - a configuration read while another is in flight
     - The second waits at the steering until the first answer has left,
       and everything accepted after it waits too.
   * - constant forwarded reads against a waiting drain load
     - After 8 lost cycles the bank raises rd_throttle, the top holds reads
       to that bank (and all that follow them), the load launches and
       rd_throttle falls.
   * - configuration write among writes
     - Acts at issue. Writes issued before it are not affected, and writes
       issued after it see the new CTRL. A new AGE_LIMIT applies to entries
       allocated after it. A flush closes the lines of all writes issued
       before it.
   * - configuration read among writes
     - Returns the value after all configuration writes issued before it.
       When a configuration read and write are accepted in one cycle, the
       read sees the old value.
   * - counter clear or read against events
     - An event reaches its counter some cycles after its cause, so a clear
       or a read within 8 cycles of an event's cause may come before or after
       it (free).
   * - freeze or release against events
     - An event whose cause comes within 8 cycles of the issue of the CTRL
       write that sets CTRL[3], or of the write that clears it, may be counted
       or lost (free). An event caused earlier than that before the freeze, or
       later than that after the release, is counted, and one caused in between
       is lost. The cause of an event is the forward on host_fwd that returns
       a parity error, the transfer on link_cmp of a completion that is
       dropped, and, for a drain that carries poison or a parity error, any
       cycle from the issue of its line's last write to its RwD on link_rwd.
       A cause on lclk counts from the first clk edge after it.
   * - counter clear in the packet after the freeze or before the release
     - The counter reads 0 after the clear and stays 0 until the release.
       Events caused within 8 cycles of the release may count (free).
   * - freeze and counter clear in one cycle
     - Cannot occur: both are configuration writes on the host write channel,
       which takes one packet a cycle.
   * - forwarded read against later writes
     - The forward contains exactly the writes accepted before the read.
   * - read leaving as a Req against writes accepted in its cycle or later
     - Free. The Req may leave before or after the RwD of such a write, so
       the device may answer with or without it. The home agent does not
       write a line that it is reading.
   * - two grants, one bank
     - Never in the two cycles after a grant to that bank.

Resets
======

Each reset is asserted asynchronously and released in any cycle. While the
logic behind a port is in reset, or in the handshake that follows it, the
port accepts nothing. Its ready is low and its valid outputs are low.

.. list-table:: Ports during each reset
   :header-rows: 1
   :widths: 34 33 33

   * - port
     - rst_n alone
     - lrst_n alone
   * - host_wr_ready, host_rd_ready
     - low
     - normal (writes keep merging, reads are looked up)
   * - host_wack_valid, host_fwd_valid
     - low
     - normal
   * - link_rwd_valid, link_req_valid
     - low
     - low
   * - link_cmp_ready
     - low
     - low

rst_n alone empties the host input, the steering, the hold table and all
banks, resets the credits and the configuration registers, and empties both
sides of each crossing FIFO. Lines buffered in the banks and reads in flight
are lost, and no host_fwd or Req is given for such a read. A host write taken
before the core side saw the reset and not yet issued gets no host_wack. The
generations are kept.

lrst_n alone empties both sides of each crossing FIFO. The banks return all
SENT entries to CLOSED, and those lines drain again, in their original order
per line, with a new generation. Reads whose Req the link took before the
reset are not sent again, and all other reads waiting for a Req are sent
again. Nothing accepted is lost.

Both together do all of the above and also clear the generations. The first
reset after power-up must be a joint one.

After any of these resets ends, no RwD is granted until link_clean has been
high at an lclk edge after the block left reset and all completions taken
before that edge have reached its bank. Completions that arrive before then
are dropped and counted. Under lrst_n alone each line that was
granted and has not completed is sent again after link_clean, whether or not
the link took its first RwD. Under rst_n such a line is lost. A completion
taken in the cycles before the link side saw lrst_n may be lost
with its FIFO, and then its entry is sent again and completes later.

.. list-table:: Reset lengths and recovery
   :header-rows: 1
   :widths: 60 40

   * - rule
     - value
   * - minimum length of rst_n alone, of lrst_n alone, and of the overlap
       of both together
     - 16 lclk cycles (16 ns). Resets that overlap at all overlap for at
       least 16 ns.
   * - clocks during a reset
     - both running
   * - clocks outside a reset
     - either may stop, low, and start again
   * - first accepted transfer at a port after its reset pin rises
     - within 40 cycles of the port's clock. After lrst_n, a read that waits
       for its Req is offered on link_req within 40 lclk cycles. link_rwd
       waits for link_clean.
   * - clocks slower than rated
     - Either clock may run at up to three times its rated period. A reset
       then lasts at least 16 cycles of the slower clock, and the 8-cycle
       counter windows and the 40-cycle recovery hold at the rated periods
       only.

A test that makes an access in the first cycle after a reset ends waits for
the port's ready to rise and offers the transfer in that cycle. The
derivation of the minimum length is in Aktobe-WDB plan, section Reset
lengths.
