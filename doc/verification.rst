=================================================
Caura-NWL network-listen engine: verification
=================================================

1 Testbench
===========

The top-level testbench ``tb/nwl_tb.sv`` is self-checking and written from the
specification and the interface specification. It drives both clocks, both resets, the
three streams and the configuration ring, and compares what leaves the block with the
specification or with the reference model's expected words of a test case
(``tests/cases/NAME/expected.hex``). A run is chosen with ``+test=NAME``, and the runs of
``designs/nwl.json`` are the ones sign-off makes. Each must end with ``BENCH PASS`` within
the bench budget of 15 seconds.

The runs are given in the next table.

==================  =====================  ==========================================================
Run                 Plus arguments         Checks
==================  =====================  ==========================================================
workload            none                   load with search after it, every result word against the
                                           model, search cycle count 29,199, throughput figures
fe_capture          ``+seed=1``            capture after a core reset in front-end traffic,
                                           timestamp, dropped commands, dumps across the bank
                                           boundary and the wrap, empty dump
core_reset          ``+seed=2``            core reset alone in a search, in replay with host out
                                           stalled and in a load; a ring request held through it;
                                           banks kept; reset bypass with ``scan_mode`` high
ring_reset          ``+case=equal_echo``   ring reset alone in two searches, after even and odd
                    ``+candidates=4``      update counts; shifts from the first edge after release;
                    ``+seed=3``            on two cells of root 2 without noise at gain index 1,
                                           each with a second path of 0 dB: cell 167 at 20
                                           samples and cell 35 at 21 samples, which the SSS
                                           trials decide at both paths' lags (a single decision at
                                           ``phi`` leaves cell 167 undecided and names cell 35 as
                                           cell 362)
dump_backpressure   ``+case=strong_echo``  dump and results under host out back-pressure, on
                    ``+seed=4``            two cells without noise at gain index 7: cell 276 at 76
                                           dB (identity, peak bin 9, first path 7), and cell 299
                                           at 74 dB with two paths of 0 dB at 0 and 20 samples,
                                           decided at the first path's lag, where its first SSS
                                           trial decides it in the 180 degree lane (identity, peak
                                           bin 8, first path 6)
wrap                none                   lag 0 and the merge across the half-frame wrap
gain_step           none                   gain steps inside a capture
edge_lags           none                   lag 136
early_path          none                   lag 9,599 and a path 8 samples early
reset_edges         ``+seed=5``            stream handshakes edge by edge through a core reset:
                                           a stalled dump beat, a running load, the release
echo_path           none                   two cells without noise: cell 68 with a second path 7.5
                                           dB down at 20 samples (identity, peak bin 8, first path
                                           6), decided in the -90 degree lane, and cell 120 with a
                                           second path 3 dB down at 20 samples
snapshot_race       ``+seed=6``            a core reset between the core's take and the ring's
                                           sight of the acknowledge: the next update returns the
                                           snapshot of that take
==================  =====================  ==========================================================

2 Checks in every run
=====================

Monitors run beside every test. The core reset monitor follows specification section 16.1
edge by edge, counting the rising ``clk`` edges after ``rst_n`` moves:

- On the first and second edge after ``rst_n`` falls the core is still live, so
  ``s_axis_fe_tready`` is high, a host out beat that was stalled is still offered with the
  same data, and a load that was running keeps ``s_axis_host_tready`` high.
- ``s_axis_fe_tready``, ``s_axis_host_tready`` and ``m_axis_host_tvalid`` are low from
  the second edge after ``rst_n`` falls, so the monitor, which samples at the edges, sees
  them low from the third.
- They rise at the third edge after ``rst_n`` rises, so the monitor sees them low on the
  first three edges and ``s_axis_fe_tready`` high from the fourth.

