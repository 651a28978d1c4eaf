===========================================================
Run 008: port buffers, power grid, and make signoff again
===========================================================

Run 007 left two misses: two ports without a buffer of their own (electrical) and a static
drop of 3.89% on VDD against the 3% limit (ir). This run mends both in the flow, rebuilds the
block from the committed files with ``make signoff``, and records the verdict. The RTL and
the outline are those of the freeze (commit ``e085f01``); only layout scripts changed.
Times are in ps, setup at SS and hold at FF.

1 Port buffers
==============

Placement buffers every switching port. After the tree, the scan chains are reordered by
clock leaf, and each ``scan_out`` port was joined straight to its chain's last flop, whose
old port buffer was then removed as dead; timing repair on the global routes took away the
buffer of ``s_axis_host_tvalid``, which gained it nothing. The stages after the tree now put
a buffer back on every port whose net reaches anything but one buffer or inverter
(``buffer_bare_ports`` in ``flow/common.tcl``): 17 after the reorder (all ``scan_out``
ports) and 1 after the last repair (``s_axis_host_tvalid``). The routed stage's hook fails
on any bare port. ``make check-port-buffers`` makes the same check alone; on the routed
database of run 007 it named three ports (``s_axis_host_tvalid``, ``scan_out[8]``,
``scan_out[11]``, the last sharing its net with logic behind a buffer), and its bad case,
with the buffer of ``s_axis_host_tvalid`` taken away, fails as it must.

2 Power grid
============

Run 007's analysis put the worst VDD drop at the FFT's 64 x 64 register file in the
north-east corner. The north band's five memories draw 3.4 to 6.1 mW each (Liberty power
with the specification's macro power added) on 8.36 to 16.72 um of width, and lie beyond the
last row of bumps; the core's M5 straps, at a 5.4 um pitch, crossed a register file with one
strap of each net.

The grid was judged with the layout tool's own static analysis (``make ir-estimate``, new in
``tools/ir_estimate.tcl``): the instance powers of run 007's sign-off power table (84.9 mW),
the specification's macro power added, the feed points of ``scripts/feed_points.py`` as
sources. It reads higher than sign-off's analysis (5.33% against 3.89% on the same layout)
and served only to compare grids. Each variant was routed from RTL in a build folder of its
own (about 5 minutes at 8 threads):

===========================================================  =========  =========
Grid                                                         VDD        VSS
===========================================================  =========  =========
run 007's grid (M7 to M9 at 21.6 um), port buffers mended    5.33%      5.24%
M7, M8 and M9 at 10.8 um                                     3.74%      4.19%
the same, and the north band's memories with own M5 and M6   2.11%      1.57%
===========================================================  =========  =========

The last was taken: over each of those memories, M5 straps at 1.08 um and M6 straps at
2.7 um, clear of the west pin column, joined to the M4 supply pins and to the M7 straps;
M7 (0.544 um), M8 and M9 (1.6 um) at 10.8 um. Widening M8 was not an option (its rules
stop at 2.0 um). The feed points were derived again from the routed straps
(``make feed-points``; 40 VDD bumps with 120 points, 35 VSS bumps with 98, each pad at most
7.1 um from its strap) and ``make feed-points-check`` holds ``signoff/nwl.toml`` to them; its
bad case, one point moved by 1 um, fails.

3 Layout figures
================

``make layout`` at 8 threads, the stage lines of ``build/route/stages.log``:

.. code-block:: text

   stage 11_cts setup_wns_ss_ps=28.3 hold_wns_ff_ps=10.1 loop_slack_ss_ps=86.0
        cells=97362 hold_buffers=2353 macro_skew_worst_ps=18.1
   stage 12_global_route setup_wns_ss_ps=26.5 hold_wns_ff_ps=10.1 loop_slack_ss_ps=88.6
        overflow=0 hold_buffers=478
   stage 13_route setup_wns_ss_ps=33.9 setup_tns_ss_ps=0.0 hold_wns_ff_ps=4.3
        loop_slack_ss_ps=99.7 cells=97843 cell_area_um2=15709.7 utilization_pct=54.8
        router_violations=0

The layout from RTL to GDS took about 9 minutes. Against the layout with the port buffers
mended alone (setup +36.8, hold +0.9, loop +88.8), setup is 2.9 lower, hold 3.4 higher and
the loop 10.9 higher; neither left a router marker.

4 The own checks
================

``make signoff`` first ran ``make own-checks`` on the routed block, then the sign-off. All
passed:

==========================  ===========================================================
Check                       Result
==========================  ===========================================================
``feed-points-check``       the points in ``signoff/nwl.toml`` are those of the routed DEF
``check-port-buffers``      every switching port meets a buffer or inverter of its own
``scan-flush``              35 passed, 0 failed; all 17 chains shift (16 of 1,273 or 1,274
                            flops, one of 175), 276 s
