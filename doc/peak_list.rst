=================================================
Caura-NWL network-listen engine: peak list
=================================================

1 Function
==========

The peak list ``u_peak_list`` keeps the 16 strongest PSS metrics of a search, sorted by
metric, and its order decides which candidates are replayed. Every metric of the search is
applied in the cycle it arrives, with no stall and no metric skipped, and each sees the
list exactly as the previous metric left it. The update is therefore a loop of one clock
cycle, and no pipeline stage can be added to it.

The specification (section 8.1) gives the update rule. For a new metric ``m`` at lag ``L``
and root ``r``, entry ``i`` is *below* the new metric when it is invalid or
``m > metric_i``, and it *matches* when it is valid and its lag lies within
``(L - 2) mod 9600 .. (L + 2) mod 9600``. The first matching entry in list order is
replaced when it is below the new metric, and a match that is not below it blocks the
update. When no entry matches, entry 15 is displaced when it is below the new metric. The
new entry goes below every remaining entry whose metric is equal or larger. With ``p`` the
insertion place and ``j`` the removed entry (``p <= j``), the entries before ``p`` and after
``j`` keep their values, entry ``p`` takes the new metric, and entries ``p + 1 .. j`` take
the old entries ``p .. j - 1``.

The ECO revision ``nwl_eco`` changes the match alone (specification, section 18): an entry
matches only a metric of its own root, and the window is
``(L - 4) mod 9600 .. (L + 4) mod 9600``. The peak list unit bench compares the whole list with the reference model after
every cycle, for each revision on its own cases.

2 Structure
===========

2.1 Window tests a cycle ahead
------------------------------

In the first placements the window test sat inside the loop, between the lag registers and
the first-match priority. The loop slack then depended on how synthesis happened to build
the lag compare: two syntheses of the same RTL gave +104.0 ps and +16.5 ps (runs 002 and
003), and the ECO's extra gate level had no room. The tests were moved a cycle ahead at
commit ``305bdd6``.

The correlator gives the lag and root of the next metric one cycle before the metric
itself (``u_correlator.lag_q[7]`` and ``root_q[7]``). In that cycle the window bounds and
the wrap flag are formed from the next lag, and 16 window tests are made against them: one
on each of entries 0 to 14 as it stands, and one on the lag of the metric being applied,
which may become the new entry. Entry 15 needs no test, because it leaves the list whether
it matches or not. The update selects, for each place of the list, the test result of the
entry that will stand there (the entry kept, the entry moved down from above, or the new
entry) and registers it in ``match_q[0..14]``.

2.2 What the loop holds
-----------------------

In the cycle of an update each entry reads only its registered match bit. The update path
holds the 16 strict 24-bit metric compares, the first-match priority over the 15 match bits
and the three-way insertion select for every bit of every entry. The next match bits are
list state as well, so the paths from each entry's lag and valid bit (and in ``nwl_eco``
its root) through its window test and the select into ``match_q`` stay inside the loop.
The paths from the correlator's next lag through the bounds into the tests enter the list
but do not return to it.

Synthesis times the paths between peak list registers to 850 ps, 150 ps inside the clock
period, so that the loop keeps room for the ECO's gate level after placement and routing
(specification, section 25).

2.3 Kept match boundary
-----------------------

Each window test is an instance of ``nwl_peak_match`` (``u_match_0`` to ``u_match_14`` and
``u_match_new``), whose ports synthesis keeps (``kept_modules`` in ``flow/settings.tcl``).
At RTL freeze the 16 instances held 701 cells (specification, section 24.2). The window
inputs ``window_lo``, ``window_hi`` and ``window_wrap`` reach every instance on the same
nets, so the ECO finds the old window at the boundary and the rest of the list is left as
it is. A flat match logic would have made the ECO change every entry's next state, 1,000
to 3,300 cells against the limit of 400 (review finding R11).

2.4 Region and spare gates
--------------------------

The list is placed in a region at the top of the central column between the two bank
groups, 4 um in from the column's sides and from the core's top edge. The region is sized
for a density of 0.35, with a height of at least 20 um, and the list's cells get one site
of padding on either side (``flow/global_place.tcl``, settings of global placement). The
flat synthesis gives only the registers, the clock gates and the kept match instances the
list's name, so these 1,381 cells (318.2 um2) form the region's group, and the compares,
priority and selects are placed freely by timing. At a density of 0.35 the group would
need 9.1 um of height, so the floor of 20 um sets the region. The placement of run 008
gives the box in the next table.