The first rule is skipped with ``scan_mode`` high, where ``rst_n`` reaches the logic
directly. The host out monitor fails a beat that changes or drops while stalled outside a
reset, and a valid beat with unknown bits. After the results of every run that has
candidate records, the record timing check fails any result word that is offered or
leaves in another cycle than interface section 5.3 gives (3.2). A watchdog ends a run that passes 400,000
cycles.

3 Mutants
=========

Sign-off's mutants check draws 30 mutants over all modules and 20 in control logic, and
counts one as caught when a run of the bench fails on it. Before ``reset_edges`` and the
entry rules of section 2, the check caught 27 of 30 and 18 of 20 and left five survivors.
The next table gives each and how it is answered.

====  ==============================================  ==============================================
No.   Change                                          Answer
====  ==============================================  ==============================================
22    reset bypass: ``scan_mode`` stuck at 1 at the   caught by ``reset_edges`` and ``core_reset``
      mode inverter, so a low ``rst_n`` resets the
      logic without the synchronizer
12    FFT ``symbol_inverse_q`` reset value inverted   no difference at the ports (3.1); proof
                                                      open: the unit proof gave no answer (3.3)
18    halfband valid taken for every replay           no difference at the ports (3.1). An RTL
      destination                                     trace and the lockstep runs find that no
                                                      port can differ, which is not a proof (3.3)
98    FFT ``delay_64_wen_q`` stuck at 1               no difference at the ports (3.1); proof
                                                      open: the unit proof gave no answer (3.3)
107   sequencer ``flush_valid`` high in every cycle   caught by the record timing check
      out of reset                                    (interface 5.3): seven runs fail,
                                                      sign-off names ``gain_step`` (3.2)
====  ==============================================  ==============================================

With mutant 22 the logic is reset on the first edge after ``rst_n`` falls, while the
handshakes still close on the third. A stalled host out beat then drops on the second edge
and a running load drops ``s_axis_host_tready`` there. The release is unchanged. The
check run after these changes (``signoff run --only mutants``) caught 28 of 30 (93%, at
least 85% needed) and 18 of 20 (90%, at least 70%), with mutant 22 caught by
``reset_edges``. These are release 1.0's figures; with the record timing check the same
draw gives 28 of 30 and 19 of 20 (3.2).

3.1 Mutants without a difference at the ports
---------------------------------------------

Mutant 12 changes only the conjugation of the FFT outputs that belong to the symbol before
the first one after a reset. Those outputs carry tag 0, which neither the SSS unit nor the
CRS unit takes. Mutant 18 lets the halfband and the correlator run on FFT windows and
dumps as well. An FFT window of 128 words gives no lag, and a dump of 131 words or more
starts a CFO estimate whose phase is replaced by the next candidate's estimate before any
record uses it (3.3 gives the trace). Mutant 98 writes the 64-deep delay in cycles
without a sample. Such a write goes to the address of the next sample, after that address
has been read ahead and before the sample writes it, because every window and flush is
256 samples long and so starts at position 0.

On the nine runs of the bench before ``reset_edges`` was added, each of the three gave
port outputs equal in every cycle to those of the unchanged RTL (Verilator, the sign-off
build of the mutated design, ``m_axis_host_tdata`` compared whether valid or not). For
mutant 18 the lockstep check of 3.3 repeats this comparison on all 12 runs, together
with the state inside the block that the trace relies on.

3.2 Flush valid
---------------

Mutant 107 feeds the FFT zero samples in every cycle without a sample, not only during a
flush. The pipeline then pushes the last symbol of a group out earlier, and each candidate
finishes earlier (sequencer states traced in a copy of the bench, release 1.2). Every result word is unchanged and only
the cycle in which the records leave differs. The specification of release 1.0 gave no
cycle count for a candidate's replay, so no check written from it could catch this
mutant.

