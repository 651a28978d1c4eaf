=========================================
Run 015: the 1.1 GHz speed grade nwl_1100
=========================================

Release 1.2 closes the base revision at a core clock of 909 ps as a third sign-off design,
``nwl_1100``, from the frozen RTL (specification 26). Times are in ps, setup at SS and hold
at FF, and every run was made on this machine at 8 layout threads.

1 Starting point
================

Release 1.1's routed base (``14_hold.def``, rebuilt from commit ``a3742f2``) was timed by
sign-off at 909 ps with its own parasitics, as a study of the configuration
``signoff/nwl_1100.toml`` on that layout (``-D build=...``, ``--only timing``, 27
minutes):

::

    FAIL  slack        35 of 36 items passed, 1590 s
            fail setup/func/SS: -0.049657 ns (at least 0), u_derotator.factor_a_q[1]$_DFF_P_/QN
            to u_derotator.product_q[3][26]$_DFF_P_/D; 441 of 42037 endpoints miss, by 8.694 ns in all

The misses by path group, the worst paths read cell by cell, and the loop of the peak list
(+28.0 ps, needing 60) are given in specification 26.2. Every worst path is logic: the
derotator's runs through three RVT full adders, the FFT twiddle's through 30 cells, and
the clock costs each 6 to 7 ps after reconvergence pessimism. Hold does not depend on the
period.

2 Grade files and the base
==========================

