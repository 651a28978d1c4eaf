=============================================
Run 005: ECO rehearsal on the routed database
=============================================

The functional change of the ECO revision (specification section 18) was applied to a copy
of the routed database of run 006 (same figures to the last digit) by ``make eco``, with 4
threads. The stage took 66 to 89 s of wall time and 4.1 GB. Setup is at SS and hold at FF,
both on the layout tool's extraction, as in run 006; times in ps.

1 Patch and benches
===================

``eco/nwl_eco.patch`` adds the root-equality term to ``nwl_peak_match``, widens the window
bounds from two to four lags, and brings the root of the next metric from the correlator's
root register one stage before the metric (``root_q[7]``), so no register is added. The
unit bench drives the new ``ahead_root`` input. ``make eco-bench`` ran the four checks below
on the patched copy, and each ended as it must, both on the RTL of run 006 and again on that
of commit ``d8e880c``, which adds the reset bypass cells and the host ``tlast`` reset.

======================================  ======================================================
Run                                     Result
======================================  ======================================================
unit bench, ``peak_list_eco`` cases     pass, all 10 cases (sustained stream 29,056 cycles)
unit bench, ``peak_list`` cases         fail, ``tie_in_window`` line 4, entry 2
top bench, ``+test=workload_eco``       pass, 65 result words, 90,334 cycles
top bench, ``+test=workload``           fail, result word 45 differs
======================================  ======================================================

2 Method
========

The kept boundary of ``nwl_peak_match`` is the cut. ``eco/eco_cone.py`` compares the
synthesis of the patched RTL with that of the base and with the routed netlist:

* The window bounds are the fan-in cone of the window nets in the patched synthesis, 68
  gates back to the correlator's lag registers. 13 have a twin in the base (the same
  function on the same nets) and are reused, and 55 are copied.
* 870 pins of the match tests move from the old window bits to the new ones. The old bits
  are found by the nets that the routed match pins are on, through any buffers, because
  layout swaps like pins (one such pin was found).
* The patched synthesis merges the root term into each window compare, and copying the 16
  new compares would add about 700 cells. The term is added beside each compare instead:
  two XNOR gates and an AND give the same-root bit, which is ANDed with the entry's valid
  bit. The valid bit enters the compare at its last gates, so the window path gains no gate
  level. The new-metric test has no valid input and takes the AND at its output. This makes
  64 gates.

``eco/eco.tcl`` then places each gate at the centre of the pins it connects, takes a spare of
the same function within 25 um where there is one, and places a new cell otherwise. Gates
whose outputs lost every load are removed back to the registers. Repair sizes and buffers
the edited paths, new and resized cells are legalized with every other cell fixed, the nets
whose pins changed lose their wires, and the global and detailed routes run incrementally.

3 Cause and fix
===============

The first rehearsal, without repair and with the root term on each match output, missed
setup by 271.8 ps at SS, with the loop at +24.4 ps:

.. code-block:: text

   Startpoint: u_correlator.lag_q[7][5]$_DFF_P_
   Endpoint: u_peak_list.match_q[2]$_DFF_P_
     147.09  825.68 ^ spare_72/Y (NAND2x1_ASAP7_75t_L)
     104.49  930.17 ^ u_peak_list.u_match_2/_063_/Y (AO32x1_ASAP7_75t_R)
      40.21 1414.47 v spare_43/Y (AND2x2_ASAP7_75t_L)
   -271.82   slack (VIOLATED)

Each window bit loads 30 to 60 pins of the 16 match tests. In the base these nets had sized
drivers and buffers, which went with the old cone, while the copy drove them from x1 spares.
The root term was moved to the valid input, and the stage now repairs the edited paths
(``repair_design``, then setup with the flow's 10 ps margin). Hold repair at the flow's 10 ps
margin added 696 buffers and at zero margin 80, all at endpoints of the base that meet hold
narrowly. It runs just under zero, where it adds none.

4 Results
=========

The table compares the routed base with the ECO database.

==============================  ==========  ==========
Figure                          Base        ECO
==============================  ==========  ==========
setup WNS at SS                 +32.7       +32.7
setup TNS at SS                 0           0
hold WNS at FF                  +6.8        +6.8
peak list loop slack at SS      +68.9       +86.7
window path slack at SS         +45.7       +58.9
cells                           98,309      98,306
cell area (um2)                 15,723.8    15,725.8
router markers                  0           0
==============================  ==========  ==========

The window path runs from the correlator's lag register through the bounds and a match test
into the registered match bits. The loop gained because repair sized cells that it shares
with the match tests. The base kept the 60 ps of loop slack that the plan asks for.

The next table gives the cell counts of the ECO, against the limit of 400 cells added or moved.

==============================  ==========
Figure                          ECO
==============================  ==========
gates of the patch              119
on spares                       62
new cells                       57
buffers added by repair         5
cells added                     62
cells moved                     9
cells added or moved            71
cells resized                   106
cells removed                   65
nets rerouted                   537
==============================  ==========

The spares taken were 21 AND2, 20 XNOR2, 13 INV, 4 OR2, 2 NAND2, 1 NOR2 and 1 AO22. Five
XNOR gates found no spare within reach. Of the resized cells, 91 changed only their threshold
flavour and 15 their size. The moved cells are seven spares and two base cells that repair
upsized, which legalization then moved. The removed cells are the old bound logic and its
buffers. No macro, clock tree cell or supply net was changed.

``make eco-equiv`` proved the ECO netlist equal to the patched RTL of run 006 (about one
minute, with scan held off as for the base). The same netlist against the unpatched RTL
ended undecided after 22 minutes, runs having made paired registers differ, so the script
fails it.

5 Not checked
=============

The ECO revision has no sign-off configuration yet, so ``signoff`` with a ``[frozen]`` table
was not run, and no GDS, SPEF or hand-off view was made of the ECO database. Its timing is
the layout tool's extraction, like run 006. The memory paths rest on typical-only views, so
these figures are estimates. The RTL has changed since the base of run 006, so the ECO must
be run again on the next routed base, and its equivalence proved against that RTL.
