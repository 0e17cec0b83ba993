Top laid out again: the banks' reserved M6 tracks and a rules check that sees vias
==================================================================================

The block keeps every eighth M6 track over each bank and every fourth M7 track over the top
empty for the chip's routes. Three faults kept the chip from using the M6 ones:

* The top's hand-off abstract opened only the reserved layer of its own role, M7, and closed
  M6 over the whole die, banks included.
* The bank row stood at y = 52.92 um, on the 0.27 um row grid only. 52.92 / 0.064 = 826.875, so
  the banks' reserved M6 tracks (y = 52.936 + 0.512k um in the top) lay 8 nm off the top's M6
  tracks (0.016 + 0.064j um), and no opening over a bank could take a chip wire at spacing.
* The rules check dropped every via, routed or special, and judged only one reserved layer per
  level, so neither a via pad on a reserved track nor a top shape on a bank's M6 track was seen.

Release 1.5's counter freeze was a change in metal on release 1.4's placement, and cannot be
carried onto a new one. The freeze is now in ``rtl/`` and ``tb/`` (``eco/freeze.patch`` applied
with no other edit), and ``make`` lays the top out from that RTL. The bank does not change.

The mend
--------

``flow/reserved.tcl`` gives the reserved regions of a level: a partition's M6 tracks over its
die, and at the top the M7 tracks over the die and each bank's M6 tracks over that instance, in
the top's frame. The same regions drive the top's floorplan obstructions, the abstracts and the
rules check:

* The floorplan puts the bank row on the multiple of 8.64 um (the least common multiple of the
  row height and the M6 pitch) nearest the 55% share: 51.84 um, with a 65.88 um north band. It
  fails if a band falls below its floor or a bank's tracks miss the top's. It obstructs each
  bank's 162 reserved M6 track centres as it does the 3,919 M7 ones.
* The bank's abstract for the top, and both hand-off abstracts, open every region's tracks
  between the nearest shapes, at most 0.096 um wide, and the step fails when a shape of the
  level closes a reserved track or a region is off the level's grid.
* The rules check takes the via boxes on the reserved layer of routed and special wires, judges
  every region, and reports a region off the grid as ``reserved_grid``.

Each new test fails on the old scripts. With the previous check, ``rules-test`` stops at
``rules_bad.def misses exception: reserved_track select M6 (2965 512) (3011 544) over die`` (a
VIA56 pad on a reserved M6 track), at the M7 pad of a via in ``rules_bad_top.def``, and on
``rules_bad_banks.def`` (a top wire on a partition's M6 track), which it passed with 0
exceptions. The previous hand-off code wrote the abstract of ``handoff_top_closed.def`` with M6
closed as one rectangle and exited 0, where ``handoff-lef-test`` asks for a failure that names
the track.

Runs
----

Each run took the top from synthesis (with the freeze) to the final stage at four threads; the
bank came from release 1.4's flow, byte for byte (``bank-digests``). Slacks are the final stage's,
setup at SS and hold at FF.

===========  ==============================================================  ========  ========  ===========
run          change                                                          setup     hold      result
===========  ==============================================================  ========  ========  ===========
reserved_r1  bank row at 51.84 um, M6 obstructions over the banks            +26.9 ps  +3.0 ps   2 M5 DRC
reserved_r2  M5 straps beside a bank stop two tracks lower                   +51.2 ps  +3.0 ps   5 rules
reserved_r3  jog hook also routes every wire near a jog                      +51.2 ps  +3.3 ps   clean_16
reserved_r4  port cells held in the setup repair, ECO port hold              +16.7 ps  -0.14 ps  hold
reserved_r5  jog hook routes only the clock nets near a jog                  +16.7 ps  -0.17 ps  hold
reserved_r6  bare input port buffered again, port hold at routing and ECO    +18.7 ps  +3.4 ps   clean_17
===========  ==============================================================  ========  ========  ===========

In reserved_r1 the router and both ECO rounds left two M5 spacing violations, at the south-east
corners of u_bank2 and u_bank7::

  violation type: Metal Spacing
  	srcs: net:_14418_ net:VDD
  	bbox = (371.1600, 51.7330) - (371.2200, 51.7440) on Layer M5

The bank row's south edge now lies on an M4 track (51.84 = 1080 x 0.048 um). pdngen stops the
two M5 straps that run 6 nm beside those banks' east edges at 51.744 um, two tracks short of the
edge, and a wire into a bank pin 66 nm inside the edge dropped from the track at the strap's end
and ran beside the 0.12 um strap at 60 nm, under its 0.072 um spacing. The grid stage now stops
such a strap two more tracks lower (51.648 um, after checking that no via stands on the cut
part), and reserved_r2 routed with 0 violations.

reserved_r2's rules check failed with 5 ``clock_layer`` exceptions on one inner clock net::

  exception: clock_layer clknet_0__25930_ M4 (620400 176400) (620520 176424)

The net changes M6 tracks at x 620.4 um in the north band. The M7 track between the reserved
ones at 620.304 and 620.560 um was taken by another clock net, and the double spacing closed the
other two, so the router stepped through M5 and M4, and the ECO hook's three rounds at plain
spacing kept the jog. In reserved_r3 the hook also routed again, from its second round, every wire on
the clock layers within a micron of a jog (46 and 202 wires), and the rules check passed. A
first try with one box around all of a net's wires off the clock layers, pin access included,
routed 416 and 579 wires again for the same result.

The clean run of reserved_r3's commit (clean_16, ``runs/wdb_signoff_clean.rst``) failed. Sign-off's
port_buffers item found host_rd_valid on an AND2x4 with no buffer between: the route stage's
setup repair had removed the port's input buffer and the tree stage's hold buffer after it. The
flat timing check found the host read inputs 24.0 ps short of hold at FF::

  FAIL func FF: setup 249.4 ps, hold -24.0 ps, 8 blocks (u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7)

It counts the port budgets from the port register nearest the mean of the port registers
(u_host_input.write_main[595], 276.2 ps early at FF), while the SDC counts them from the mean of
all the top's registers, and the read registers on this tree are clocked at 350 ps. The flow's
own timing and sign-off read the same paths as met.

reserved_r4 held the cells on the port nets through the route stage's setup repair and made the ECO
also time the inputs' minimum delays from the port registers' mean. The held chain on
host_rd_valid left setup at +16.7 ps, and the second ECO round buffered 306 return links and
ended at -0.14 ps of hold (u_bank4 fwd_data[211] into u_forward_out). reserved_r5 limited the jog
hook to clock nets, since the signal nets beside a jog include the return trunks, and cleared
the jog with 3 of them, but the hold stayed negative. reserved_r6 lets the setup repair work as
before and puts a BUFx2 back on any input port that it leaves on a gate (host_rd_valid), and
applies the port registers' reference at the route stage's hold repair too. It ends at +18.7 ps
of setup (host_rd_valid into the read registers) and +3.4 ps of hold, +3.2 ps with the second
reference and +3.4 ps with the fast corner's reference register, which is the one that the flat
check takes.
