=================================================
Caura-NWL network-listen engine: design review
=================================================

1 Plan review
=============

The plan was reviewed against the requirements alone, before any design work, by working
concrete cases through it. Each finding below gives the failing case, its severity, the
change made, and the test or run that covers it. A cover marked *later* is a stage of the
flow that has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Replay at one word per cycle gave a 256-sample symbol in 128 cycles against an FFT
       path that takes one sample per cycle, so half of each symbol was lost.
     - high
     - FFT windows read one word every second cycle (specification 9).
     - bench run ``workload``: SSS and delay profile against the model
   * - R2
     - The platform's register file models have one port against two-port views, and every
       model ORs a write into the old word, so the first capture word read back unknown.
     - high
     - Own models with the LEF's pins, plain masked writes and a stated read-during-write
       result (specification 3.4).
     - sign-off checks ``macros`` and ``gatesim``; bench run ``workload`` through every
       macro type
   * - R3
     - An "at least" comparison put an equal metric above an existing entry and let an equal
       metric inside the window rewrite it.
     - medium
     - One strict comparator per entry; replace and displace need a larger metric; the new
       entry goes below every equal or larger one (specification 8.1).
     - peak list unit bench: directed ties in and out of the window, against entry 15, wrap
       at 0 and 9,599, every cycle of a sustained search; bench run ``wrap``
   * - R4
     - Gain normalization in the halfband only: a 6 dB gain step between two CRS symbols put
       a replica about 43 bins from each path.
     - medium
     - Normalization once on the replay path ahead of the split (specification 5).
     - bench run ``gain_step``
   * - R5
     - CRS replayed before the SSS decision descrambled its first bins without the cell
       identity.
     - low
     - CRS windows start only after the SSS decision (specification 9).
     - bench run ``workload``: every candidate's delay profile against the model
   * - R6
     - A toggle crossing loaded reset values into the core after a lone ring reset, depending
       on the parity of earlier updates.
     - high
     - Four-phase request and acknowledge with held data, each side ignoring the other while
       it is in reset (specification 16.3).
     - bench runs ``core_reset`` and ``ring_reset``: each reset alone in mid-search, after
       even and odd update counts
   * - R7
     - Clock gates closed by the sequencer kept their registers out of reset, so a netlist
       started from all ones held unknown results.
     - high
     - Every gate's enable includes the synchronized reset; port handshake registers on the
       ungated clock (specification 17).
     - sign-off check ``gatesim`` (random and all-ones starts, synthesized and final
       netlists); four-state reset run ``make xcheck`` on the RTL and the routed netlist
   * - R8
     - A registered ``tready`` stayed high on the first edge of reset and retired a beat that
       the reset dropped; a resynchronized ring reset lost the first two ring bits.
     - high
     - Stream handshakes low while the synchronized reset is asserted; ``ring_rst_n`` used
       synchronously without resynchronization (specification 16).
     - bench runs ``core_reset``, ``ring_reset`` and ``fe_capture``: handshakes low from the
       second edge after ``rst_n`` falls (the last transfer at that edge), a beat in a
       reset's first cycle, an access in the first cycle after each reset
   * - R9
     - The SSS of a candidate at lag 50 started at word -87.
     - medium
     - Every candidate is replayed at ``L + 9,600`` (specification 9).
     - bench runs ``edge_lags`` (lag 136), ``early_path`` (lag 9,599) and ``wrap`` (lag 0)
   * - R10
     - About 12 words in flight on the fixed-latency read path were lost on one cycle of host
       back-pressure.
     - medium
     - Dump reads issued against free space in the 16-word output FIFO.
     - bench run ``dump_backpressure``
   * - R11
     - A flat match logic made the ECO change every entry's next state, 1,000 to 3,300 cells
       against the limit of 400.
     - high
     - Window bounds a cycle ahead, kept ``nwl_peak_match`` boundary, spare gates, rehearsal.
     - ECO rehearsal on the routed database of run 006 (run 005): 62 cells added and 9
       moved of 400. On the frozen base the edits had left match pins on cloned drivers of
       the old window (run 009); mended, 74 added and 2 moved, and the ECO netlist is
       proved equal to the patched RTL (runs 009, 010 and 012). Run 012 signs ``nwl_eco``
       off: ``SIGNOFF PASS`` with the release bars, goal ``eco_cells`` 76 of 400, loop +116.6 ps at SS
   * - R12
     - The west half of the north band held about 62% of its area, the east half about 4%.
     - medium
     - Derotator and FFT east; SSS, CRS, host out and ring west.
     - the placed picture of run 004 and ``make check-floorplan`` (macro groups, channels,
       orientations)
   * - R13
     - Two chained list updates need about 1,550 ps against about 930 ps at SS.
     - medium
     - One lane; two only with a restructured update shown to close.
     - loop slack in every run record: +68.9 ps routed in run 006, +86.7 ps after the ECO,
       +99.7 ps routed in run 008 and +107.4 ps after its ECO
   * - R14
     - 906 macro inputs with 50 ps of hold against a 165 ps macro tree spread would need
       thousands of hold buffers.
     - medium
     - Macro clock pins on the leaf nets of their neighbouring registers.
     - run 006: 3,001 hold buffers, worst macro-to-register skew 14.0 ps; run 008: 2,831
       (2,353 after the tree, 478 on the global routes), 18.1 ps

