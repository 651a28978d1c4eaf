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

``make signoff-record-nwl_1100`` on this layout (commit ``0f760e3``) passed setup, but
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