The interface specification now states the record timing (section 5.3). A candidate takes
``R`` cycles from the write of the previous record's last word to the write of its own
first word: 5,538 without a valid SSS decision, 7,323 with one and 7,325 with one of root
2, of which 4,415 are the five SSS trials after the first. A record waits for four free FIFO words, and the FIFO passes each word on by a stated
rule, so the cycle in which each result word leaves follows from the search record's
cycle and ``m_axis_host_tready`` alone. The model gives the same cycles
(``model/sequencer.py``, ``replay_cycles`` and ``result_cycles``) and writes, for each
case, ``cycles.hex``: the cycle in which each result word leaves with ``tready`` held
high. ``model/test_model.py`` holds the model's cycles of ``edge_lags`` to those of the
RTL.

The top testbench logs the cycle in which each host out word is first offered and the
cycle in which it leaves. After the results of ``workload``, ``core_reset`` (its first
records), ``ring_reset`` (both searches), ``dump_backpressure``, ``wrap``, ``gain_step``,
``edge_lags`` and ``early_path`` it rebuilds the write of every record from the search
record's, with ``R`` from the case's ``cycles.hex``, which must agree with the table for
the record's fields, or from the table where no case is loaded. It fails a word that is
offered or leaves in any other cycle than section 5.3 gives, with the message ``record
timing: result word N (candidate C word W) offered in cycle A and left in cycle B,
interface 5.3 gives ...``. The runs with back-pressure check the wait for space and the
FIFO's passage: ``workload`` with ``tready`` high 90% of cycles, ``core_reset`` 60%, and
``dump_backpressure``, whose records wait 1,446 cycles in all for space.

The results are these:

- The bench passed all ten runs of that time on the unchanged RTL, in Verilator and in
  the project's simulator (``tools/README.rst``).
- On a copy of the RTL with ``tests/cases/mutants/flush_valid.patch``, the mutant's
  change, it fails seven runs with the record timing message, in both simulators:
  ``workload``, ``core_reset``, ``ring_reset``, ``wrap``, ``gain_step``, ``edge_lags``
  and ``early_path``. In ``edge_lags``, word 0 of candidate 0 leaves in cycle 64,124,
  where 64,130 is due. ``dump_backpressure`` passes, since the stalled port hides when
  its first records are written and its last one waits for space.
- ``signoff run signoff/nwl.toml --only bench,mutants -j 4`` (release 1.0's draw, 13
  minutes) passed the bench (14 of 14) and caught 28 of 30 (93%) and 19 of 20 (95%),
  against 28 of 30 and 18 of 20 at release 1.0. Mutant 107 is caught by ``gain_step``,
  where word 0 of candidate 0 leaves in cycle 64,126, where 64,132 is due. 12, 18 and 98
  survive as before.
- ``make eco-rtl eco-bench`` applies ``eco/nwl_eco.patch`` unchanged: the ECO top bench
  passes ``workload_eco`` with the new check and fails ``workload`` on its result words,
  as it must. ``make eco-window-rtl`` passes, fails and passes as it must.

3.3 Proofs and lockstep runs
----------------------------

``tools/mutant_equiv.sh`` applies a patch from ``tests/cases/mutants/`` to a copy of the
RTL and proves that copy equal, from the reset on and in functional mode, to the
synthesized netlist of the unchanged RTL, which the equivalence check of the flow proves
equal to the RTL. Only a pass counts. Macros are compared at their pins, so mutant 98,
which changes a pin of the 64 x 64 register file, would need that file's model in both
designs. The runs made so far are given in the next table.

==================================  ====================================  ==========
Patch                               Result                                Wall time
==================================  ====================================  ==========
``ring_update_bad.patch``           not equivalent at ``ring_data_out``,  396 s
(bad case)                          as it must be
``symbol_inverse_reset.patch``      no answer: no relation between the    2,046 s
(mutant 12)                         registers found within the budget
``halfband_valid.patch``            not run
(mutant 18)
``delay_64_write_enable.patch``     not run
(mutant 98)
==================================  ====================================  ==========

