=====================================================
Caura-NWL network-listen engine: hand-off views
=====================================================

1 Views
=======

Both revisions, ``nwl`` (the frozen design) and ``nwl_eco`` (the peak list ECO), ship as
one hard block named ``nwl`` with the same ports, outline, pins and supply grid. ``make
views`` writes the views of each revision from its routed database into
``build/views/REV/``, where ``REV`` is ``nwl`` or ``nwl_eco``. The files are listed in the
next table.

======================  ==============================================================
File                    Content
======================  ==============================================================
``REV.gds``             layout, a copy of the GDS that sign-off judges
``REV.lef``             abstract: size, pins, obstructions
``REV.v``               gate-level netlist
``REV.pg.v``            gate-level netlist with ``VDD`` and ``VSS`` on every cell, for LVS
``REV_ss.spef``         parasitics for the slow corner (maximum RC)
``REV_ff.spef``         parasitics for the fast corner (minimum RC)
``REV_ss.lib``          timing model at SS, 0.63 V, 100 C (library ``REV_ss``)
``REV_ff.lib``          timing model at FF (library ``REV_ff``)
``REV_func.sdc``        functional mode constraints, after the clock tree
``REV_shift.sdc``       scan shift mode constraints, after the clock tree
======================  ==============================================================

The routed databases are ``build/route/13_route.odb`` for ``nwl`` and
``build/eco/14_eco.odb`` for ``nwl_eco``, and the layouts ``build/route/nwl.gds`` and
``build/eco/nwl_eco.gds``. Every view is made again when the content of its inputs
changes. ``make -j 4 views`` runs the sessions of both revisions side by side, in about
1.5 GB each. Section 4 gives the scripts and the tools that run them.

2 How each view is made
=======================

2.1 Layout, abstract and netlists
---------------------------------

The GDS is copied unchanged. The abstract closes every layer that the block uses (M1 to
M9 and the threshold implants) over the whole die, so the top routes no wire across the
block and reaches the signal pins at the die edge and the supply pins on M9. The signal pins are those of the layout: north pins on M5 and west pins on
M4, in the order of the interface specification (section 1). ``VDD`` and ``VSS`` are the
M9 straps of the block's mesh. Both netlists leave out the fillers and tap cells, which
have supply pins only.

2.2 Parasitics
--------------

The parasitics come from the flow's own extraction of the routed database, with the
platform's wire and via values. The ASAP7 rules hold one model, so the slow and the fast
file are the same extraction, as they are at sign-off.

2.3 Timing models
-----------------

Each Liberty file is written in a session of its own with one corner loaded and that
corner's parasitics. With both corners loaded, the fast model would take the slow
clock-to-output and hide hold misses at the top. Clocks are propagated through the built
tree, so the model's checks and arcs include the latency from the clock pin to the
registers. The model is written in functional mode from the block's SDC with one change:
the driving cell is set on the inputs other than ``clk`` and ``ring_clk``, because a
driving cell on a clock port would be counted into every arc (about 25 ps) and the top
drives the clock pins with its own tree. The model carries no OCV derate, so the top's own
derate applies to its arcs.

2.4 Constraints
---------------

The SDC of each mode is the block's SDC, with the driving cell kept off the clock ports
as in 2.3, read after the clock tree with both corners loaded and written out by the
timing tool. Every port delay is thereby resolved to a ``-reference_pin`` at the register
nearest the mean clock arrival at both corners, and the file sources nothing, so it reads
without the sign-off install. The memories' derates name their cells by cell name alone
(``*/fakeram7_2048x39``), so that the file reads with any library names.

3 Checks
========

3.1 What is checked
-------------------

``make views-check`` runs the checks in the next table for both revisions, and ``make
views-check-bad`` runs each on the views of ``nwl`` with one edit of
``tests/cases/views_bad/edits.txt``, where it must fail for the reason of that edit.

=========================  ======================================================  ==========================================
Check                      Passes when                                             Bad case
=========================  ======================================================  ==========================================
abstract                   size equals the routed die; pins, directions, edges,    ``s_axis_fe_tdata[3]`` and ``[4]`` swapped
                           layers and order as in the interface specification;
                           supply pins on M9 only; obstructions on M1 to M9; a
                           GDS label of each pin on its shape, and no other
