==================================================
Run 006: clock tree, routing and GDS of the block
==================================================

The block was taken from RTL to GDS by ``make layout`` at commit ``6677b0f`` (8 threads for
the layout tool, 8 min 21 s wall, 3.3 GB peak). Two runs from clean copies of that commit
gave the same figures to the last digit. Setup is at SS with maximum RC, hold at FF with
minimum RC, both corners loaded from the clock tree on; times in ps.

=========================  =======  =======  =======  ========  ========  =======  ==========
Stage                      Setup    Setup    Hold     Loop      Overflow  Router   Cells
                           WNS      TNS      WNS FF   slack               markers
=========================  =======  =======  =======  ========  ========  =======  ==========
placed (ideal clocks)      -11.6    -17.9             +94.4                        93,364
clock tree                 +15.6    0        +10.0    +61.9                        97,916
global route, unrepaired   +25.7    0        -10.3    +63.3     0
global route               +25.5    0        +10.1    +63.3     0                  98,309
routed, extracted          +32.7    0        +6.8     +68.9               0        98,309
=========================  =======  =======  =======  ========  ========  =======  ==========

Cell area after routing is 15,724 um2 and utilization 56.6%; the die is 374.976 x 252.72 um.

Clock tree
==========

The tree is built from LVT buffers with its wires on M5 and M6, a skew bound of 40 ps, and
leaf clusters at most 30 um across. Latency at the registers is 321 to 345 ps, tree skew 24
to 31 ps, and the largest register clock slew 38 to 40 ps at SS.

Every macro clock pin is taken off the tree before it is built (review finding R14). A macro
clock pin hung directly on a register leaf arrived 60 to 220 ps late, because it loads a leaf
like about 40 flops. Each macro therefore gets its own clock buffer, whose source net and
size are chosen by the arrival nearest the mean of the macro's own registers. The worst
macro-to-register skew is 14.0 ps (the FFT's 64 x 64 register file, SS); the banks are within
about 5 ps.

Hold buffers after the tree were 4,338, most of them at scan inputs. Each chain is
reordered after the tree so that flops on the same clock leaf follow each other, which cut
leaf-to-leaf links from 9,004 to 1,658 and hold buffers to 2,426 on the same placement. The
final database holds 3,001 hold buffers, against the 4,500 to 12,000 that the review
estimated for a macro tree spread of 165 ps.

Routing
=======

The first global route overflowed by 5,502 tracks and cleared in three iterations, with a
0.25 adjustment on M2 to M7; the congestion map showed at most 15% use. The detailed route
first left 631 markers (pins without access) at both 128 x 64 register files, whose M4
supply stripes stand 24 nm from their signal pins; blocking M5 and V4 over the pin column
removed them. The routed database has no router marker.

Not yet checked
===============

This run was not signed off as a whole. The layout tool's own grid analysis, at TT with an
activity of 0.1 and the memories' Liberty power (96 mW in all), estimated static drop at
4.7% on VDD and 3.5% on VSS with the chip's bump grid as feed points, against the 3% limit.
The worst spot lies at the FFT's 64 x 64 register file, whose Liberty gives 5.4 mW at 1 GHz
against the specification's 0.6 mW.
