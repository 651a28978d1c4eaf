==================================================
Caura-NWL network-listen engine: integration notes
==================================================

1 Block
=======

``nwl`` is one flat hard block with two clocks, one supply net pair and no level shifters.
Its ports are given in the interface specification (Caura-NWL network-listen engine:
interface). The top abuts the block on its north edge, where the interconnect block's
streams, the core clock and the core reset arrive in the interconnect block's pin order
with no routing channel between them. The ring and scan ports are on the west edge. The die
is 380.592 x 257.040 um.

The block ships in two revisions, ``nwl`` (the frozen design) and ``nwl_eco`` (the peak list
ECO). Both are one hard block named ``nwl`` with the same ports, pins, outline, clock tree,
macros and supply grid, so either can be placed in the same spot of the chip. Section 2
gives what differs. A speed grade of ``nwl`` at 1.1 GHz, ``nwl_1100``, drops in at the
same spot as well (section 14).

2 Revisions
===========

``nwl_eco`` changes the peak list's match rule alone: an entry matches only a metric of its
own PSS root, and the window widens from two lags to four (specification, section 18). The
peak list note (Caura-NWL network-listen engine: peak list) describes the change in the
netlist and the loop's slack. The two revisions are compared in the next table.

================================  ==============================  ==============================
Item                              ``nwl``                         ``nwl_eco``
================================  ==============================  ==============================
match rule                        any root, within 2 lags         same root, within 4 lags
routed database                   ``build/route/14_hold.odb``     ``build/eco/14_eco.odb``
layout                            ``build/route/nwl.gds``         ``build/eco/nwl_eco.gds``
sign-off configuration            ``signoff/nwl.toml``            ``signoff/nwl_eco.toml``
placed cells                      102,176                         102,172
cells added, moved, removed                                       59, 6, 63
setup WNS at SS, layout tool      +32.0 ps                        +32.0 ps
hold WNS at FF, layout tool       +13.1 ps                        +13.1 ps
setup WNS at SS, sign-off         +38.8 ps                        +38.8 ps
hold WNS at FF, sign-off          +11.4 ps                        +11.4 ps
peak list loop at SS, sign-off    +89.5 ps                        +95.6 ps
power, sign-off workload          85.21 mW                        85.10 mW
sign-off, release 1.3             ``SIGNOFF PASS`` (``3d18ec1``)    ``SIGNOFF PASS`` (``d9049b1``)
================================  ==============================  ==============================

The sign-off figures come from the release runs of release 1.3 on the layouts of commit
``23b436e`` (run 017, section 4). The ECO's routed netlist is proved equivalent to the
patched RTL (``make eco-equiv``, run 017).

Ports, pins and their order, the outline, the clock tree, the macros and the supply grid
are frozen, and ``nwl_eco`` holds them exactly as ``nwl`` does. Sign-off's ``frozen`` check
compares ports, pins, pin order, outline, clock tree and placement with the routed base.
On run 009's database it passed the first five, and placement named exactly the 65 removed
and 2 moved cells, which ``signoff/nwl_eco.toml`` lists as exceptions with their reason.
``make frozen-check`` (``scripts/check_frozen.py``) compares every macro's name, master,
place and orientation and every wire, via and pin of ``VDD`` and ``VSS``. On the same
database it found the 15 macros and the 103,363 ``VDD`` and 103,072 ``VSS`` wires and vias
unchanged, and its bad case (one memory moved, one supply wire gone) fails with two misses.

3 Hand-off files
================

``make views`` writes the views of each revision from its routed database into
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

The layouts and routed databases are those of section 2. Every view is made again when the
content of its inputs changes. ``make -j 4 views`` runs the sessions of both revisions side
by side, in about 1.5 GB each. Sections 11 to 13 give how each view is made, how it is
checked and the scripts.

Every timing figure that involves a memory rests on the platform's fakeram views, which
have a typical corner only and carry a 10% derate in the block's constraints, so these
figures are estimates.

4 Pins
======

