==========================================
Run 001: first synthesis and the lane count
==========================================

The first synthesis of the full RTL (commit ``aafd77a``, SS corner, 1.0 GHz, LVT main
flavour with SLVT and RVT allowed) gave the counts below, from ``build/synth/cells.rpt``.

.. code-block:: text

   cells           80504
   flops           18898
   clock_gates        77
   macros             15
   LVT             29080
   SLVT             3766
   RVT             47643

``ROOT_LANES`` was set from this count. One lane already gives about 80,500 cells, against
the planned 50,000, so a second lane moves further from the plan: the correlator alone is
about 27,900 cells (its unit synthesis), so two lanes would come to about 108,000. Two lanes
also need a restructured two-metric list update that closes at SS, which the plan asks to
prove on a prototype first. ``ROOT_LANES`` stays at 1.

The count is above the plan's estimate for three reasons, each from a unit synthesis:

* the correlator stores each tap as two 13-bit sums and its adder trees are pipelined for
  1.0 GHz (27,900 cells against 22,000 planned);
* the FFT keeps its shorter delays (63 complex words) in registers and has three pipelined
  24 x 16 complex multipliers (22,600 against 12,000);
* the SSS unit holds the 62 channel estimates of the PSS symbol in registers (8,400, with
  the CRS unit 4,600, against 6,000 for both).

The locked ceiling is 100,000 cells for the synthesized netlist, so the count is within it.
