=====================================
Run 013: hold repair on routed wires
=====================================

Release 1.0 left +3.5 ps of hold at FF inside the block, with 18 endpoints under the
10 ps that the block keeps for flat chip timing (specification 20.3). Its flow repaired
hold only on estimated wires, and the last repair, on the global routes, met its 10 ps
margin there, while the routed wires took up to 11.4 ps of it away. This run adds a stage
after detailed routing (``make hold``, ``flow/hold.tcl``) that repairs hold on the routed
wires, and judges it first on its own extraction and then with sign-off's timing. Times are
in ps, hold at FF and setup at SS. The layout before the stage is run 012's, rebuilt from
the same inputs with the same result (``13_route.def`` equal byte for byte).

1 The stage
===========

The stage opens the routed database, extracts it as sign-off does and reads the SPEF once
for each corner. It repairs hold on the endpoints under its aim only, with setup guarded at
30 ps, places the new cells alone with every other cell held, and routes the nets of new
and resized cells again. A 3 um band in front of each memory's pin column is blocked for
the placement of the new cells. Its first runs, on the stage's own timing:

=====================================  ==============  ==============  ==============
Try                                    Cells added     Hold (stage)    Setup, loop
=====================================  ==============  ==============  ==============
before the stage                                       +4.3            +33.9, +99.7
aim 13, ends that meet padded too      3,170           not routed      not routed
aim 13, only ends under it             162             +13.1           +33.9, +99.7
aim 13, memories' pins 17              211             +13.1           +33.9, +99.7
=====================================  ==============  ==============  ==============

By default the repair also pads endpoints that already meet its aim, which gave 3,170
buffers for 156 endpoints under it. That run stopped before routing at the stage's check
that no cell of the base moves, because 24 cells that the repair had resized were moved by
the placement. Resized cells may now move, and every other cell still may not. With ``-hold_missed_only`` 162 buffers served the same endpoints. Each run routed
with 0 router markers in about 80 s (eight threads), and its run record passed.

2 Sign-off's timing of the first repair
=======================================

``signoff run --only timing`` on the first repair (aim 13 everywhere) read +9.6 ps at
``u_bank_5.u_macro/wd_in[28]`` and +10.0 ps at ``wd_in[14]`` of the same bank, in mode
``shift``. The stage had read both at 13.2 to 13.3 ps. The run was stopped before its last
session (mode ``func`` at FF), once the next layout was built.

Comparing every endpoint under 20 ps in both timings showed where the two differ (ps,
sign-off less the stage):

=====================  =============  ===================================================
Group                  Difference     Where the largest lie
=====================  =============  ===================================================
bank reads and writes  -6.2 to +0.7   bank write data pins (``u_bank_3`` ``wd_in[36]``)
macro inputs           -4.6 to -3.1   ``u_crs.u_tone_0`` address and data pins
other                  -4.6 to +0.4   ``u_capture.write_word_q``, beside the banks
FFT                    -3.5 to +0.4   twiddle and stage registers
CFO, CRS, peak list    -1.5 to +0.1
ports                  +0.9 to +1.7
=====================  =============  ===================================================

The memories' pins differ most. Their clock arrives through a buffer of its own with one
large pin load, where run 008 had already found the two timers 1.1 ps apart at bank 0;
the remainder was not taken apart further. The fix is to aim higher at the memories'
pins, not everywhere: for the repair alone their clock pins carry 12 ps of hold
uncertainty in place of the SDC's 8 ps, so their aim becomes 17 ps. 49 more buffers
followed, and the stage then read every memory pin at 16.9 ps or more.

3 Sign-off's timing of the repair
=================================

The 211 buffers of the repair sit where each group's short path lies, read from the loads
of their outputs in ``build/route/14_hold.v``:

====================================================  =======  =============================
Where the buffer drives                               Cells    Group
====================================================  =======  =============================
the scan input of the next flop of a chain            149      scan links of every group
the inverter ahead of a memory's pin                  52       bank writes, macro inputs
a register's data input                               4        ports and logic
the next buffer of the same repair                    3
not read back (escaped names)                         3
====================================================  =======  =============================