Each of the three mutants holds a difference in registers for as long as the symbol or
window that carries it, and shows none at the ports only because of how the sequencer
orders windows. A proof from reset therefore needs a relation that ties those registers to
the tags and positions that travel with them, which the equivalence search did not find
for mutant 12.

``scripts/mutant_unit_proof.py`` is a second method: a proof on a unit of the block, with
the RTL on both sides. It copies the RTL twice, applies the patch to one copy, reads each
copy whole with Yosys (``read_slang``) and cuts the unit out of ``nwl`` in each: the named
instances with the top-level logic that drives their inputs. A miter compares in every
cycle every signal that leaves the unit, to the rest of the block or to a port. Every
signal that enters the unit is a free input, the same for both copies, in every cycle.
``rst`` is forced high in the first cycle and is free after it, so a core reset may come
at any time, and ``scan_en`` is 0. Every register and every word of a macro starts from a
free value that is the same in both copies. The macros are the project's models in
``rtl/macros/`` on both sides, so mutant 98's write enable reaches the model of the 64 x
64 register file (``fakeregfile_64x64``). Each clock gate is an enable on the registers it
clocks, and an ``x`` of the RTL is 0 on both sides. ABC's ``dprove``, without retiming,
answers on the AIGER of the miter: BMC to 40 cycles, then signal correspondence,
induction, interpolation and PDR, on one thread, within 2,400 s and 10 GB of address
space. The script exits 0 only on a pass. It writes the verdict, the wall time and the
peak memory to ``result.json`` in the output folder, and for a counterexample the unit's
inputs cycle by cycle (``proof/cex_inputs.txt``).

A pass shows that the rest of the block receives the same values from the unit in every
cycle, for every input sequence of the unit, so no port can differ. A counterexample shows
only that the unit's outputs differ for some input sequence of the unit. It is a
difference at the ports only if the rest of the block can drive that sequence.

The unit of mutants 12 and 98 is the FFT with the SSS and CRS units (``--unit
u_fft,u_sss,u_crs``), the only readers of the FFT's data outputs. Its 14 outputs are
``fft_valid``, ``fft_tag`` and ``fft_last`` to the sequencer, ``tone_valid``, and the
results of the SSS and CRS units. The FFT alone cannot pass for mutant 12, because the
outputs that the mutant conjugates do leave the FFT, and only the tag checks of the SSS
and CRS units drop them. The unit of mutant 18 is the halfband with the top-level logic
that forms its valid from ``replay_valid`` and ``replay_dest`` (``--unit u_halfband``);
its outputs go to the correlator. There are two bad cases. ``ring_update_bad.patch`` runs
on the ring (``--unit u_ring --reset rst=1,ring_rst_n=0``). Its two clocks are modelled
by a free input for each clock that chooses the cycles in which that clock's registers
load. ``symbol_tag_reset_bad.patch``, the twin of mutant 12 on the tag, runs on the unit
of mutants 12 and 98. It gives tag 1 to the outputs of the symbol before the first one
after a reset, and the SSS unit takes tag 1. The runs are given in the next table. The
wall time is that of ``dprove``, and the whole run, building the miter included, is in
brackets.

==================================  ====================================  ==============
Patch and unit                      Result                                Wall time,
                                                                          peak memory
==================================  ====================================  ==============
``ring_update_bad.patch``           not equivalent at ``command_word``    0.2 s (6 s),
(bad case), ring                    in cycle 2, as it must be             19 MB
``symbol_tag_reset_bad.patch``      not equivalent at ``fft_tag`` in      66 s (554 s),
(bad case), FFT, SSS and CRS        cycle 23, as it must be               871 MB
``symbol_inverse_reset.patch``      no answer: stopped at the wall-time   2,400 s
(mutant 12), FFT, SSS and CRS,      limit; no difference in 33 cycles     (2,850 s),
first run                           of BMC, no later step reported        1.9 GB
``symbol_inverse_reset.patch``      no answer: stopped at the wall-time   2,402 s
(mutant 12), second run             limit; no difference in 33 cycles     (2,881 s),
                                    of BMC, no later step reported        2.5 GB
