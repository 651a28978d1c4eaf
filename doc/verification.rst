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

==================  ====================  ==========================================================
Run                 Plus arguments        Checks
==================  ====================  ==========================================================
workload            none                  load with search after it, every result word against the
                                          model, search cycle count 29,199, throughput figures
fe_capture          ``+seed=1``           capture after a core reset in front-end traffic,
                                          timestamp, dropped commands, dumps across the bank
                                          boundary and the wrap, empty dump
core_reset          ``+seed=2``           core reset alone in a search, in replay with host out
                                          stalled and in a load; a ring request held through it;
                                          banks kept; reset bypass with ``scan_mode`` high
ring_reset          ``+case=workload``    ring reset alone in two searches, after even and odd
                    ``+seed=3``           update counts; shifts from the first edge after release
dump_backpressure   ``+case=wrap``        dump and results under host out back-pressure
                    ``+seed=4``
wrap                none                  lag 0 and the merge across the half-frame wrap
gain_step           none                  gain steps inside a capture
edge_lags           none                  lag 136
early_path          none                  lag 9,599 and a path 8 samples early
reset_edges         ``+seed=5``           stream handshakes edge by edge through a core reset:
                                          a stalled dump beat, a running load, the release
==================  ====================  ==========================================================

2 Checks in every run
=====================

Monitors run beside every test. The core reset monitor follows specification section 16.1
edge by edge, counting the rising ``clk`` edges after ``rst_n`` moves:

- On the first and second edge after ``rst_n`` falls the core is still live, so
  ``s_axis_fe_tready`` is high, a host out beat that was stalled is still offered with the
  same data, and a load that was running keeps ``s_axis_host_tready`` high.
- From the third edge after ``rst_n`` falls, ``s_axis_fe_tready``, ``s_axis_host_tready``
  and ``m_axis_host_tvalid`` are low.
- On the first three edges after ``rst_n`` rises they stay low, and from the fourth
  ``s_axis_fe_tready`` is high.

The first rule is skipped with ``scan_mode`` high, where ``rst_n`` reaches the logic
directly. The host out monitor fails a beat that changes or drops while stalled outside a
reset, and a valid beat with unknown bits. A watchdog ends a run that passes 400,000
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
12    FFT ``symbol_inverse_q`` reset value inverted   no difference at the ports (3.1), proof open
18    halfband valid taken for every replay           no difference at the ports (3.1), proof open
      destination
98    FFT ``delay_64_wen_q`` stuck at 1               no difference at the ports (3.1), proof open
107   sequencer ``flush_valid`` high in every cycle   open (3.2)
      out of reset
====  ==============================================  ==============================================

With mutant 22 the logic is reset on the first edge after ``rst_n`` falls, while the
handshakes still close on the third. A stalled host out beat then drops on the second edge
and a running load drops ``s_axis_host_tready`` there. The release is unchanged. The
check run after these changes (``signoff run --only mutants``) caught 28 of 30 (93%, at
least 85% needed) and 18 of 20 (90%, at least 70%), with mutant 22 caught by
``reset_edges``.

3.1 Mutants without a difference at the ports
---------------------------------------------

Mutant 12 changes only the conjugation of the FFT outputs that belong to the symbol before
the first one after a reset. Those outputs carry tag 0, which neither the SSS unit nor the
CRS unit takes. Mutant 18 lets the halfband and the correlator run on FFT windows and
dumps as well. An FFT window of 128 words gives no lag, and a dump of 131 words or more
starts a CFO estimate whose phase is replaced by the next candidate's estimate before any
record uses it. Mutant 98 writes the 64-deep delay in cycles without a sample. Such a
write goes to the address of the next sample, after that address has been read ahead and
before the sample writes it, because every window and flush is 256 samples long and so
starts at position 0.

On the nine runs of the bench before ``reset_edges`` was added, each of the three gave
port outputs equal in every cycle to those of the unchanged RTL (Verilator, the sign-off
build of the mutated design, ``m_axis_host_tdata`` compared whether valid or not).

3.2 Flush valid
---------------

Mutant 107 feeds the FFT zero samples in every cycle without a sample, not only during a
flush. The pipeline then pushes the last symbol of a group out three cycles earlier, and
each candidate with a valid SSS decision finishes six cycles earlier. Every result word
is unchanged and only the cycle in which the records leave differs. The specification
gives no cycle count for the replay of a candidate, so no check written from it can catch
this mutant, and no proof can show it equivalent. It stays a survivor until the
specification states that count.

3.3 Proofs
----------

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
for mutant 12. The three stay open until such a proof passes.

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