The signal pins lie on the die edge. The north pins are on M5 at a pitch of 2.208 um, and
the west pins on M4 at a pitch of 1.728 um, in the band above the west bank group. Buses run
from their top bit, so that each field keeps the interconnect block's order. The pins of
the north edge, west to east, are given in the next table (x of the first and last pin,
run 008's routed DEF).

======================  =====  ========================  ==========  ==========
Pins                    Count  Order                     First x     Last x
======================  =====  ========================  ==========  ==========
m_axis_host_tdata       64     bit 63 to bit 0           10.044      149.148
m_axis_host_tlast       1                                151.356
m_axis_host_tvalid      1                                153.564
m_axis_host_tready      1                                155.772
clk                     1                                157.980
rst_n                   1                                160.188
s_axis_host_tdata       64     bit 63 to bit 0           162.396     301.500
s_axis_host_tlast       1                                303.708
s_axis_host_tvalid      1                                305.916
s_axis_host_tready      1                                308.124
s_axis_fe_tdata         24     bit 23 to bit 0           310.332     361.116
s_axis_fe_tvalid        1                                363.324
s_axis_fe_tready        1                                365.532
======================  =====  ========================  ==========  ==========

The pins of the west edge, north to south, are given in the next table (y in um).

======================  =====  ========================  ==========  ==========
Pins                    Count  Order                     First y     Last y
======================  =====  ========================  ==========  ==========
ring_clk                1                                244.860
ring_rst_n              1                                243.132
ring_data_in            1                                241.404
ring_data_out           1                                239.676
ring_shift              1                                237.948
ring_update             1                                236.220
scan_en                 1                                234.492
scan_mode               1                                232.764
scan_in                 17     bit 0 to bit 16           231.036     203.388
scan_out                17     bit 0 to bit 16           201.660     174.012
======================  =====  ========================  ==========  ==========

The block has 204 signal pins, 162 north and 42 west. ``VDD`` and ``VSS`` are the M9
straps of section 10.

5 Clocks
========

The clocks are given in the next table.

==========  ==========  ==========  =================================================
Clock       func        shift       Notes
==========  ==========  ==========  =================================================
clk         1.0 GHz     100 MHz     core; every stream port is timed to it
ring_clk    50 MHz      100 MHz     configuration ring, asynchronous to ``clk``
==========  ==========  ==========  =================================================

The two clocks are unrelated in functional mode. Every crossing between them passes a
two-flop synchronizer or is held data qualified by one, and each is bounded by a maximum
delay of one core period in the block's constraints. The top needs no exception between
them beyond its own clock groups.

The latency of each clock from its pin to the block's registers, and the spread of the
arrivals, are given in the next table. The latency is the mean arrival at the registers in
sign-off's clocks check (runs 008 and 012, ``clock_arrival_*`` of its report). The spread at the
port registers is sign-off's port skew, and the spread over all registers on ``clk`` is
that of specification section 20.2. Times are in ps.

=========================================  ========  ========  ==================  ==================
Figure                                     SS        FF        ``nwl_eco`` SS      ``nwl_eco`` FF
=========================================  ========  ========  ==================  ==================
``clk`` latency, mean at the registers     291.1     174.2     291.5               174.4
``clk`` spread, every register             37.2      37.1      37.2                not read
``clk`` spread, port registers             22.2      11.8      22.2                11.8
``ring_clk`` latency                       176.9     105.0     176.9               105.0
``ring_clk`` spread, port registers        0.9       0.7       0.9                 0.7
=========================================  ========  ========  ==================  ==================

At TT the latencies are 216.4 ps on ``clk`` (216.7 ps in ``nwl_eco``) and 131.2 ps on
``ring_clk``. The ECO's 0.3 ps on ``clk`` comes from the load of its new cells on the leaf
nets, since the tree itself is frozen. Sign-off limits
the spread at the port registers to 50 ps on ``clk`` in functional mode. The clock tree of
``nwl_eco`` is that of ``nwl`` (section 2). The timing models include the latency from the
clock pin to the registers, so the top's tree drives the clock pins and does not add it.

6 Port timing
=============

Port budgets count from the mean clock arrival at the block's registers. Each stream port
is registered beside its pin. The budgets of the block's constraints are given in the next
table, for inputs and outputs alike.

======================================  ==========  ==========  ==========
Ports                                   Clock       Maximum     Minimum
======================================  ==========  ==========  ==========
``s_axis_fe_*``                         clk         450 ps      0
``s_axis_host_*``, ``m_axis_host_*``    clk         550 ps      0
``ring_*``                              ring_clk    8 ns        0
``scan_*``, functional mode             clk         10 ps       0
``scan_*``, shift mode                  both        10 ps       0
======================================  ==========  ==========  ==========

An input delay of 450 ps leaves the block 550 ps of the core period, less the uncertainty
of 30 ps. The minimum of 0 means that the top must hold each input until the mean clock
arrival at the block's registers. The scan ports have no budget in the specification, and
their nominal 10 ps stands for the outside wire. ``scan_in[16]`` and ``scan_out[16]`` are
timed to ``ring_clk``. ``rst_n`` is asynchronous and has no input delay. Inside the block
its paths to the reset synchronizer and the reset bypass are bounded to one core period.
Inputs are driven by a BUFx4 and outputs load 10 fF.

At sign-off of release 1.4 (run 020) the worst port path at SS of ``nwl`` has +93.4 ps
of setup slack (``m_axis_host_tready`` to ``u_host.space_q[4]``) and the worst at FF
+15.6 ps of hold (``m_axis_host_tready`` to ``u_host.space_q[0]``), from
``runs/worst_paths_nwl.txt``. ``nwl_eco`` reads +93.4 ps of setup on the same path and +15.2 ps of hold
(``runs/worst_paths_nwl_eco.txt``), and ``nwl_1100`` +36.1 ps at 909 ps (``m_axis_host_tready``
to the enable of ``u_host.u_gate_head``) and +14.2 ps of hold (``scan_in[14]``), from its
sign-off run of ``slack``, ``clocks`` and ``electrical``, which is not a release run
(``runs/worst_paths_nwl_1100.txt``).
The SDC of the views resolves every port delay to a reference pin at the register nearest
the mean clock arrival (section 11.4), and the Liberty models are checked against
sign-off's port slacks (section 12).

7 Hold margin for flat chip timing
==================================

Inside the block every hold endpoint at FF leaves at least +10 ps in sign-off's timing,
after the specification's 8 ps hold uncertainty, in both modes and on both clocks. The
specification (section 20.3) derives the 10 ps from an allowance of 6 ps for the chip's
flat timing of the block, which is assumed and not measured in this repository, and from
the differences between two extractions (2.6 ps) and two timers (1.1 ps), which were. The
margin that each revision leaves is given in the next table (ps, FF, release 1.4).

============  =========  ===============================================  ==========
Revision      Worst      Endpoint                                         Run
============  =========  ===============================================  ==========
``nwl``       +12.1      ``u_sss.estimate_q[34][18]``, a scan link        020
``nwl_eco``   +12.1      the same endpoint                                020
``nwl_1100``  +11.2      ``u_correlator.line_diff_q[26][0]``, a scan      020
                         link
============  =========  ===============================================  ==========

The chip's own hold uncertainty replaces the block's 8 ps. Any part of it over 8 ps comes
off these figures, and so does a flat loss larger than 6 ps. A stage after detailed routing
repairs hold on the routed wires (specification 20.3). Release 1.0 left +3.5 ps at
``u_bank_0.u_macro/wd_in[1]`` and 18 endpoints under 10 ps, and needs the chip's flat run
to show no miss there.

8 Reset
=======

``rst_n`` may be asserted and released at any time, asynchronously to ``clk``. It must stay
low for at least four ``clk`` cycles. The block synchronizes both edges, so its stream
handshakes change only on ``clk``. They are low from the second ``clk`` edge after
``rst_n`` falls, and the last transfer can be made at that edge. They rise at the third
edge after ``rst_n`` rises, and the first transfer can be made at the fourth. No port
accepts or offers a transfer while the logic behind it is in reset. ``ring_rst_n`` is
synchronous to ``ring_clk`` and must meet the ring's 8 ns input budget. The ring's request
and the core's view of the ring reset are registers on ``ring_clk``, and they are unknown
until a ``ring_clk`` edge has sampled ``ring_rst_n`` low. A core out of reset before then
can take a random word as a command. At power-up ``rst_n`` may therefore rise only after
``ring_clk`` has risen at least once with ``ring_rst_n`` low. Either reset can be applied
alone, and the specification (section 16) gives what each leaves untouched. The banks keep
their words through a core reset.

9 Test
======

``scan_mode`` and ``scan_en`` must be tied low in functional use. In test, ``scan_mode`` is
held high, which bypasses the core reset synchronizer so that the tester drives the reset
directly. The tester changes ``rst_n`` only between patterns. ``scan_en`` shifts all 17
chains at 100 MHz and is the test enable of every clock gate. It must change at most 10 ps
after a rising edge of ``clk``, and neither clock may rise again within ten core periods
after that edge (interface specification, section 7).

The chains use scan flops with an inverting output, so each chain inverts once for every
flop. The chains of the routed block of release 1.4 are given in the next table (the
routed stage's ``scan_chains.rpt``, run 020). ``nwl_eco`` keeps the chains of ``nwl``.

==========  ==========  ==========  ===========
Chains      Clock       Flops       Data out
==========  ==========  ==========  ===========
0 to 15     clk         1,306       as shifted in
16          ring_clk    175         inverted
==========  ==========  ==========  ===========

10 Supply and feed points
=========================

The block's supply pins ``VDD`` and ``VSS`` are its M9 straps, 1.6 um wide at a 10.8 um
pitch, which run north to south over the whole block. The chip's bumps stand on a 50 um
grid for each rail. The first ``VDD`` bump lies 25 um from the block's lower left corner,
and the ``VSS`` grid is offset by 25 um in both axes. Each bump's 16 um pad lands on the
nearest M9 strap of its rail, at most 7.1 um away, and feeds it at the pad's bottom, centre
and top where the strap reaches. This gives 40 ``VDD`` bumps with 120 feed points and 35
``VSS`` bumps with 98, since the top row of ``VSS`` pads reaches past the die and feeds at
two points. ``scripts/feed_points.py`` derives the points from the routed DEF, and
``signoff/nwl.common.toml`` holds them as the sources of the static drop analysis
(``[power]``) for both revisions. ``make feed-points-check`` holds them to the straps of
each routed revision.

Sign-off's static analysis of ``nwl`` read 1.79% on ``VDD`` (12.5 mV, at the CRS profile
register file) and 1.54% on ``VSS`` (10.7 mV, at the FFT's 128-word delay line) at
88.1 mW, against the limit of 3% per rail (run 020). On ``nwl_eco`` it read 1.79% and 1.53% at the same two macros, at 88.1 mW (run 020). It takes the bumps as
ideal sources. The drop from the chip's supply to the bumps adds to the block's, so if the
3% holds from the chip's supply to the cells, the chip's part of it is at most 1.21% on
``VDD`` and 1.46% on ``VSS``. The memories' power figures are those
of the specification (1.5 mW per capture bank, 0.6 mW per other macro), because their views
have no power model.

11 How each view is made
========================

11.1 Layout, abstract and netlists
----------------------------------

The GDS is copied unchanged. The abstract closes every layer that the block uses (M1 to M9
and the threshold implants) over the whole die, so the top routes no wire across the block
and reaches the signal pins at the die edge and the supply pins on M9. The signal pins are
those of the layout (section 4). Both netlists leave out the fillers and tap cells, which
have supply pins only.

11.2 Parasitics
---------------

The parasitics come from the flow's own extraction of the routed database, with the
platform's wire and via values. The ASAP7 rules hold one model, so the slow and the fast
file are the same extraction, as they are at sign-off.

11.3 Timing models
------------------

Each Liberty file is written in a session of its own with one corner loaded and that
corner's parasitics. With both corners loaded, the fast model would take the slow
clock-to-output and hide hold misses at the top. Clocks are propagated through the built
tree, so the model's checks and arcs include the latency from the clock pin to the
registers. The model is written in functional mode from the block's SDC with one change.
The driving cell is set on the inputs other than ``clk`` and ``ring_clk``, because a
driving cell on a clock port would be counted into every arc (about 25 ps) and the top
drives the clock pins with its own tree. The model carries no OCV derate, so the top's own
derate applies to its arcs.

11.4 Constraints
----------------

The SDC of each mode is the block's SDC, with the driving cell kept off the clock ports as
in 11.3, read after the clock tree with both corners loaded and written out by the timing
tool. Every port delay is thereby resolved to a ``-reference_pin`` at the register nearest
the mean clock arrival at both corners, and the file sources nothing, so it reads without
the sign-off install. The memories' derates name their cells by cell name alone
(``*/fakeram7_2048x39``), so that the file reads with any library names.

12 View checks
==============

12.1 What is checked
--------------------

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
                           within the tolerance of 12.2 of sign-off's at the
                           same corner
SDC, func and shift        read back on ``REV.v`` with both SPEF files, the        ``s_axis_fe_tvalid`` misspelt
                           timing tool stops at no unmatched object; worst setup
                           slack at SS and hold slack at FF within 2% of the
                           block's own SDC on the same files
=========================  ======================================================  ==========================================

The SDC check takes the block's own SDC on the same netlist and parasitics as its
reference. Sign-off's figures are not comparable there, because sign-off extracts with an
extractor of its own. Its worst setup slack in functional mode is 41.3 ps at SS on the
``nwl`` database, where the flow's extraction gives 33.9 ps (the routed stage's own figure,
``build/route/14_hold.rpt``).

12.2 Tolerance of the Liberty check
-----------------------------------

Sign-off times a port path from the reference register's clock arrival, late where it
launches and early where it captures, and derates the block's own clock latency and data
path by 5% each way. The wrapper times the reference at its mean arrival, and the model has
no derate. The reference latency is ``r`` (291.1 ps for ``clk`` at SS, 174.2 ps at FF, in
sign-off's run). The block's own part of a port path is its clock latency, about ``r``,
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

12.3 Results
------------

The next table gives the results of ``make views-check`` on the views of release 1.4 (run
020), built from the routed databases that sign-off judged. Each Liberty was compared with
the timing of its revision's release run (for ``nwl``, its first release run, which failed
only ``record``; the second gave the same timing figures).

=========================  ==============================================  ============================================
Check                      ``nwl``                                         ``nwl_eco``
=========================  ==============================================  ============================================
abstract                   pass: 204 pins (162 north, 42 west), 206        pass: the same
                           labels, 0 misses
Liberty SS                 pass: 338 checks, 0 misses (limits clk          pass: 338 checks, 0 misses (limits clk
                           49.3 ps, ``ring_clk`` 31.5 ps)                  49.3 ps, ``ring_clk`` 31.5 ps)
Liberty FF                 pass: 337 checks, 0 misses (limits clk          pass: 337 checks, 0 misses (limits clk
                           31.7 ps, ``ring_clk`` 20.8 ps)                  31.7 ps, ``ring_clk`` 20.8 ps)
SDC func                   pass: setup 24.40 ps, hold 7.31 ps, both equal  pass: setup 23.82 ps, hold 7.31 ps
SDC shift                  pass: setup 825.67 ps, hold 13.06 ps            pass: setup 825.67 ps, hold 13.06 ps
=========================  ==============================================  ============================================

The SDC figures are the layout tool's timing of the delivered netlist with the delivered
and with the block's own SDC, which must agree within 2%. The views of ``nwl_1100`` pass the same checks against
the timing of its sign-off run with ``--only slack,clocks,electrical`` (run 020, not a
release run): abstract 204 pins and 206 labels, Liberty SS 338 and FF 338 checks with 0
misses (limits clk 53.5 and 34.2 ps, ``ring_clk`` 35.5 and 23.3 ps), SDC ``func`` with
setup 35.76 ps and hold 9.63 ps, and SDC ``shift`` with setup 700.60 ps and hold 13.06
ps.

In run 012 every bad case of ``make views-check-bad`` failed as it must: the abstract with
``north edge order``, the Liberty with ``s_axis_fe_tvalid`` setup 124.5 ps over sign-off's,
and the SDC at the misspelt port. The SS model of ``nwl`` judged against sign-off's FF
timing also fails, on 286 of 336 checks, so a model of the wrong corner does not pass (run
010).

13 Scripts
==========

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

14 Speed grade nwl_1100
=======================

``nwl_1100`` is ``nwl`` built for a core clock of 1.1 GHz (909 ps), from the same RTL
(specification 26). It is one hard block named ``nwl`` with the outline, ports, pins, pin
order, feed points, macros and supply grid of ``nwl``, so it drops in at the same place of
the chip. Its placement, clock tree and cells differ. ``ring_clk`` stays at 50 MHz in
functional mode and both clocks at 100 MHz in shift mode. The port budgets are the same
absolute times as in section 6, so the top has the same budgets at the faster clock.
Its views are made and checked as those of the other revisions (sections 11 and 12) and
stand in ``build/views/nwl_1100/`` under the names ``nwl_1100.gds``, ``.lef``, ``.v``,
``.pg.v``, ``_ss.spef``, ``_ff.spef``, ``_ss.lib``, ``_ff.lib``, ``_func.sdc`` and
``_shift.sdc``. The hand-off SDC creates ``clk`` at 909 ps and bounds the crossings and
``rst_n`` to that period. The figures of the grade are given in the next table (run 020:
the release run of ``nwl`` and a sign-off run of ``nwl_1100`` with ``--only
slack,clocks,electrical``, which is not a release run; power from its record run; times
in ps).

=========================================  ==============  ==============
Figure                                     ``nwl``         ``nwl_1100``
=========================================  ==============  ==============
``clk`` period in ``func``                 1,000           909
setup at SS, worst                         +37.7           +36.1
hold at FF, worst (both modes)             +12.1           +11.2
peak list loop at SS                       +91.8           +96.5
worst path into the list at SS             +53.6           +65.8
``clk`` insertion at SS, check-targets     259.7 to 351.8  286.2 to 377.7
power, sustained workload                  88.10 mW        95.00 mW
static drop, ``VDD`` and ``VSS``           1.79%, 1.54%    not run
=========================================  ==============  ==============

The hold margin for flat chip timing (section 7) holds in both, with every endpoint at FF
at +12.1 ps or more in ``nwl`` and +11.2 ps in ``nwl_1100`` (``make hold-margin`` on each
of those runs).