``halfband_valid.patch``            not equivalent at                     0.2 s (7 s),
(mutant 18), halfband               ``halfband_search`` in cycle 1        18 MB
``delay_64_write_enable.patch``     no answer: stopped at the wall-time   2,400 s
(mutant 98), FFT, SSS and CRS,      limit; no difference in 33 cycles     (2,841 s),
first run                           of BMC, no later step reported        1.9 GB
``delay_64_write_enable.patch``     no answer: stopped at the wall-time   2,402 s
(mutant 98), second run             limit; no difference in 33 cycles     (2,874 s),
                                    of BMC, no later step reported        2.5 GB
==================================  ====================================  ==============

The first runs of mutants 12 and 98 used ``dprove`` with its default forward and
minimum-register retiming. Their memory was read from the process list 30 minutes in,
since the runs were stopped before they reported it; the script now samples it itself. The second runs, made with the script
as it stands, leave the registers unretimed, so that signal correspondence sees the two
copies' registers as they are. A comment-only patch of the halfband is proved equal on the
halfband unit in 1.8 s, which shows that the miter of two equal copies passes.

In the ring's counterexample, the cycle of the ring reset (with neither ``ring_update``
nor ``ring_shift``) loads the held word in the mutant only, and the core reset in the next
cycle copies it to ``command_word``. In that of ``symbol_tag_reset_bad.patch``, one sample
enters in cycle 1 and its slot leaves the FFT in cycle 23 with tag 1 instead of 0.

In mutant 18's counterexample, a replay beat for destination 2 in the reset cycle loads
``halfband_search`` in the mutant only. Outside a reset, any beat for destination 2 or 3
that is not the first of its window sets ``halfband_valid`` in the mutant only, so the
outputs of the halfband, and of the correlator after it, differ whenever the sequencer
replays a window or a dump. Only the sequencer keeps that difference from the ports, and
a unit that holds the sequencer holds nearly the whole block, which is what
``tools/mutant_equiv.sh`` tried.

Mutant 18 is therefore traced forward through the RTL. In the mutant, the second beat of
an FFT window or a dump raises ``halfband_first``, which restarts the fill and lag counts
of ``nwl_pss_correlator``. A window of N words gives the correlator N - 1 samples, and a
lag is produced with the 128th sample and each one after it. An FFT window of 128 words
therefore produces no lag, and a dump of N words produces lags 0 to N - 129. Each of
these lags has ``ahead_search`` low, because ``halfband_search`` is loaded from
``replay_dest == 0``.

In ``nwl_sequencer`` the peak list takes a lag only through ``list_ahead_valid`` and
``list_metric_valid``, which both need ``ahead_search``. The only other reader of a lag is
``cfo_start``, which rises at lag 2 of a window that is not a search. A dump of 131 words
or more therefore starts a CFO estimate, and one of 16,515 words or more starts a second
one after the lag count wraps. Of the outputs of ``nwl_cfo_estimator``, an estimate
changes only ``phi`` and ``cfo_done``, since ``busy`` is not used, and every start
reloads the segment sums and clears the accumulators, so no estimate depends on an
earlier one. ``cfo_done`` sets ``cfo_seen_q``, which ``S_CANDIDATE`` clears before
``S_CFO_WAIT`` reads it. ``phi`` is read only by word 2 of a candidate record and by
``nwl_derotator`` with the first word of an FFT window. Both reads come in candidate
replay, after the candidate's own CFO window has rewritten ``phi``. An estimate is done
in under 100 cycles, while candidate replay follows only a search, which begins no
earlier than the cycle after a dump ends and takes 29,199 cycles. The registers of the
halfband and the correlator that differ are rebuilt before a search or CFO window uses
them. The halfband clears its history with the first word of a window, a lag is formed
from a delay line that then holds 128 samples of its own window, and every pipeline stage
is loaded for a lag before its metric leaves.

