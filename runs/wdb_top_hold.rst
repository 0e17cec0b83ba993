Hold buffers of the top, by class
=================================

The release 1.1 top had 23,077 hold buffers among its 77,222 placed cells, and the bank 5,422
among 32,106. ``make hold-classes`` puts each one in a class by where its string of buffers ends
(see the run record on scan chains by clock branch): scan path, port path or functional path.
This record follows the top's classes to their causes and gives the figures of the layout that
combines the fixes (``top_c3`` over ``bank_c3``).

Where they came from
--------------------

On the release top the hold repair of the tree stage inserted 10,195 buffers, that of the
routing stage 8,739 and the ECO 4,505. Most of the functional ones stood on the shared ends of
the return chains, between the last merge gate and the capture register in the middle. A forward
bit from the bank next to the middle, at FF on the ``top_c1`` layout::

  u_bank4/clk                            130.3 ps
  u_bank4/fwd_data[171]                  291.0 ps  (bank model, clock to output)
  _42231_ OR2x2, last merge stage        325.7 ps
  5 hold buffers                         381.5 ps
  u_forward_out.host_fwd_data[171]/CLK   338.3 ps, hold slack +30.0 ps

The capture registers sit behind their clock gate, about 170 ps after the banks' clock pins, so
the path from the banks beside the middle is short. But the buffers on the shared end are paid by
every bank's path, and there were more of them than any path needed. On the layout with return
hold in place (below) a drain bit from ``u_bank3`` had nine hold buffers on its shared end and
71 ps of hold slack at sign-off's extraction, and the ECO had added five of them to a path that
already read +17.9 ps on the same extraction.

Two causes were found:

* The router's hold repair pads ends that already meet the margin, unless told to keep nothing
  in hand there (its option is set in ``tools/``, ``FLOW_HOLD_REPAIR``). With that option the
  ECO of ``top_c2`` added 257 buffers where the same stage had added 6,803 the run before.
* The tree and routing stages repaired hold to 10 ps on estimated wires, which read the return
  chains up to 35 ps off in either direction. They now repair only clear misses (0 ps after the
  tree, -15 ps at global route), and the ECO repairs the rest to 3 ps on the extraction that
  sign-off runs (run record on correlation).

What is left short on a return chain after that is put on the short bank's own link, between its
return pin and its merge stage, by ``flow/top/return_hold.tcl`` in the ECO: one BUFx2 a round on
each return pin whose hold slack is under the margin and whose setup slack is over 100 ps. It
placed 175 buffers on ``top_c2`` and 2 on ``top_c3``, so the hold repair's buffers no longer land
on the shared ends.

Input registers
---------------

The largest class left is the host and link inputs. Their budgets count from the register at the
mean clock arrival with a minimum delay of 0, so at FF the reference's early arrival meets the
input register's late one, with no clock path shared, and the 5% derates on both trees come back
as hold delay on every input bit (host_wr_addr[20] into ``u_host_input.write_main[614]``: the
reference at 295.7 ps early, the register at 344.1 ps late, four buffers). One trial
(``top_ports_1``) moved the clock gates of the host input registers up the tree, 25 to 46 ps
ahead of the mean. The port class fell from 2,386 to 403, but the paths from other registers
into the now early registers took 2,600 more, and placed cells rose from 61,989 to 66,119. It was
not kept. A real cure needs the input registers clocked early and their neighbours with them,
which the tree builder does not offer, so this class stays open.

Results
-------

Counts by ``make hold-classes`` on the final netlists. Placed cells are sign-off's count (fill,
taps and macros left out). Release 1.1 is ``clean_3``; release 1.2 is ``clean_5``, whose layouts
also carry the lockup latch fix of the clean-run record (``top_c3`` and ``bank_c3`` before it:
7,461 and 801 hold buffers, 60,784 and 27,512 cells in the flow's count).

=======================  ===========  ===========  ===========  ===========
item                     bank 1.1     bank 1.2     top 1.1      top 1.2
=======================  ===========  ===========  ===========  ===========
hold buffers             5,422        846          23,077       7,726
on scan paths            4,175        181          4,109        158
on functional paths      767          632          14,249       3,029
on port paths            480          33           4,719        4,539
placed cells             32,106       27,660       77,222       60,885
sign-off setup / hold    +50.5/+7.8   +57.4/+8.1   +12.1/+9.5   +58.3/+3.0
=======================  ===========  ===========  ===========  ===========

The whole block then holds 60,885 + 8 x 27,660 = 282,165 placed cells, against 334,070 in release
1.1 and the 305,000 that release 1.2 aims for. The port class is now the largest at the top, as
the section on input registers explains.
