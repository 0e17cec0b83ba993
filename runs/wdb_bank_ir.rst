Bank static IR drop
===================

The first power and IR sign-off of the routed bank read 81.9 mW at the typical
corner on the random workload. The static drop was 1.005% on VDD and 1.068% on
VSS, against the bank's share of 0.5%, and the worst point was the supply pin
of data SRAM 0::

  u_store.g_data\[0\].u_sram.u_macro,VDD,M1,8.6080,35.5200,0.692963
  Worstcase IR drop: 7.04e-03 V
  Maximum current    : 1.02e-03 A

With the new grid the drop is 0.28% on VDD and 0.27% on VSS. The M6 straps and
the bank's M6 pins are unchanged, so the top connects to the bank as before.

Cause
-----

The analysis feeds each net over the bank's M6 pins, and those run the full
length of every M6 strap, so the drop builds up below M6. The nine SRAMs take
74.8 mW of the 81.9 mW, about 11.9 mA each. That current went up through two
pairs of 0.12 um M5 straps per SRAM, which gave VDD 14 V5 vias of two cuts over
every SRAM (VSS had 12). The VDD vias carried 0.85 mA on average and 1.02 mA at
most, the largest currents on the net::

  M5,87.0080,31.5040,M6,86.7200,31.5040,1.018e-03

At 11.8 ohm a cut, that alone is about 5 mV of the 7 mV. The rest was in the
M5 straps and along the M4 supply bars. The analysis draws an SRAM's current
from the middle of each bar (x = 8.608 um for SRAM 0), and the nearest strap
stood 1.6 um away from it.

The SRAMs hid a second weak spot in the logic. A strong clock buffer midway
between two core M5 straps 5.4 um apart feeds over its thin rails and the
small via stacks up to M5. The worst case is the short rows beside the SRAM
band. The taps cut every row within 2 um of an SRAM, which leaves rows only
2.4 um long at the west edge, and CTS puts the two SRAM clock buffers (BUFx12f)
there.

Fix
---

We tried grids by rebuilding the supply wiring on the routed database and
running the same analysis with sign-off's instance powers and resistances. That
analysis reproduced the 1.01% of the built grid. VDD drop on that placement:

===============================================================  =========
grid                                                             VDD drop
===============================================================  =========
as built                                                         1.01%
M6 straps twice as dense                                         0.84%
four 0.12 um M5 pairs over each SRAM                             0.59%
both of the above                                                0.50%
four 0.216 um M5 pairs, one on the SRAM's middle                 0.51%
same, core M5 straps 0.216 um wide                               0.40%
same, core M5 straps 0.12 um every 2.7 um from 0.3 um            0.51%
same, core M5 straps 0.12 um every 2.7 um from 1.35 um           0.26%
===============================================================  =========

Denser M6 straps took M6 tracks and pins for little gain, so M6 stays as it
was. The SRAM grid now has four pairs of 0.216 um M5 straps at a 2 um pitch,
with one pair on the SRAM's middle. That gives 28 V5 vias of three cuts on VDD
and 24 on VSS over every SRAM. The east SRAM has 21 on VDD, since its last VDD
strap would leave the die. About 126 of the 174 M5 tracks over an SRAM stay
free, and before this change the forward data crossed an SRAM on at most 68.
The core M5 straps now come every 2.7 um from an offset of 1.35 um, which puts
a pair in the middle of the short west rows.

The bank went through three full runs on the way, each with the SRAM grid
above:

=====================================  =============  =============  =============
core M5 straps                         0.216 um,      0.12 um,       0.12 um,
                                       5.4 um from    2.7 um from    2.7 um from
                                       0.3 um         0.3 um         1.35 um
=====================================  =============  =============  =============
IR drop VDD / VSS (sign-off)           0.467/0.452%   0.24/0.29%     0.28/0.27%
worst point                            clock root     clock root     SRAM clocks
setup, slow corner (flow)              +52.7 ps       +36.7 ps       +37.0 ps
24 nm M5 straps in the pin channels    30             0              0
drc                                    fail           pass           pass
=====================================  =============  =============  =============

In the first run, drc found two V5 vias without M5 enclosure::

  fail rule/V5.M5.EN.1: 2 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm' at (40.57, 51.98) in wdb_bank, (53.34, 51.98) in wdb_bank

They sat on 24 nm M5 straps, 2.5 um long, that the grid adds to some pin
channels between the SRAMs at the north and south edges of the band. The old
grid had eight of them, in two channels that drc had not sampled. Removing only
their vias raised the drop to 0.58%, since they fed the clock root. Neither
later grid makes such straps. The second run passed, but on the first
placement its grid reads 0.51%, because that placement had both SRAM clock
buffers on one 2.4 um rail fed from the strap at the die edge. The third run
placed them there again, and they read 0.28%.

Results
-------

The bank was rebuilt from the grid onwards with
``make wdb_bank-gds wdb_bank-views wdb_bank-final-rules``. Sign-off then ran
``grid,power,ir`` and ``slack,electrical,routing,drc``.

==================================  ====================  ====================
item                                before                after
==================================  ====================  ====================
power, typical (sign-off)           81.9 mW               82.1 mW
IR drop VDD                         1.005% (7.04 mV)      0.28% (1.93 mV)
IR drop VSS                         1.068% (7.48 mV)      0.27% (1.89 mV)
worst SRAM, VDD / VSS               1.005% / 1.068%       0.22% / 0.24%
V5 vias per SRAM, VDD / VSS         14 / 12, 2 cuts       28 / 24, 3 cuts
M5 resources at global route        313,212               274,080
M5 usage at global route            53.9%                 56.5%
edges over adjusted capacity        9                     79, all with free tracks
router violations                   0                     0
rules check exceptions              0                     0
setup, slow corner (sign-off)       +56.1 ps              +48.3 ps
hold, fast corner (sign-off)        +10.0 ps              +9.0 ps
design area                         6,358 um2             6,445 um2
==================================  ====================  ====================

The worst setup path at sign-off is now the drain's candidate choice, from
drn_req to cand_entry[0]. Before, it ran from the scan_en port into the entry
clock gates. The flow's own timing lost 17 ps on the same placement change.

What failed or went unchecked
-----------------------------

Sign-off ran on the new layout in parts, not as one whole run. Grid, power,
IR, slack, electrical, routing, drc, lvs, equiv, gatesim, clocks, corners,
parasitics, placement and macros passed. The bench, coverage, mutants, size,
structure, rtl, crossings, sdc and the remaining checks were not rerun, and no
record was written. The drc deck ran twice on 36 of the die's 108 windows, with
two draws. For the 24 nm straps, we read the DEF instead, which has no supply
strap on M5 narrower than 0.12 um. Power and drop come from one workload at the
typical corner. The SRAM current follows the analysis' model of the
fakeregfile, so the drop at the SRAMs depends on where their straps stand
against the middle of the bars.