The check ``scripts/mutant_lockstep.py`` (``make mutant-lockstep``) tests this trace on
the bench. It applies ``halfband_valid.patch`` to a copy of the RTL, renames the mutated
top and every module above a mutated one, and builds the locked testbench in Verilator
with ``tests/lockstep/nwl_lockstep.sv`` as its ``nwl``. That module holds the unchanged
top and the mutant side by side and drives the ports from the unchanged one. It counts a
difference at every edge of ``clk`` or ``ring_clk`` at which an output of the mutant
differs (``m_axis_host_tdata`` whether valid or not). It also counts one in every cycle
in which the sequencer state, the peak list, the outputs of the derotator, FFT, SSS and
CRS units or the record word differ, in which ``phi`` differs while it is read, or in
which ``cfo_seen_q`` differs in ``S_CFO_WAIT``. The first ten of each kind are reported
with an ``$error``, and a summary of the counts ends the log. The script makes the ten
runs of ``designs/nwl.json`` and exits 0 only when each gives ``BENCH PASS`` with no
difference. A failed build, a run without its summary or a run past 120 s fails the
check. ``make mutant-lockstep-bad`` makes the same check of mutant 107
(``flush_valid.patch``), which must fail with port differences.

On the RTL of release 1.4 (run 020) mutant 18 passed all 12 runs with no difference (62
s with the build), and mutant 107 failed all 12, eight of them with port differences
(``workload``, ``core_reset``, ``ring_reset``, ``wrap``, ``gain_step``, ``edge_lags``,
``early_path`` and ``echo_path``). The script was run on the RTL of release
1.3 with each patch (run 016). With mutant 18
all 12 runs passed with no difference, in 87 s with the build. With mutant 107 all 12
runs failed on shared state, and eight of them also on port differences: the seven that
fail the record timing check (3.2) and ``echo_path``. The per-run figures below are
those of release 1.2's ten runs. In ``gain_step`` the mutant offers its
first record word early, which gives 107 port differences from the wrapper's cycle
64,125. The next table gives what differs inside mutant 18 in each run, from the summary
lines of its logs.

==================  ======================  ==============  ==========  ==============
Run                 ``halfband_valid`` of   Lags of the     Estimates   Cycles with
                    the mutant alone,       mutant alone                ``phi``
                    destination 2 and 3                                 different
==================  ======================  ==============  ==========  ==============
workload            5,080 and 0             0               0           0
fe_capture          0 and 20,693            20,424          3           36,341
core_reset          1,270 and 418           272             1           1,073
ring_reset          2,032 and 0             0               0           0
dump_backpressure   1,270 and 3,999         3,872           1           40,392
wrap                1,270 and 0             0               0           0
gain_step           1,270 and 0             0               0           0
edge_lags           2,032 and 0             0               0           0
early_path          2,794 and 0             0               0           0
reset_edges         0 and 15                0               0           0
==================  ======================  ==============  ==========  ==============

Every lag of the mutant alone is produced in a dump or in the idle state just after it.
In ``dump_backpressure`` the estimate that the dump starts is done 40,156 cycles before
the first candidate, and ``phi`` differs until that candidate's own estimate. The trace
rests on reading the RTL, and the check covers only the port sequences of the bench's ten
runs. Together they are a simulation and an argument, not a proof, so mutant 18 stays a
survivor in sign-off's count.