2 Second review
===============

A second reading of the plan against the requirements found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - With the front-end stream stopped between captures, word 0 of the next capture paired
       a stale sample with a new one, and no port told which sample became word 0, so a lag
       could not be turned into frame time.
     - high
     - ``s_axis_fe_tready`` high out of reset, samples between captures counted and
       discarded, a 32-bit sample count taken as the capture timestamp and returned in
       every search record and status (specification 3.2).
     - bench run ``fe_capture``: timestamp and dumped words
   * - S2
     - A weaker path 8 samples before the strongest fell at delay -8 (bin 248), and a search
       from bin 0 reported the first path 2.1 us late.
     - medium
     - FFT windows start 8 samples early; pilots placed three subcarriers apart; only bins 0
       to 84 searched, in time order (specification 14).
     - bench run ``early_path``
   * - S3
     - An asynchronously asserted reset dropped ``tready`` and ``tvalid`` at any time,
       inside the setup window of the neighbour's registers.
     - high
     - Reset assertion synchronized as well as release, minimum pulse of four cycles
       (specification 16.1).
     - bench run ``core_reset``: handshakes low from the second edge after ``rst_n`` falls;
       sign-off check ``crossings``, after the bypass select was built from kept cells
   * - S4
     - A core reset shorter than the ring's view of the acknowledge made the core take the
       same configuration again, and a long one left open whether a pending update was kept.
     - medium
     - The ring holds a request through any core reset and the core takes it after release;
       status bit ``update_taken`` (specification 16.3, interface 4.3).
     - bench run ``core_reset``: a command pending in the ring through a core reset is taken
       after release with the default configuration

3 Review of release 1.0
=======================

Release 1.0 was read against the requirements and its own records. The findings are
listed below with their fixes and covers.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T1
     - Hold at FF left +3.5 ps inside the block, 18 endpoints under 10 ps, while flat
       chip timing may read hold inside the block a few ps worse than the block alone
       (6 ps allowed in specification 20.3, an estimate not measured here).
     - medium
     - Hold repaired on the routed wires after detailed routing, to 13 ps and 17 ps at the
       memories' pins; the block's 10 ps derived in specification 20.3.
     - ``make hold-margin`` after every sign-off run of ``make signoff``; run 013:
       +12.0 ps worst in both modes
   * - T2
     - The interface gave no cycle in which a candidate's records leave, so mutant 107,
       which moves them by two to six cycles, could not be caught by a check written
       from it.
     - medium
     - Interface section 5.3 states the replay count ``R``, the FIFO's passage and the
       effect of back-pressure; the model writes each case's leave cycles.
     - top testbench record timing check; sign-off's mutants check catches 107 (19 of 20
       in control logic, verification description 3.2)
   * - T3
     - The release of 1.0 needed a guard script outside the repository and a make shell
       held by a signal between its two sign-off runs.
     - medium
     - ``make signoff`` runs record and release of each revision one after the other, each
       also as a make target of its own (README).
     - run 014, section 4: the release runs of 1.1, one make command a step on a clean
       checkout
   * - T4
     - Mutants 12, 18 and 98 survive with no proof that they are equivalent.
     - low
     - One further proof of each by another method (verification description 3.3).
     - verification description 3.3

4 Review of release 1.1
=======================

Release 1.1 was read against the requirements and its own records. The findings are
listed below with their fixes and covers.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - U1
     - The verification description named the simulator by its product name, which only
       the tools folder may hold.
     - low
     - The description speaks of the project's simulator and points to
       ``tools/README.rst``.
     - a search of the repository outside ``tools/`` for the four tool names, with no hit
       (run 015)
   * - U2
     - Specification 20.3 took 6.0 ps for the chip's flat timing from flat runs of other
       ASAP7 blocks, which no run of this project shows.
     - low
     - The 6.0 ps is stated as an allowance assumed from outside the project, an
       estimate; the extraction and timer parts stay measured (run 008).
     - specification 20.3, integration notes 7
   * - U3
     - Mutant 18 survives although its unit proof shows the halfband's outputs differ.
     - medium
     - The difference is traced to every reader in the RTL, and a lockstep check runs
       the mutant beside the unchanged top on the bench's 12 runs; it stays a survivor,
       since this is not a proof.
     - ``make mutant-lockstep`` (12 of 12 runs with no difference) and its bad case
       ``make mutant-lockstep-bad`` on mutant 107, which fails; verification
       description 3.3
   * - U4
     - The default ``make signoff`` recorded each revision and then released it against
       that fresh record, so its release runs compared a build with itself.
     - medium
     - ``make signoff`` runs a release run of each revision against the committed
       ``runs/signoff.csv``; a record is its own make target.
     - run 015: the release run of ``nwl_1100`` on a clean checkout against the record
       committed before it