==========================  ======================================
Figure                      Run 008
==========================  ======================================
x                           140.21 to 240.38 um
y                           230.58 to 250.83 um
size                        100.17 x 20.25 um, 2,028 um2
cells of the group          1,381, 318.2 um2
spare gates                 200 on 20 ties
==========================  ======================================

``flow/spares.tcl`` adds 200 spare gates after scan stitching, 25 each of NAND2x1, NOR2x1,
INVx1, AND2x2, OR2x2, XNOR2x1, AO22x1 and OAI21x1. Each stands on a peak list cell picked
at a fixed stride, so the spares spread over the region, and the inputs of every ten share
one TIELOx1. Spares, ties and their nets are marked don't-touch, so that no repair sizes or
removes them.

3 ECO revision
==============

3.1 Changes in the netlist
--------------------------

``eco/nwl_eco.patch`` widens ``WINDOW`` from 2 to 4, adds the ports ``entry_root`` and
``window_root`` to ``nwl_peak_match`` with the same-root term, and takes the next metric's
root from the correlator's ``root_q[7]``, one stage before the metric, so no register is
added. The ECO stage (``eco/eco.tcl`` with the edits of ``eco/eco_cone.py``) works on a copy
of the routed base database and makes these changes:

1. The window bounds for four lags are copied from the synthesis of the patched RTL (52
   gates), where the base holds no gate of the same function on the same nets, and the old
   bound logic is removed with its buffers (65 cells). 802 match pins move from the old
   window bits to the new ones. The bounds lie outside the loop.
2. In each entry test, two XNOR2 gates compare the entry's root with the next metric's root,
   an AND2 joins them, and a second AND2 joins that with the entry's valid bit, which feeds
   the test's valid input. The valid bit enters the compare at its last gates, so the lag
   path through the test gains no gate level. The root and valid registers now reach the
   match bits through three more gates, and these paths lie inside the loop.
3. The test of the new metric has its valid input tied high, so its same-root term is an
   AND2 at the instance's output, and the loads of that output move to the new gate.

The root terms make 64 gates, 60 for the entry tests and 4 for the new metric's test.
Legalization moved two match gates beside the new cells (``u_peak_list.u_match_7/_087_``
and ``u_match_9/_088_``), and repair resized 44 cells and added 8 buffers.

The cell counts of the ECO on run 008's routed base are given in the next table (run 009,
``build/eco/14_eco.rpt``), against the limit of 400 cells added or moved.

==================================  ==========
Figure                              nwl_eco
==================================  ==========
gates of the edits                  116
on spares                           50
on new cells                        66
buffers added by repair             8
cells added                         74
cells moved                         2
cells added or moved                76
cells removed                       65
cells resized                       44
nets rerouted                       323
router markers                      0
==================================  ==========

The spares taken were 20 AND2, 13 XNOR2, 11 INV, 3 OR2, 2 OAI21 and 1 NOR2. A gate takes a
spare of its function within 25 um of its place, and a new cell otherwise. On the ECO
database of run 009, ``make frozen-check`` (``scripts/check_frozen.py``) finds the 15 macros
and the 103,363 VDD and 103,072 VSS wires and vias of the base unchanged, and sign-off's
``frozen`` check passed ports, pins, pin order, outline and clock tree.

3.2 Edit method and its verification
------------------------------------

Layout clones and splits drivers and swaps like pins, so a net of the routed netlist is not
a signal of the synthesis. ``eco/eco_cone.py`` therefore finds each window bit by its value.
Every net of the base synthesis, the ECO synthesis and the routed netlist is evaluated on
16,384 runs at once from the cells' Liberty functions. In these runs the next metric's lag
register takes every one of its values, each entry's lag lies within seven lags of it in
three runs out of four (across the wrap too), and every other register and port gets a
value from its name. A match pin moves when it carries an old window bit whose value
changes, bits that were equal must stay equal, and a pin that reads a bit inverted stops
the script. A valid input whose value is constant (the tie of ``u_match_new``) gets the
root term at the instance's output. The script ends by comparing the next state of the 15
match registers in the edited netlist with that of the ECO synthesis on the same runs.

That check fails both earlier edit sets, but it is a guard and no proof: a version with 512
random runs passed it with pins left on an old bound bit (run 009). The proofs are these.
The routed ECO netlist is proved equivalent to the ECO synthesis with registers paired by
name (about 1 minute), and ``make eco-equiv`` proves it equivalent to the patched RTL
(about 1 minute). Both ran on the ECO database of run 009.