Liberty, SS and FF         each port's setup and hold slack in a wrapper that      setup arcs of ``s_axis_fe_tvalid``
                           drives the model as sign-off drove the block lies       100 ps shorter
                           within the tolerance of 3.2 of sign-off's at the
                           same corner
SDC, func and shift        read back on ``REV.v`` with both SPEF files, the        ``s_axis_fe_tvalid`` misspelt
                           timing tool stops at no unmatched object; worst setup
                           slack at SS and hold slack at FF within 2% of the
                           block's own SDC on the same files
=========================  ======================================================  ==========================================

The SDC check takes the block's own SDC on the same netlist and parasitics as its
reference. Sign-off's figures are not comparable there, because sign-off extracts with an
extractor of its own: its worst setup slack in functional mode is 41.3 ps at SS on the
``nwl`` database, where the flow's extraction gives 33.9 ps (the routed stage's own figure,
``build/route/13_route.rpt``).

3.2 Tolerance of the Liberty check
----------------------------------

Sign-off times a port path from the reference register's clock arrival, late where it
launches and early where it captures, and derates the block's own clock latency and data
path by 5% each way. The wrapper times the reference at its mean arrival, and the model
has no derate. The reference latency is ``r`` (291.1 ps for ``clk`` at SS, 174.2 ps at FF,
in sign-off's run). The block's own part of a port path is its clock latency, about ``r``,
plus a data path no longer than that latency, since every port is registered beside its
pin. The two figures then differ by at most 5% of ``3 r``. A margin of 5 ps covers the two
extractions, the driving cell of the clock pin and the table steps of the model. The
limits that follow are given in the next table.

==========  ========  ==========
Corner      Clock     Limit (ps)
==========  ========  ==========
SS          clk       48.7
SS          ring_clk  31.5
FF          clk       31.1
FF          ring_clk  20.8
==========  ========  ==========

Sign-off records the worst path of each endpoint only, so an input's own worst path is
missing from its records where another port is worse at that endpoint. Such an input may
lie below its record, but not below the worst record of its clock's inputs by more than the
limit. ``ring_rst_n`` (setup) and ``ring_update`` (hold) are in that case at both corners.
``rst_n`` is asynchronous, with no input delay, and is not compared.

3.3 Results
-----------

The next table gives the results of ``make views-check`` on the routed databases of run
008 (``nwl``) and of the ECO rehearsal on it (``nwl_eco``). The ``nwl_eco`` abstract was
checked against a GDS merged from ``build/eco/14_eco.def`` by the flow's GDS script, in the
scratch folder, because the revision's own GDS was not yet built.

=========================  ==============================================  ============================================
Check                      ``nwl``                                         ``nwl_eco``
=========================  ==============================================  ============================================
abstract                   pass: 204 pins, 206 labels                      pass: 204 pins, 206 labels
Liberty SS                 pass: 337 checks, deltas -28.5 to +32.9 ps          fails: no sign-off timing of ``nwl_eco``
Liberty FF                 pass: 336 checks, deltas -8.0 to +20.0 ps           fails: no sign-off timing of ``nwl_eco``
SDC func                   pass: setup 33.92 ps, hold 4.26 ps, both equal  pass: setup 33.92 ps, hold 4.26 ps
SDC shift                  pass: setup 804.19 ps, hold 4.26 ps             pass: setup 804.19 ps, hold 4.26 ps
=========================  ==============================================  ============================================

Every bad case failed as it must: the abstract with ``north edge order`` and two labels off
their shapes, the Liberty with ``s_axis_fe_tvalid`` setup 124.5 ps over sign-off's, and the
SDC at the misspelt port. The SS model of ``nwl`` judged against sign-off's FF timing also
fails, on 286 of 336 checks, so a model of the wrong corner does not pass.

4 Scripts
=========

The scripts and the make rules are listed in the next table. The make rules stand in
``tools/views.mk``, which names the tools.

==================================  ===========================================================
Script                              Use
==================================  ===========================================================
``flow/views.tcl``                  abstract, netlists and parasitics of one revision
``flow/views_timing.tcl``           timing model of one corner, or the SDC of one mode
``flow/views_lib_check.tcl``        port slacks of a timing model in a wrapper
``flow/views_sdc_check.tcl``        an SDC read back on the delivered netlist and parasitics
``scripts/check_views_lef.py``      abstract against the interface and the GDS labels
``scripts/check_views_lib.py``      wrapper and constraints from sign-off's run, comparison
==================================  ===========================================================
