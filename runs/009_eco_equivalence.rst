=====================================================
Run 009: why the ECO netlist could not be proved
=====================================================

Run 008 left the proof of the ECO netlist against the patched RTL (``make eco-equiv``)
undecided: no pairing of registers was found, and the host output's
``head_valid_q`` was named as a register that might be held inverted. The same script
proves the routed base equal to the base RTL. This run finds the cause, which was a real
functional error of the ECO edits, and mends the edit script. Times are in ps, setup at SS
and hold at FF, from the layout tool's extraction unless said otherwise.

1 Diagnosis
===========

Two proofs between netlists, with registers paired one to one by name (about a minute
each), narrowed it down:

=====================================================  ==================================
Golden against candidate                               Result
=====================================================  ==================================
routed base against run 008's ECO netlist              differs only at the 15
                                                       ``u_peak_list.match_q`` inputs,
                                                       which the ECO means to change
ECO synthesis against run 008's ECO netlist            8 of the 15 ``match_q`` inputs
                                                       differ
=====================================================  ==================================

So the ECO netlist's window test was not the patched RTL's, and the proof against the RTL,
which pairs registers by behaviour, could pair nothing near the list and gave up. The host output it named was only the first output whose cone it had tried.

The edit script (``eco/eco_cone.py``) moves every match pin that reads an old window bit
onto the new bit. It found those pins by tracing buffers back from the nets that a vote of
the match pins gave for each bit. Two things broke that:

- Layout had cloned and split the drivers of the old window bits. Pins on a clone traced to
  a net that was no old bit, so they stayed on the old window logic (for example the upper
  bound's bit 12 at ``u_match_0``, on an old ``XOR2``).
- The new metric's test ``u_match_new`` has its entry valid tied high, on a tie cell. The
  root term was added at each entry's valid, so in that instance every pin tied to one was
  taken for the valid and moved onto the root compare.

Gate simulation of run 008's ECO netlist (sign-off's ``gatesim`` with the ECO benches) had
passed every workload run: the testbench did not see the error. That is a weakness of the
bench, listed in section 4.

2 Fix
=====

The edit script now finds a signal by its value, not by its net. Each net of the three
netlists is evaluated on 16,384 runs at once from the cells' Liberty functions: the next
metric's lag register (``u_correlator.lag_q[7]``) takes every one of its values, each
entry's lag lies within seven of it in three runs out of four (across the wrap too), and
every other register and port gets a value from its name. Window bits are then told apart
exactly, since they are functions of that lag alone. A match pin moves when its value is
that of an old window bit whose new value differs; bits that were equal must stay equal,
and a pin that reads one inverted stops the script. A valid input whose value is constant
gets the root term at the instance's output instead. The script ends with the next state
of the 15 match registers in the edited netlist against the ECO synthesis on the same runs.

The first version of the fix used 512 random runs. It still left pins on the old upper
bound bit 12: the old and new bits differ only where a carry runs into bit 12, which random
lags seldom give, so the two bits took one value. The in-script check did not see that
either, and it fails both earlier edit sets but is no proof: the proof is below.

3 Results
=========

Each edit set was run through the ECO stage on a copy of run 008's routed base:

==================================  ==========  ==========  ==========  ==========
Figure                              run 008     512 runs    valid fix   final
==================================  ==========  ==========  ==========  ==========
match pins moved                    770         740         785         802
cells added (on spares)             72 (50)     73 (50)     74 (50)     74 (50)
cells moved                         2           3           2           2
cells removed                       57          47          56          65
setup WNS at SS                     +33.9       +33.9       +33.9       +33.9
hold WNS at FF                      +4.3        +4.3        +4.3        +4.3
peak list loop at SS                +107.4      +95.5       +98.8       +97.0
window path at SS                   +43.9       +42.8       +39.2       +44.2
router markers                      0           0           0           0
ECO synthesis against ECO netlist   8 differ    15 differ   15 differ   equivalent
==================================  ==========  ==========  ==========  ==========

With the final edits the routed ECO netlist is proved equal to the ECO synthesis, register
by register (1 minute), and ``make eco-equiv`` proves it equal to the patched RTL, with
registers paired by behaviour and the ECO synthesis's stages as hints (about 1 minute). Sign-off's ``frozen`` check on this database passed ports, pins, pin order,
outline and clock tree; placement named exactly the 65 removed and 2 moved cells, which
``signoff/nwl_eco.toml`` now lists under ``except``.

4 Not checked, and weaknesses
=============================

- The in-script check of ``eco_cone.py`` passed an edit set that the proof rejects; it
  guards against gross errors only, and the ECO flow relies on the proof.
- The top-level testbench passed gate simulation of a netlist whose window test was wrong
  in some lag ranges. The ECO workload exercises the window near few lags; no test aims at
  the window's carry boundaries or at the new metric's own test.
- The ECO sign-off configuration's first bench run failed ``early_path`` on the patched
  RTL, since that case's expected results followed the base rule; the model now writes an
  ECO twin of every capture case (only ``early_path`` differs) and the ECO's design
  description takes the twins.