Gate simulation of run 008's ECO netlist, whose window test was wrong in some lag ranges,
passed the ECO workload bench. The bench exercises the window near few lags, and no test
aims at the window's carry boundaries or at the new metric's own test, so only the proof
covers the edits in full.

4 Loop timing
=============

4.1 Limit and figures
---------------------

The update loop, every path from a list register to a list register, must keep at least
60 ps of setup slack at SS after routing, in both revisions (specification, section 8.3).
The paths into the list, from the correlator's lag registers through the window tests,
need only positive slack. ``make loop-slack`` (``scripts/loop_slack.py``) holds sign-off's
loop figure of each revision to the limit after its sign-off run and prints the worst path
into the list beside it.

The next table gives the slack at SS of both revisions. Sign-off's figures come from a
timing session on sign-off's SS parasitics in OpenROAD's timer, which sign-off also runs
(``runs/worst_paths_nwl.txt`` and ``runs/worst_paths_nwl_eco.txt``). The layout tool's figures use the flow's own
extraction. Times are in ps.

======================================  ============  ============  ===============
Figure                                  nwl           nwl_eco       Run
======================================  ============  ============  ===============
list to list, sign-off's parasitics     +119.0        +116.6        008, 010, 012
into the list, sign-off's parasitics    +70.8         +56.6         008, 010, 012
list to list, layout tool               +99.7         +97.0         008, 009, 012
window path, layout tool                +55.6         +44.2         008, 009, 012
======================================  ============  ============  ===============

Run 012 rebuilt both revisions from a clean checkout and gave every figure of the table
again; the sign-off figures of ``nwl_eco`` are first measured there.

The window path runs from the next metric's lag register through the bounds and a test into
the match bits, which is also the worst path into the list at sign-off. In ``nwl`` it ends
at ``u_peak_list.match_q[9]`` (+70.8 ps) and in ``nwl_eco`` at ``match_q[14]`` (+56.6 ps),
both from ``u_correlator.lag_q[7][1]``. The worst list to list path is the same in both
revisions, ``u_peak_list.lag_q[1][2]`` to ``u_peak_list.match_q[1]``. Hold in the list is
+12.0 ps at FF in ``nwl`` and +11.9 ps in ``nwl_eco`` (a scan link, ``lag_q[1][1]`` to
``lag_q[2][10]``).

4.2 Worst loop path
-------------------

The worst list to list path of ``nwl`` at sign-off runs from ``u_peak_list.lag_q[1][2]`` to
``u_peak_list.match_q[1]``. It is entry 1's window test for the next metric, and not the
update's compare and select, which have more slack. Its parts are given in the next table
(ps, SS, sign-off's parasitics).

==============================================  ==========
Part                                            Delay
==============================================  ==========
launch clock at ``lag_q[1][2]`` (late)          312.6
clock to output and the inverter after it       122.5
test ``u_match_1`` to its last gate             619.7
of it, the lag compare's chain of 8 MAJx2       334.1
select of the test result into place 1          74.8
arrival                                         1,129.6
capture clock at ``match_q[1]`` (early)         1,272.5
uncertainty, common path credit, setup          -23.9
slack                                           +119.0
==============================================  ==========

The test limits the path. Synthesis builds the 14-bit compare of the entry's lag with a
window bound as a ripple of majority cells. The match registers hang below the window's
clock gate (``u_peak_list.u_gate_window``) and the lag registers below the list's
(``u_gate_list``), so the capture clock arrives 40.1 ps before the launch clock, of which
24.7 ps comes back as common path credit.

The ECO adds no gate to this path. Its three gates lie on the root and valid paths, which
are shorter, so the layout tool's loop figure fell by 2.7 ps only. The window path lost
11.4 ps. In the ECO it runs from the lag register through the copied bound logic, whose
nets each load 15 to 60 match pins, into the same compare chain. At sign-off the base
read 19.3 ps above the layout tool on the loop and 15.2 ps above it on the window path. At
sign-off the ECO reads +116.6 ps on the loop, 2.4 ps below the base, and +56.6 ps into the
list, 14.2 ps below it (run 012). The 60 ps limit applies to the loop alone
(specification, section 8.3), and both revisions meet it with room; the path into the
list needs positive slack and has it. The ECO's bound logic, with its high fanout into the match
pins, limits the path into the list, and the lag compare chain limits the loop.

5 Not checked
=============

The loop figures rest on SS timing with the memories' typical-only views derated by 10%,
which do not touch the list. No test reaches the high window bound or the new metric's
same-root term at the top level (verification description, section 4); the proof of the
ECO netlist against the patched RTL covers them.