``xcheck``                  RTL and routed netlist: no control output unknown after reset
                            (6 passed, 0 failed each)
``check-targets``           0 misses: starting utilization 53.5%, die 380.592 x 257.040 um
                            (aspect 1.481, long edge north), no pin off the north and west
                            edges, north order kept, SLVT 3.8% of cells
==========================  ===========================================================

Clock figures of ``check-targets`` on the routed DEF (insertion delay, skew at the
registers): ``clk`` 131.8 to 207.2 and 75.4 at SS, 77.9 to 120.7 and 42.8 at FF;
``ring_clk`` 108.2 to 132.8 and 24.6 at SS. The bad cases ran by hand on the same database:
``scan-flush-bad`` (3 failures), ``xcheck-bad`` (``m_axis_host_tvalid`` unknown),
``check-targets-bad`` (6 misses), ``check-port-buffers-bad`` and ``feed-points-check-bad``
each failed as they must.

5 Sign-off, first whole run
===========================

``make signoff SIGNOFF_ARGS=--record`` at commit ``9249b9c`` (2 h 18 min in all):

.. code-block:: text

   SIGNOFF FAIL nwl (not signed off): 26 passed; failed: ir, electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Both failures were the open rows of run 007, which nothing failed under any more:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/port_buffers: nothing fails under the pending row
           nwl:electrical:port_buffers: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row nwl:ir: remove the row

The static drop read 1.78% on VDD (12.5 mV, worst at the CRS profile register file) and
1.47% on VSS (10.3 mV, at the FFT's 64 x 64 register file), at 85.1 mW. Every other check
passed; the main figures:

==============================  ===============================================
Figure                          Sign-off
==============================  ===============================================
setup slack                     +41.3 (func, SS); shift +806
hold slack                      +3.5 (FF); +18.7 at SS
clock skew, port skew           37.2, 22.2
clock insertion at SS           291 (clk), 177 (ring_clk)
power                           85.1 mW, of it 68.4 mW in the memories
wire length                     636,651 um on M2 to M7, 966,564 vias, no marker
DRC                             0 violations (203 of 1,014 windows drawn)
coverage, mutants               lines 99.0%, branches 97.5%; mutants 90%, control 90%
synthesized cells               89,194 (sign-off's count)
==============================  ===============================================

``--record`` wrote ``runs/signoff.csv``. The two rows were then removed from
``signoff/pending``, which was left empty and deleted.

6 Sign-off, second whole run
============================

``make signoff`` at commit ``ed7606c``, with the open list gone (2 h 34 min in all, the own
checks first, all passing again). Every check passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS nwl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the first run (``record`` compares them with
``runs/signoff.csv``): setup +41.3, hold +3.5, 85.1 mW, 636,651 um of wire. The ECO stage
ran on copies of the database beside this run and changed nothing that it read.

7 ECO on the frozen base
========================

``make eco`` ran the ECO stage of run 005 again, on a copy of this routed database, to see
that the rehearsal still holds. At first it did not: the stage added 76 cells (50 on
spares), removed 57 and moved none, the router left no marker, but the window path missed
setup by 115.1 at SS (base +55.6). The stage's setup repair made no change: it took all 15
failing ends, about 240 behind on its estimate, as too far behind to mend, and so did five
other repair settings tried by hand. The path ran from a correlator lag register through
the copied bound logic and a spare INVx1 that drove 17 match inputs (148).

The copied bounds and the spares come at drive 1, while the window bits each load 15 to 60
pins. The stage now gives each of its gates that drives six pins or more its strongest twin
of the same function, up to drive 4, before the repair (18 gates). The repair then starts
from -224 and closes:

==============================  ==========  ==========
Figure                          Base        ECO
==============================  ==========  ==========
setup WNS at SS                 +33.9       +33.9
hold WNS at FF                  +4.3        +4.3
peak list loop slack at SS      +99.7       +107.4
window path slack at SS         +55.6       +43.9
cells                           97,843      97,858
router markers                  0           0
==============================  ==========  ==========

It added 72 cells (50 on spares) and moved 2, 74 of the limit of 400; 44 were resized, 57
removed and 333 nets rerouted. ``make eco-equiv``, the proof of the ECO netlist against the
patched RTL with the ECO synthesis's stages as hints, ended undecided, both
before and after this change: its search found no pairing of the registers, and named the
host output's ``head_valid_q`` as a register that may be held inverted; with the base
synthesis's stages as hints it ended the same way, after 25 minutes. The same script
proves the routed base netlist equal to the base RTL (107 s). Run 005's ECO
netlist had been proved equal to its patched RTL. Why the pairing fails on this base is
open; the ECO revision is not signed off.

8 Not checked
=============

The memories have typical views only, so the paths through them are estimates. The layout
tool's drop estimate is not a sign-off figure. The ECO revision has no sign-off
configuration and no hand-off views.
