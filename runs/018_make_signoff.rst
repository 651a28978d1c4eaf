=====================================================
Run 018: release 1.3 again by ``make signoff``
=====================================================

Release 1.3 was made once more from the committed files, by ``make -j2 signoff`` as one
command, on a clean clone of commit ``2f49d38`` with an empty build folder, on a machine
whose build folders held nothing from run 017. The design files of ``2f49d38`` equal
those of ``23b436e``, which run 017 laid out and signed off. Times are in ps, setup at SS
and hold at FF; every layout ran at 8 threads and every sign-off run at 14.

1 The first attempt
===================

The first ``make -j2 signoff`` stopped after five minutes, while the layouts of ``nwl``
and ``nwl_1100`` ran side by side:

::

    cp build/route/nwl.gds build/views/nwl/nwl.gds
    cp: cannot stat 'build/route/nwl.gds': No such file or directory
    make: *** [tools/views.mk:116: build/views/nwl/nwl.gds] Error 1

The views were a prerequisite of ``signoff`` beside the layouts. Their copy of the GDS
follows a content sum, not the GDS file, so under ``-j2`` it ran before the layout of
``nwl`` had written it; and their sums were read when make started, before any layout
existed. Run 017 made each step as a target of its own, which never met this. Commit
``2f49d38`` makes the views in a make of their own once the layouts are done. The build
folder was then emptied again and the command run from the start (06:45).

2 Layouts and own checks
========================

The three layouts, the ECO stage and the views ended by 06:57. Their stage figures equal
those of run 017 in every field the stages print:

===============================  ==============  ==============  ==============
Stage figure (layout tool)       ``nwl``         ``nwl_eco``     ``nwl_1100``
===============================  ==============  ==============  ==============
synthesized cells                92,637          92,827          94,309
setup at SS after hold stage     +32.0           +32.0           +25.0
hold at FF after hold stage      +13.1           +13.1           +13.1
placed cells                     102,176         102,172         103,563
cell area, um2                   16,271.3        16,272.6        16,396.4
peak list loop at SS             +68.9           +75.7           +86.8
router violations                0               0               0
ECO: added, spares, moved                        59, 63, 6
===============================  ==============  ==============  ==============

``make own-checks`` (06:57 to 07:15) passed on all three layouts: feed points, port
buffers, scan shift with 36 checks, the four-state reset run, the targets with 0 misses,
and for ``nwl_eco`` the frozen macros and grid (0 misses), the proof of the ECO netlist
against the patched RTL, its benches and the directed window case, whose bad cases failed
as they must.

3 Release runs
==============

The three release runs followed one after the other, each compared with the record
committed in ``runs/signoff.csv``:

::

    sign-off nwl --release: 07:15
    PASS  routing      6 of 6 items passed, 4352 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nwl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    nwl hold margin: every endpoint at or above +10.0 ps
    nwl pass  peak list loop: +89.5 ps at SS (limit +60.0)
    nwl info  peak list, worst path into the list: +62.7 ps at SS

    sign-off nwl_eco --release: 08:33
    PASS  frozen       7 of 7 items passed, 431 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nwl_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    nwl_eco hold margin: every endpoint at or above +10.0 ps
    nwl_eco pass  peak list loop: +95.6 ps at SS (limit +60.0)
    nwl_eco info  peak list, worst path into the list: +64.6 ps at SS

    sign-off nwl_1100 --release: 09:54
    PASS  frozen       4 of 4 items passed, 353 s
    PASS  ir           2 of 2 items passed, 3379 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nwl_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    nwl_1100 hold margin: every endpoint at or above +10.0 ps
    nwl_1100 pass  peak list loop: +106.2 ps at SS (limit +60.0)
    nwl_1100 info  peak list, worst path into the list: +47.3 ps at SS

The command ended at 11:21 with status 0, after 276 minutes.

Their figures equal those of run 017's release runs:

===============================  ==============  ==============  ==============
Figure (sign-off)                ``nwl``         ``nwl_eco``     ``nwl_1100``
===============================  ==============  ==============  ==============
setup at SS, worst               +38.8           +38.8           +33.2 (909 ps)
hold at FF, worst (both modes)   +11.4           +11.4           +11.9
synthesized cells                92,622          92,812          94,294
wire, um                         637,522         639,058         645,817
power, mW                        85.205          85.10           91.61
static drop VDD / VSS            1.78% / 1.48%   1.77% / 1.47%   1.93% / 1.60%
worst slew at SS, ns             0.240           0.296           0.226
lines / branches covered         99.1% / 97.7%   99.1% / 97.7%   99.1% / 97.7%
mutants, all / control           28/30, 19/20    28/30, 19/20    28/30, 19/20
``eco_cells``                                    65
===============================  ==============  ==============  ==============

The views were checked last, by ``make views-check`` inside ``make signoff``, against these
runs: for each revision the abstract (204 signal pins, 0 misses against the GDS labels),
the SS and FF Liberty (337 port checks each against sign-off, 0 misses) and the SDC of
both modes (read back with no unmatched object, worst slack within 2% of the block's own
SDC). The survivors among the mutants are 12, 18 and 98, as in run 017.

4 Not checked
=============

- The figures of this run were compared with run 017's by their printed values only; the
  routed databases of the two runs were not compared file by file, since run 017's build
  folders are gone with its machine.
- ``make worst-paths`` was not run on these reports; ``runs/worst_paths_*.txt`` come from
  run 017.