No run answered mutants 12 and 98. After BMC, ``dprove`` reported no further step before
the limit. The miter of the unit has 104,796 registers and 1.13 million AND nodes, and
signal correspondence alone (ABC ``&scorr`` on mutant 12's miter of the first run, 160 s)
merges 124 of those registers. The likely reason lies in the SSS and CRS units. Both load
the FFT's data outputs into their input registers in every cycle in which their unit
clock runs, whether they take them or not. So the outputs that mutant 12 conjugates reach
registers that differ between the two copies in reachable states without reaching an
output. The registers after them are then equal only in relation to the valid and tag
bits, not pair by pair, and through the tones that the CRS unit feeds back into the FFT
that holds for most of the unit. PDR on the same miter after signal correspondence reached
frame 36 in 900 s without an answer. Free inputs of this unit can start a window with
``rot_first`` at a position other than 0, which the sequencer never does (3.1), and then
mutant 98's write in a cycle without a sample is read before a sample overwrites it.
Whether that reaches an output of the unit was not decided: an SSS or CRS result follows
only a symbol of 256 samples, far beyond the 40 cycles of BMC.

Mutants 12, 18 and 98 therefore stay survivors, since no proof of either method has
passed on any of them.

4 ECO window case
=================

The ECO revision's top-level cases are twins of the base cases with the ECO rule's
results, and none of them aims at the window's edges. Run 008's first ECO netlist, whose
window tests were wrong, passed all five in gate simulation, and only the proof against
the patched RTL found the fault (run 009). The directed case ``tests/cases/window_eco``
answers that. Its peaks of one root lie 3, 4 and 5 lags apart across the lag carries at
128, 256, 4,096 and 8,192 and across the half-frame wrap, and two peaks of roots 0 and 2
lie two lags apart. ``model/window_case.py`` writes it and its base twin
``tests/cases/window``, and 50 of its 65 result words differ between the two rules.

``make eco-window-gatesim`` runs the bench on the case with the patched RTL (must pass),
the base RTL (must fail, while the base twin passes) and the ECO netlist in gate
simulation (must pass). ``make eco-window-gatesim-bad`` ties one input of a window test in
a copy of the netlist and must fail. Run 011 gives the results. The case also fails on run
008's netlist, where the five ECO cases pass.

A top-level case reaches each window test only where the list happens to stand when a
metric arrives, and the high bound and the new metric's same-root term decide almost no
result in a search with one root lane (run 011, section 3). The case is a check of the
netlist in gate simulation, and the proof stays the full check of the window tests.

5 Model checks
==============

``model/test_model.py`` checks the reference model and writes the cases afresh to compare
them with ``tests/cases``. Three of its checks follow the SSS faults that ``strong_echo``
and ``equal_echo`` cover. The first two replay the cell's own entry from captures without
noise. Their figures are given in the next table, for the model at commit ``2797eea``
(run 017), for the single SSS decision of release 1.3 and for the SSS trials now (run
020).

==================================  ======================================  =========  ============  ==========
Check                               Captures                                2797eea    Release 1.3   Now
==================================  ======================================  =========  ============  ==========
``test_strong_cells_peak_at_path``  12 cells of random identity, timing     8 of 12    12 of 12      12 of 12
                                    and CFO (within 2 kHz) at 76 to 86 dB,
                                    gain index 7
``test_equal_echo_keeps_cell``      7 cells of all three roots, on even     not run    391 of 420    420 of 420
                                    and odd samples, CFO within 2.6 kHz,
                                    a second path of 0 dB at 18 to 22
                                    samples, 12 fixed echo phases each
==================================  ======================================  =========  ============  ==========

A strong cell passes when its identity is right, its peak lies at the path's bin and its
first path at most two bins before it. An equal echo capture passes when the identity is
right, the peak lies within one bin of either path and the first path at most two bins
before the first. The 29 captures that a single decision misses all lose the identity
or name another cell. ``test_equal_echo_case`` checks that the model decides cells 167
and 35 of ``equal_echo`` at their first paths' lags. ``test_strong_echo_case_cell_299``
checks that the first SSS trial alone decides cell 299 in the 180 degree lane. The
runner's ``KNOWN_MISSES`` is empty. A check listed there is printed as ``MISS (listed)``
and not counted as a failure, and a listed check that passes fails the run.