A scan link joins two flops that stand side by side, with no logic between them, so its
buffer costs only shift-mode setup, which has 800 ps to spare. A bank write path is one
register, one inverter and a short wire, because the register stands beside the pin; its
buffer goes ahead of the inverter, outside the band in front of the pin column.

``signoff run signoff/nwl.toml --only timing -j 8 --out /var/cache/so_hold2`` on the
repair with the memories' aim of 17 ps, by group (mode ``func``, FF):

=====================  ===========  ===========  ===========================================
Group                  Run 012      This run     Worst endpoint now
=====================  ===========  ===========  ===========================================
ports                  +9.7         +15.2        ``u_host.load_data[13]``
bank reads and writes  +3.5         +12.7        ``u_bank_3.u_macro/wd_in[36]``
macro inputs           +10.2        +13.6        ``u_crs.u_tone_0.u_macro/addr_in[0]``
peak list              +12.0        +14.0        ``u_peak_list.metric_q[12][13]`` (scan link)
FFT                    +9.0         +12.7        ``u_fft.u_line_32.line_q[14][6]`` (scan link)
CFO                    +11.3        +13.2        ``u_cfo.multiplicand_im_q[24]`` (scan link)
CRS                    +11.1        +13.2        ``u_crs.in_im_q[18]`` (scan link)
other                  +7.0         +12.0        ``u_halfband.g_component[0].odd_q[5]``
                                                 (scan link)
=====================  ===========  ===========  ===========================================

::

    timing/func/FF/sta.tsv   worst max 0.227388  worst min 0.012006
    timing/func/SS/sta.tsv   worst max 0.041343  worst min 0.029085

Mode ``shift`` gives the same worst hold, +12.0 ps at the same endpoint. No endpoint lies
under 10 ps in either mode, and ``python3 scripts/hold_margin.py /var/cache/so_hold2``, the
reader of ``make hold-margin``, passes:

::

    pass  hold at FF, mode func: 42074 endpoints, worst +12.0 ps at u_halfband.g_component[0].odd_q[5]$_DFFE_PP_/SI, 0 under +10.0 ps
    pass  hold at FF, mode shift: 42072 endpoints, worst +12.0 ps at u_halfband.g_component[0].odd_q[5]$_DFFE_PP_/SI, 0 under +10.0 ps
    hold margin: every endpoint at or above +10.0 ps

The same reader fails on run 012's reports of ``nwl`` (18 endpoints under 10 ps in each
mode), and ``make hold-margin-bad`` fails on its two bad inputs as it must. The run was
stopped in its last session (mode ``shift`` at TT), once the record run of ``nwl`` needed
the memory. Setup at SS is +41.3 ps, as in release 1.0. For the 67 logic
endpoints that the stage reads under 14 ps, sign-off reads at most 1.5 ps less, and for the
21 memory pins under 18 ps at most 4.5 ps less. None of the 211 new cells lies in the 3 um
bands in front of the memories' pin columns (``build/route/14_hold.def``, read back).

4 The ECO on the new base
=========================

The ECO stage now starts from the hold stage's database and repairs hold only where an
endpoint is under 12 ps, which only paths that the ECO makes short can be. It came out as
before: 74 cells added (50 on spares), 65 removed, 2 moved, ``eco_cells`` 76, the same
cells excepted from ``[frozen]`` placement, no hold cell added, hold +13.1 ps and loop
+97.0 ps on the stage's timing, 0 router markers.

``signoff run signoff/nwl_eco.toml --only timing -j 4 --out /var/cache/so_eco1`` read the
same worst hold at FF as the base, +12.0 ps at ``u_halfband.g_component[0].odd_q[5]`` in
both modes, with no endpoint under 10 ps (``scripts/hold_margin.py`` passes). The peak
list group, which holds the ECO's paths, keeps +14.0 ps.

5 Not checked here
==================

- The first repair's timing stopped before mode ``func`` at FF; its figures above are from
  mode ``shift``, whose worst hold endpoints are the same as ``func``'s in every other run.
- Every sign-off check other than timing is left to the record and release runs.
- The differences in section 2 were measured on this layout only.