The period moved from the constraints into the grade files ``flow/grade_1000.tcl`` and
``flow/grade_1100.tcl``, which synthesis, the stages, sign-off (through ``NWL_GRADE`` in
each mode's variables) and the views read. Since these changes touch shared scripts,
``make layout eco-layout`` was run again on them (commit ``c582c64``). The three stage
databases of the released revisions came out byte for byte equal to release 1.1's:

::

    164ab8913da554ae41429cc42096cf2ed279bf83e99fc1ca8504d7b6030e6d15  build/route/13_route.def
    96253665eb2d5f794dd9550a5722b8b6e361b813448291b46aac0b8537adf6e1  build/route/14_hold.def
    944b8543342190fe7c75bbaefa817bc821dec6255d883c2d7c3b97f536c0063e  build/eco/14_eco.def

3 First layout: synthesis for 909 ps
====================================

The plan of specification 26.3 was applied as written: synthesis for the grade's period,
with the loop bound at 759 ps, and every other setting as in ``nwl``. Synthesis estimated
the clock as met with 2 ps to spare, with 90,225 cells (89,209 at 1,000 ps) and SLVT in
1.1% of them. The stage figures of the layout tool are given in the next table, beside
those of release 1.1's ``nwl`` at 1,000 ps.

============================  ===================  ===================
Stage                         ``nwl`` at 1,000 ps  ``nwl_1100``
============================  ===================  ===================
placement, ideal clock        -9.1 (loop +1.5)     -43.8 (loop -26.1)
after the tree                +28.3 (loop +86.0)   +24.0 (loop +68.5)
global route, before repair   +26.5                +12.8
global route                  +26.5 (loop +88.6)   +20.7 (loop +72.1)
routed                        +33.9 (loop +99.7)   +28.2 (loop +77.1)
hold stage, hold at FF        +13.1, 211 added     +13.1, 248 added
global route overflow         0                    0
router violations             0                    0
cells                         98,054               99,271
============================  ===================  ===================

Global routing met setup with no overflow, so the layout was routed, which took 3 minutes
from the tree to the GDS. The repair after the tree and after global routing swapped part
of the critical cells to SLVT: the routed block holds 6,709 SLVT cells of 99,271 (6.8%,
``make check-targets``), against 3.8% in ``nwl``. The routed picture is
``doc/images/routed_1100.png``; its floorplan and placement are those of ``nwl``.

.. image:: ../doc/images/routed_1100.png
   :width: 600

4 First sign-off: port hold at FF
=================================

``make signoff-record-nwl_1100`` on this layout (commit ``8a6fe7d``) passed setup, but
failed hold at FF in both modes on one input:

::

    FAIL  slack        34 of 36 items passed, 2210 s
            fail hold/func/FF: -0.000888 ns (at least 0), scan_in[12] to
            u_capture.g_bank[0].data_q[18]$_DFF_P_/SI; 1 of 41988 endpoints miss

Thirteen endpoints lay under the block's 10 ps, every one of them behind an input port
(``scan_in[1]`` to ``scan_in[12]``, ``s_axis_host_tdata[4]`` and ``[13]``,
``s_axis_fe_tdata[15]``), while the hold stage had read every endpoint at 13 ps or more.
Sign-off times each corner in a session of its own, and the SDC's ``at_mean_arrival``
then takes the register nearest the mean arrival at FF as the ports' reference. The hold
stage loads both corners, and the helper then takes the register nearest the mean at
both, whose FF arrival lies later. A later reference delays the port's data launch, so the
stage read port hold optimistic. In ``nwl`` the inputs kept +15.2 ps at sign-off, so the
difference did not show. The port path itself is short: ``scan_in[12]`` reaches its flop
through two delay buffers and the port buffer in 48 ps, against a capture clock 37 ps
later than the reference.

The hold stage now gives each input on ``clk``, for the repair alone, a second minimum
input delay from the register nearest the FF mean (``flow/hold.tcl``, commit
``6197f33``), so the earlier of the two binds. On ``nwl`` this changes nothing:
``14_hold.def`` came out with the same SHA-256 as release 1.1's. On the grade it adds 13
buffers and resizes 4 more cells (261 added, 6 resized in all). A timing session on the
new layout at FF (``scripts/worst_paths.tcl``, the stage's own extraction) reads the worst
hold at +13.06 ps, a scan link inside the FFT, and no input under it. The same session on
the first layout with sign-off's parasitics read the 13 inputs exactly as sign-off did
(-0.89 ps at ``scan_in[12]``), so the session and sign-off agree on this path.

5 Record of ``nwl_1100``
========================

The hold stage was run again on the grade (the only stage that changed), the base's
``make layout eco-layout`` came out with the three SHA-256 sums of section 2, and
``make signoff-record-nwl_1100`` ran from 19:26 to 20:41 at commit ``6197f33``:

::

    PASS  slack        36 of 36 items passed, 2584 s
    PASS  frozen       4 of 4 items passed
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nwl_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    nwl_1100 hold margin: every endpoint at or above +10.0 ps
    nwl_1100 pass  peak list loop: +96.8 ps at SS (limit +60.0), u_peak_list.lag_q[13][2]$_DFFE_PP_ -> u_peak_list.match_q[13]$_SDFF_PP0_/D
    nwl_1100 info  peak list, worst path into the list: +52.0 ps at SS

``frozen`` compared ports, pins, pin order and outline with the routed base of ``nwl``.
The figures of ``nwl_1100`` beside release 1.1's ``nwl`` (run 014) and release 1.1's base
timed at 909 ps (section 1) are given in the next table.

===============================  ==============  ==============  ==============
Figure                           ``nwl``,        ``nwl`` base    ``nwl_1100``
                                 1,000 ps        at 909 ps
===============================  ==============  ==============  ==============
setup at SS, worst               +41.3           -49.7           +35.0
setup endpoints under 0          0               441             0
hold at FF, worst (both modes)   +12.0           +12.0           +12.0
hold endpoints under 10 ps       0               0               0
peak list loop at SS             +119.0          +28.0           +96.8
worst path into the list         +70.8           -20.2           +52.0
synthesized cells                89,194                          90,210
placed cells                     98,054                          99,284
SLVT share of cells              3.8%                            6.8%
cell area                        15,725.4 um2                    15,820.6 um2
utilization                      54.8%                           54.9%
wire length                      636,794 um                      625,841 um
power, sustained workload        85.15 mW                        91.53 mW
IR drop, ``VDD`` and ``VSS``     1.78%, 1.47%                    1.93%, 1.60%
DRC violations, LVS              0, passed                       0, passed
clock spread, port skew          37.2, 22.2                      41.5, 24.5
mutants, all and control logic   28/30, 19/20                    28/30, 19/20
===============================  ==============  ==============  ==============

Setup at SS and hold at FF by path group are given in the next table
(``runs/worst_paths_nwl_1100.txt``, from this record).

=====================  ============  ===========  ============  ===========
Group                  ``nwl``       ``nwl``      ``nwl_1100``  ``nwl_1100``
                       setup         hold         setup         hold
=====================  ============  ===========  ============  ===========
ports                  +64.7         +15.2        +57.4         +13.4
bank reads and writes  +396.3        +12.7        +370.3        +13.5
macro inputs           +157.8        +13.7        +174.0        +16.5
into the peak list     +70.8         +14.0        +52.0         +12.8
FFT                    +44.2         +12.7        +35.0         +12.0
CFO and derotator      +41.3         +13.2        +46.9         +12.8
CRS                    +50.2         +13.2        +53.0         +13.0
other                  +45.0         +12.0        +35.8         +12.2
=====================  ============  ===========  ============  ===========

The power is that of the sustained workload (``test=workload``) run at 909 ps, whose
energy (7,194 nJ over 78.6 us) sign-off reads at TT; it counts 73.2 mW of it in the
memories and 4.3 mW in the clock tree. The worst drop lies at the CRS
profile memory on ``VDD`` and at the FFT's 64-deep delay memory on ``VSS``, as in ``nwl``.
The SLVT share rose from 3.8% to 6.8%, with leakage at 2.08 mW, all of it placed by the
setup repair on the paths that needed it (specification 26.4).

The own checks of ``nwl_1100`` (``make own-checks-nwl_1100``, 9 minutes) passed on the
first layout and again on the recorded one: feed points on the routed straps, a buffer on
every switching port, 17 chains shifting (36 checks), the four-state reset (6 and 6), and
the targets (0 misses; start utilization 53.6%, SLVT 6.8%, ``clk`` at SS from 250.7 to
333.4 ps). ``check-port-buffers-bad``, ``scan-flush-bad``, ``scan-flush-enable-bad``,
``xcheck-bad``, ``check-targets-bad`` and ``feed-points-check-bad`` failed as they must on
the first layout, and ``loop-slack-bad``, ``worst-paths-bad`` and ``hold-margin-bad`` on
the record's reports. The views of the recorded layout passed their checks against the
record:

::

    abstract build/views/nwl_1100/nwl_1100.lef: 204 signal pins, 162 north and 42 west expected, 206 GDS labels, 0 misses
    liberty build/views/nwl_1100/nwl_1100_ss.lib: 337 port checks against sign-off, 0 misses, limits clk 47.4 ps, ring_clk 32.1 ps
    liberty build/views/nwl_1100/nwl_1100_ff.lib: 337 port checks against sign-off, 0 misses, limits clk 30.3 ps, ring_clk 21.2 ps
    build/views/nwl_1100/nwl_1100_func.sdc: read back with no unmatched object, worst slack within 2% of the block's own SDC
    build/views/nwl_1100/nwl_1100_shift.sdc: read back with no unmatched object, worst slack within 2% of the block's own SDC

``make mutant-lockstep`` passed (10 of 10 runs with no difference, 59 s) and
``make mutant-lockstep-bad`` failed as it must (mutant 107, 65 s). ``.ci/run`` on a clean
clone of commit ``8c0e9dc`` with an empty ``HOME`` passed its 11 steps in 515 s while this
record shared the machine.

6 Release run from a clean checkout
===================================

A clean clone with an empty build folder was built with ``make layout eco-layout
grade-layout views`` at commit ``74180eb`` (18 minutes). Its ``13_route.def``,
``14_hold.def`` and ``14_eco.def`` have the SHA-256 sums of section 2, and the grade's
``14_hold.def`` equals the one recorded in section 5 (``07fdcf01...``). The clone was then
brought to commit ``ba3d4b4``, which adds the record to ``runs/signoff.csv`` and changes no
input of a stage, so nothing was rebuilt. ``make signoff-release-nwl_1100`` ran there from
20:36 to 21:58, beside the writing of this record:

::

    PASS  frozen       4 of 4 items passed, 516 s
    PASS  slack        36 of 36 items passed, 2935 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nwl_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure came out equal to the record (setup +34.97 ps, hold +12.02 ps,
91.531 mW, 90,210 synthesized cells). The checks that read its reports passed:

::

    nwl_1100 hold margin: every endpoint at or above +10.0 ps
    nwl_1100 pass  peak list loop: +96.8 ps at SS (limit +60.0), u_peak_list.lag_q[13][2]$_DFFE_PP_ -> u_peak_list.match_q[13]$_SDFF_PP0_/D
    nwl_1100 info  peak list, worst path into the list: +52.0 ps at SS

``make signoff`` as one command, with the release runs of ``nwl``, ``nwl_eco`` and
``nwl_1100`` (about four hours here), was not run for release 1.2. The release runs of
``nwl`` and ``nwl_eco`` were not repeated, because their databases are byte for byte those
of release 1.1, whose release runs passed (run 014, section 4). Their configurations
gained only the grade variable, which gives their SDC the same 1,000 ps as before.

7 Not checked
=============

- Sign-off of ``nwl`` and ``nwl_eco`` with the new SDC text and mode variable was not run;
  the period, the bounds and every other constraint resolve to the values of release 1.1
  for grade 1000, and the databases are unchanged.
- The ECO revision at 1.1 GHz was neither built nor judged.
- The worst paths of the base at 909 ps were read in sign-off's reports and a timing
  session at SS; the FF side of that study was not read, since hold does not depend on the
  period.
- The views of ``nwl`` and ``nwl_eco`` were rebuilt on this machine but not checked again
  in this run; they passed against release 1.1's runs (run 014).
- The scan shift check keeps its ten-period rule at 10 ns, which is stricter than the
  grade's ten core periods of 9.09 ns.
