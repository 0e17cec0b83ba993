Top drop inside the aim, and the ECO margin that it cost
=========================================================

The clean sign-off of release 1.0 passed the top's 2.0% drop share, but VSS read 1.87% where we
aim for 1.8% (0.2 points inside the share). This record covers the grid changes that brought both
rails under 1.8% and the ECO margin that the new layout needed. Flow runs are rows ``top_r4`` to
``top_r7`` of ``runs.csv``. Sign-off runs are named by their output folder, and ``e1`` and ``e2``
are sign-off's own drop scripts run again on a copy of a routed database with a grid change
applied by hand (a trial of the change, not of a layout).

Drop at the banks
-----------------

On the release layout the worst VSS point was ``u_bank0`` itself, 13.07 mV, while the cells just
above and below the bank read 2.0 and 3.6 mV. So about 10 mV lay between the bank's pins and the
top's grid. Sign-off draws a bank's whole current from the middle of each of its M6 supply pins
and from the small end squares of each pin (the LEF draws every strap as a full rectangle plus one
0.032 um square at each end), so each of those points carries 2 to 4 mA::

  M6,62.5920,127.4320,M6,63.0630,127.4320,2.679e-03
  M6,63.0630,127.4320,M6,64.6400,127.4320,1.672e-03
  M6,119.9360,127.4320,M6,120.6380,127.4320,2.716e-03

The top's M7 straps cross the pins every 2.048 um for each net, with a three-cut V6, and the
nearest one stood up to 1.5 um along a 0.288 um pin from the point. We put a short M7 stub at each
of the three points of every supply pin, from the pin to the nearest M8 strap of its net, with the
grid's own V6 and V7 arrays (``flow/top/bank_feeds.tcl``). The stubs keep the straps' phase to the
reserved tracks. The first form put the VDD and VSS stubs of a point on one track, and the router
left 209 M7 violations where the VDD and VSS stubs of a point met end to end (``top_r4``, not
kept). VDD stubs now take the next track, and stubs of one net closer than 0.3 um are joined: 780
stubs, 0 router violations.

Drop in the memory channels
---------------------------

With the banks fed, the worst VSS point on the next layout (``top_r5``, sign-off ``r4_a``, 1.87%)
was a memory clock driver in the channel between ``g_macro[2]`` and ``g_macro[3]``, fed through several um of the
channel's one 0.12 um M5 strap. The memory grid's M6 straps now run on across each channel to the
same strap of the next memory and join the core M5 and M7 straps there (81 straps, 405 vias,
``flow/top/memory_channels.tcl``). The bar vias of the bank grid are not used at the top, where the
memories' own bars are drawn and the top's DRC was clean without them. Applied to the ``r4_a``
database, the change read 1.75% on VSS and 1.64% on VDD (``e2``).

==========================  ==============  ==============  ==============  ==============
``signoff run --only ir``   ``r3_ir``       ``e1``          ``r4_a``        ``r5_a``
==========================  ==============  ==============  ==============  ==============
grid                        release 1.0     stubs (trial)   stubs           stubs, channels
VDD                         1.74%           1.73%           1.73%           1.57%
VSS                         1.87%           1.68%           1.87%           1.65%
worst VSS point             ``u_bank0``     channel cell    channel cell    ``u_bank0``
``u_bank0`` VSS             13.07 mV        11.18 mV        11.56 mV        11.56 mV
==========================  ==============  ==============  ==============  ==============

Setup after the grid change
---------------------------

The layout with both changes (``top_r6``) routed clean and read +33.9 ps in the flow, but
sign-off found setup at -9.0 ps on two endpoints (``r5_a``)::

  fail setup/func/SS: -0.009003 ns (at least 0), u_bank0/fwd_data[164] to
    u_forward_out.host_fwd_data[164]$_DFF_P_/D; 2 of 19264 endpoints miss, by 0.01167 ns in all

Both paths end in a string of eight or nine hold buffers after the last merge stage, about 190 ps,
which the ECO's hold repair put on the shared end of the chain to cover the short path from a
middle bank. In the flow's view that kept setup above zero, but the flow read this path 47.8 ps
faster than sign-off. The ECO's hold repair now keeps the setup margin, and the top's ECO margin is
50 ps. The setup repair then took the worst paths from 23.2 to 48.3 ps in the flow (``top_r7``),
and sign-off reads +12.1 ps setup and +9.5 ps hold (``r6_slack``).

``make timing-gap`` on ``r6_slack`` gives a larger gap on the chains than on the release layout.
This is why the margin had to grow:

==========  =========  ==========  ==========  =======
class       endpoints  flow (ps)   sign-off    gap
==========  =========  ==========  ==========  =======
write bus   4968       171.2       188.5       -17.2
forward     575        49.1        14.1        35.1
result      12         57.3        18.2        39.1
drain       641        49.0        13.1        35.9
release     9          50.1        12.1        38.0
other       14349      48.2        30.5        17.7
==========  =========  ==========  ==========  =======

Every cross-strip class keeps at least 12.1 ps at sign-off, above the 10 ps below which the register
stage of design review row P1 would be next. At FF the hold gap is 1 to 10 ps.

What was not checked here
-------------------------

The trials ``e1`` and ``e2`` changed a routed database without routing it again, so their figures
only ranked the changes. The layouts ``top_r5`` to ``top_r7`` were judged with ``--only ir`` and
``--only slack`` only. The whole sign-off of the final grid is the clean run of the release.
